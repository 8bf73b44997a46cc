"""Copy the routing of the listed nets from one DEF into another.

Each listed net must appear once in the NETS section of both files, with the
same pins, and without routing in the target. Nothing else is changed.
"""
import argparse
import re
import sys


def net_entries(lines):
    """Map each regular net to the span of its entry in the NETS section."""
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith('NETS '):
            inside = True
            continue
        if stripped == 'END NETS':
            break
        if not inside:
            continue
        match = re.match(r'-\s+(\S+)', stripped)
        if start is None and match:
            start = index
            name = match.group(1)
        if start is not None and stripped.endswith(';'):
            if name in entries:
                raise ValueError(f'net {name} appears twice')
            entries[name] = (start, index + 1)
            start = None
    return entries


def pins(entry_lines):
    text = ' '.join(line.split('+')[0] if line.strip().startswith('+') else line
                    for line in entry_lines)
    text = text.split('+ ROUTED')[0].split('+ USE')[0]
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--target', required=True)
    parser.add_argument('--routes', required=True)
    parser.add_argument('--nets', required=True, help='file with one net name a line')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    with open(args.target) as handle:
        target = handle.read().split('\n')
    with open(args.routes) as handle:
        routes = handle.read().split('\n')
    target_entries = net_entries(target)
    route_entries = net_entries(routes)

    replacements = {}
    for name in names:
        if name not in target_entries or name not in route_entries:
            sys.exit(f'def_splice: net {name} is missing from one of the files')
        start, end = target_entries[name]
        old = target[start:end]
        new = routes[slice(*route_entries[name])]
        if any('ROUTED' in line for line in old):
            sys.exit(f'def_splice: net {name} is already routed in the target')
        if not any('ROUTED' in line for line in new):
            sys.exit(f'def_splice: net {name} has no routing in {args.routes}')
        if pins(old) != pins(new):
            sys.exit(f'def_splice: net {name} has other pins in {args.routes}')
        replacements[start] = (end, new)

    output = []
    index = 0
    while index < len(target):
        if index in replacements:
            end, new = replacements[index]
            output.extend(new)
            index = end
        else:
            output.append(target[index])
            index += 1
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(output))
    print(f'def_splice: {len(replacements)} nets routed from {args.routes}')


if __name__ == '__main__':
    main()
