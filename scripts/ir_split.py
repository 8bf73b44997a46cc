#!/usr/bin/env python3
import argparse
import heapq
import math
import re
import sys
from collections import defaultdict

BIN = 5.0
MARGIN = 0.1
TURNS = {"N": (1, 1), "FS": (1, -1), "FN": (-1, 1), "S": (-1, -1)}


def fail(text):
    print(f"ir-path: FAIL {text}")
    sys.exit(1)


def lines_of(path):
    try:
        with open(path) as handle:
            yield from enumerate(handle, 1)
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


def inside(box, x, y, margin=1e-3):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def index(items):
    table = defaultdict(list)
    for item in items:
        box = item[-1]
        for i in range(math.floor((box[0] - MARGIN) / BIN), math.floor((box[2] + MARGIN) / BIN) + 1):
            for j in range(math.floor((box[1] - MARGIN) / BIN), math.floor((box[3] + MARGIN) / BIN) + 1):
                table[(item[0], i, j)].append(item)
    return lambda layer, x, y: table.get((layer, math.floor(x / BIN), math.floor(y / BIN)), [])


# SIGN-OFF RUN
def read_run(ir_dir, net):
    log = "".join(line for _, line in lines_of(f"{ir_dir}/{net}.log"))
    script = "".join(line for _, line in lines_of(f"{ir_dir}/{net}.tcl"))
    supply = re.search(r"Supply voltage\s*:\s*(\S+) V", log)
    ohms = re.search(r"set ::so::ohms (.*)", script)
    sources = re.search(r"set ::so::sources (.*)", script)
    if not supply or not ohms or not sources:
        fail(f"no supply in {net}.log, or no layer resistances or sources in {net}.tcl")
    supply, worst = float(supply.group(1)), None
    ohms = {name: float(value) for name, value in re.findall(r'"(\w+)" "([\d.eE+-]+)"', ohms.group(1))}
    sources = [(layer, *(int(value) / 1000 for value in box.split('" "')))
               for layer, box in re.findall(r'list "(\w+)" \[list "([\d" -]+)"\]', sources.group(1))]
    path = f"{ir_dir}/{net}.voltage.csv"
    for number, line in lines_of(path):
        fields = line.rstrip("\n").split(",")
        if number > 1 or fields[-1] != "Voltage":
            try:
                drop = abs(supply - float(fields[5]))
            except (IndexError, ValueError):
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
            if worst is None or drop > worst[0]:
                worst = (drop, fields[0], fields[1])
    if worst is None:
        fail(f"{path} has no instance")
    return ohms, sources, worst


# LAYOUT
def read_def(path, net, masters):
    units, vias, shapes, arrays, blocks, section, owner = None, {}, [], [], {}, None, None
    for number, line in lines_of(path):
        words = line.split()
        if words[:1] == ["UNITS"]:
            units = float(words[3])
        elif words[:1] and words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS", "END"):
            section = words[0]
        elif section == "VIAS" and words[:1] == ["-"]:
            vias[words[1]] = read_via(line, units)
        elif section == "COMPONENTS" and len(words) > 2 and words[2] in masters:
            found = re.search(r"\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\w+)", line)
            if not found or found.group(3) not in TURNS:
                fail(f"{path}:{number}: cannot place '{line.strip()}'")
            blocks[words[1]] = (words[2], float(found.group(1)) / units, float(found.group(2)) / units, found.group(3))
        elif section == "SPECIALNETS" and words[:1] == ["-"]:
            owner = words[1]
        elif section == "SPECIALNETS" and owner == net and "SHAPE" in words:
            found = re.match(r"\s*(?:\+ ROUTED|NEW) (\w+) (\d+) \+ SHAPE \w+ (.*?);?$", line)
            if not found:
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
            layer, half, last = found.group(1), float(found.group(2)) / units / 2, None
            for x, y, via in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)|(\w+)", found.group(3)):
                if via:
                    if vias.get(via):
                        bottom, cuts, box = vias[via]
                        arrays.append((bottom, cuts, (last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3])))
                    continue
                point = (last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units)
                if last:
                    shapes.append((layer, 2 * half, (min(last[0], point[0]) - half, min(last[1], point[1]) - half,
                                                     max(last[0], point[0]) + half, max(last[1], point[1]) + half)))
                last = point
    if units is None:
        fail(f"{path} has no units")
    return shapes, arrays, blocks


# Only generated via arrays are read. A grid via edge that finds none fails below.
def read_via(line, units):
    found = re.search(r"\+ CUTSIZE (\d+) (\d+) .*\+ LAYERS (\w+) \w+ \w+ .*\+ CUTSPACING (\d+) (\d+)", line)
    if not found:
        return None
    size_x, size_y, bottom, space_x, space_y = found.groups()
    rows, cols = map(int, re.search(r"\+ ROWCOL (\d+) (\d+)", line).groups()) if "ROWCOL" in line else (1, 1)
    half_x = (cols * int(size_x) + (cols - 1) * int(space_x)) / units / 2
    half_y = (rows * int(size_y) + (rows - 1) * int(space_y)) / units / 2
    return bottom, rows * cols, (-half_x, -half_y, half_x, half_y)


def read_pins(path, pin):
    macros, macro, current, layer = {}, None, None, None
    for _, line in lines_of(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = macros[words[1]] = [None, []]
        elif macro and words[:1] == ["FOREIGN"]:
            macros[words[1]] = macro
        elif macro and words[:1] == ["SIZE"]:
            macro[0] = (float(words[1]), float(words[3]))
        elif macro and words[:1] == ["PIN"]:
            current = words[1]
        elif macro and (words[:1] == ["OBS"] or words == ["END", current]):
            current = None
        elif macro and current == pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif macro and current == pin and words[:1] == ["RECT"]:
            macro[1].append((layer, *map(float, words[1:5])))
    return macros


def place(macro, block):
    (width, height), rects = macro
    flip_x, flip_y = TURNS[block[3]]
    for layer, x0, y0, x1, y1 in rects:
        xs = sorted(block[1] + (x if flip_x > 0 else width - x) for x in (x0, x1))
        ys = sorted(block[2] + (y if flip_y > 0 else height - y) for y in (y0, y1))
        yield layer, min(x1 - x0, y1 - y0), (xs[0], ys[0], xs[1], ys[1])


# GRID
def read_grid(path, keep):
    for number, line in lines_of(path):
        fields = line.rstrip("\n").split(",")
        if number == 1 and fields[-1] == "Current":
            continue
        try:
            if len(fields) != 7:
                raise ValueError
            if keep(fields[0], fields[3]):
                yield ((fields[0], float(fields[1]), float(fields[2])), (fields[3], float(fields[4]), float(fields[5])),
                       float(fields[6]))
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot parse '{line.strip()}'")


def split(args, net):
    ohms, sources, (drop, instance, terminal) = read_run(args.ir_dir, net)
    macros = read_pins(args.lef, terminal)
    shapes, arrays, blocks = read_def(args.def_file, net, macros)
    if instance not in blocks:
        fail(f"{net}: the worst instance {instance} is no block of {args.lef} placed in {args.def_file}")
    pins = list(place(macros[blocks[instance][0]], blocks[instance]))
    for block in blocks.values():
        shapes += place(macros[block[0]], block)
    order = list(ohms)
    rank = {name: number for number, name in enumerate(order) if re.fullmatch(r"M\d+", name)}
    wide, cut = index(shapes), index(arrays)
    current = f"{args.ir_dir}/{net}.current.csv"

    # A block meets the top's grid on its highest pin layer, and the solver ties the terminal
    # to the node nearest the centre of each pin shape there.
    low = max(rank.get(pin[0], -1) for pin in pins)
    edges = list(read_grid(current, lambda *layers: min(rank.get(layer, -1) for layer in layers) >= low))
    near, on_pin = {}, index(pins)
    for point in {point for edge in edges for point in edge[:2]}:
        for _, _, box in on_pin(*point):
            if inside(box, *point[1:]):
                gap = math.dist(point[1:], ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
                near[box] = min(near.get(box, (math.inf, point)), (gap, point))

    # A via edge's resistance shares its array's cuts evenly among the array's edges.
    def array_of(first, second):
        bottom = min(first[0], second[0], key=rank.get)
        found = [via for point in (first, second) for via in cut(bottom, *point[1:])
                 if via[0] == bottom and inside(via[2], *point[1:], MARGIN)]
        if not found:
            fail(f"{net}: no via of the layout at {first} to {second}")
        return found[0]

    shares = defaultdict(int)
    for first, second, _ in edges:
        if first[0] != second[0]:
            shares[array_of(first, second)] += 1
    links = defaultdict(list)
    for first, second, amps in edges:
        if first[0] == second[0]:
            middle = ((first[1] + second[1]) / 2, (first[2] + second[2]) / 2)
            width = max((shape[1] for shape in wide(first[0], *middle) if inside(shape[2], *middle)), default=0)
            if not width:
                fail(f"{net}: no {first[0]} shape of the layout under the edge at {first}")
            part, ohm = first[0], ohms[first[0]] * math.dist(first[1:], second[1:]) / width
        else:
            via = array_of(first, second)
            part = order[order.index(via[0]) + 1]
            ohm = ohms[part] * shares[via] / via[1]
        links[first].append((second, amps * ohm, part))
        links[second].append((first, amps * ohm, part))

    # Least summed drop from a feed point to each node, and the edge it came through.
    reach = {point: 0.0 for point in links if any(
        layer == point[0] and inside(box, *point[1:]) for layer, *box in sources)}
    back, queue = {}, [(0.0, point) for point in reach]
    while queue:
        distance, point = heapq.heappop(queue)
        if distance > reach[point]:
            continue
        for other, volts, part in links[point]:
            if distance + volts < reach.get(other, math.inf):
                reach[other] = distance + volts
                back[other] = (point, volts, part)
                heapq.heappush(queue, (reach[other], other))
    taps = [point for _, point in near.values() if point in reach]
    if not taps:
        fail(f"{net}: no path from a source to the pins of {instance}")

    # Every pin shape hangs on the one terminal, so each tap sits at the worst voltage. The
    # solver's own mesh inside a via array has no width in the layout and reads low, so the
    # tap that reads highest is taken.
    start = max(taps, key=reach.get)
    parts, point = defaultdict(float), start
    while point in back:
        point, volts, part = back[point]
        parts[part] += volts
    spread = (min(map(reach.get, taps)), reach[start])
    return drop, instance, start, parts, spread, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir-dir", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--net", action="append", required=True)
    parser.add_argument("--tolerance", type=float, default=5.0, help="percent of the worst drop")
    args = parser.parse_args()
    misses = []
    for net in args.net:
        drop, instance, start, parts, spread, order = split(args, net)
        error = (spread[1] - drop) / max(drop, 1e-12) * 100
        text = ", ".join(f"{part} {parts[part] * 1000:.2f}" for part in reversed(order) if part in parts)
        print(f"ir-path: {net} {drop * 1000:.2f} mV at {instance}, path {spread[1] * 1000:.2f} mV ({error:+.1f}%) "
              f"from {start[0]} ({start[1]:.3f}, {start[2]:.3f}): {text}")
        print(f"ir-path: {net} pins of {instance} read {spread[0] * 1000:.2f} to {spread[1] * 1000:.2f} mV")
        if abs(error) > args.tolerance:
            misses.append(f"{net} path {spread[1] * 1000:.2f} mV against {drop * 1000:.2f} mV")
    if misses:
        fail(f"split off by more than {args.tolerance:g}%: " + ", ".join(misses))
    print("ir-path: PASS")


if __name__ == "__main__":
    main()
