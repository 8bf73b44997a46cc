"""Lists the spare-cell clusters of a layout from its DEF, as a reStructuredText table."""

import argparse
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r"^\s*-\s+(spare_(\w+?)_(\w+?)(?:_(\d+))?)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_spares(path):
    units = None
    spares = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and "spare_" in line:
                match = COMPONENT.match(line)
                if not match:
                    sys.exit(f"spare-list: FAIL unparsed component line: {line.strip()}")
                name, cluster, kind, index, master, x, y = match.groups()
                spares.append((cluster, kind, master, int(x), int(y)))
    if units is None:
        sys.exit(f"spare-list: FAIL {path} has no UNITS line")
    if not spares:
        sys.exit(f"spare-list: FAIL {path} has no spare cell")
    return units, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()
    units, spares = read_spares(args.def_file)

    clusters = defaultdict(list)
    for cluster, kind, master, x, y in spares:
        clusters[cluster].append((kind, master, x / units, y / units))

    rows = []
    for cluster in sorted(clusters, key=lambda name: int(name.lstrip("c"))):
        cells = clusters[cluster]
        xs = [cell[2] for cell in cells]
        ys = [cell[3] for cell in cells]
        flops = sum(1 for cell in cells if cell[1].startswith("SDF"))
        ties = sum(1 for cell in cells if cell[1].startswith("TIE"))
        rows.append([cluster, f"{sum(xs) / len(xs):.1f}", f"{sum(ys) / len(ys):.1f}",
                     f"{min(xs):.1f} to {max(xs):.1f}", f"{min(ys):.1f} to {max(ys):.1f}",
                     str(len(cells) - ties - flops), str(flops), str(ties)])

    header = ["cluster", "x (um)", "y (um)", "x span (um)", "y span (um)", "gates", "flops", "ties"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    total = len(spares)
    print(f"\n{total} spare cells in {len(rows)} clusters")


main()
