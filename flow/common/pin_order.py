"""Writes the pin order of a level from its final DEF, or compares it with a committed copy."""

import argparse
import fnmatch
import re
import sys

# INTERFACES
# Each port falls in the first interface whose pattern it matches.
INTERFACES = {
    "mpa_top": [
        ("ingress", ["in_*"]),
        *[(f"egress{ink}", [f"eg{ink}_*"]) for ink in range(8)],
        ("mask_load", ["ml_*"]),
        ("clocks", ["core_clk", "fab_clk", "core_rst_n", "fab_rst_n"]),
        ("test", ["scan_*", "test_mode"]),
    ],
    "mpa_ink": [
        ("pixels", ["px_*"]),
        ("configuration", ["cfg_*"]),
        ("mask_write", ["mw_*"]),
        ("limiter", ["thin_*", "cov_*"]),
        ("egress", ["eg_*"]),
        ("clock", ["core_clk", "rst_n"]),
        ("test", ["scan_*", "test_mode"]),
    ],
}
SIDES = ["north", "west", "south", "east", "notch_north", "notch_west", "notch_south", "notch_east"]


def read_def(path):
    design = None
    units = 1000
    die = None
    notches = []
    pins = []
    with open(path) as lines:
        for line in lines:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS"):
                text = []
                for line in lines:
                    if line.startswith("END PINS"):
                        break
                    text.append(line)
                pins = read_pins(" ".join(text))
            elif line.startswith("BLOCKAGES"):
                for line in lines:
                    if line.startswith("END BLOCKAGES"):
                        break
                    match = re.search(r"PLACEMENT.*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if match:
                        notches.append([int(value) for value in match.groups()])
            elif line.startswith("SPECIALNETS"):
                break
    if design is None or die is None or len(die) != 4:
        sys.exit(f"pin-order: FAIL {path} has no DESIGN or rectangular DIEAREA")
    if not pins:
        sys.exit(f"pin-order: FAIL {path} has no pins")
    # Only a placement blockage on a corner of the die cuts the outline.
    x0, y0, x1, y1 = die
    notches = [box for box in notches if (box[0] == x0 or box[2] == x1) and (box[1] == y0 or box[3] == y1)]
    return design, units, die, notches, pins


def read_pins(text):
    pins = []
    for entry in text.split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        name = head.group(1).replace("\\", "")
        use = re.search(r"\+\s*USE\s+(\S+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", entry)
        shape = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        if not shape or not place:
            sys.exit(f"pin-order: FAIL pin {name} has no shape or is not placed")
        if place.group(3) != "N":
            sys.exit(f"pin-order: FAIL pin {name} has orientation {place.group(3)}, which is not read")
        x, y = int(place.group(1)), int(place.group(2))
        dx0, dy0, dx1, dy1 = (int(value) for value in shape.groups()[1:])
        pins.append({
            "name": name,
            "direction": direction.group(1).lower() if direction else "",
            "layer": shape.group(1),
            "box": (x + min(dx0, dx1), y + min(dy0, dy1), x + max(dx0, dx1), y + max(dy0, dy1)),
        })
    return pins


def less(span, cut):
    """The parts of the interval span outside the interval cut."""
    lo, hi = span
    if cut[1] <= lo or cut[0] >= hi:
        return [span]
    return [part for part in ((lo, cut[0]), (cut[1], hi)) if part[1] > part[0]]


def outline_edges(die, notches):
    """Edges of the outline as (side, axis, line, low, high), the axis being that of the edge."""
    x0, y0, x1, y1 = die
    sides = {
        "north": ("x", y1, [(x0, x1)]),
        "south": ("x", y0, [(x0, x1)]),
        "west": ("y", x0, [(y0, y1)]),
        "east": ("y", x1, [(y0, y1)]),
    }
    edges = []
    for notch in notches:
        nx0, ny0, nx1, ny1 = notch
        for side, (axis, line, spans) in sides.items():
            on_side = {"north": ny1 == y1, "south": ny0 == y0, "west": nx0 == x0, "east": nx1 == x1}[side]
            if on_side:
                cut = (nx0, nx1) if axis == "x" else (ny0, ny1)
                spans[:] = [part for span in spans for part in less(span, cut)]
        if nx0 > x0:
            edges.append(("notch_west", "y", nx0, ny0, ny1))
        if nx1 < x1:
            edges.append(("notch_east", "y", nx1, ny0, ny1))
        if ny0 > y0:
            edges.append(("notch_south", "x", ny0, nx0, nx1))
        if ny1 < y1:
            edges.append(("notch_north", "x", ny1, nx0, nx1))
    for side, (axis, line, spans) in sides.items():
        edges.extend((side, axis, line, lo, hi) for lo, hi in spans)
    return edges


def place_on_edge(pin, edges):
    bx0, by0, bx1, by1 = pin["box"]
    for side, axis, line, lo, hi in edges:
        if axis == "x" and line in (by0, by1) and bx0 < hi and bx1 > lo:
            return side, (bx0 + bx1) / 2
        if axis == "y" and line in (bx0, bx1) and by0 < hi and by1 > lo:
            return side, (by0 + by1) / 2
    sys.exit(f"pin-order: FAIL pin {pin['name']} is not on the outline")


def interface_of(name, interfaces):
    for title, patterns in interfaces:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return title
    sys.exit(f"pin-order: FAIL port {name} belongs to no interface")


def pin_order(path):
    design, units, die, notches, pins = read_def(path)
    if design not in INTERFACES:
        sys.exit(f"pin-order: FAIL no interfaces are listed for {design}")
    interfaces = INTERFACES[design]
    edges = outline_edges(die, notches)
    for pin in pins:
        pin["side"], pin["position"] = place_on_edge(pin, edges)
        pin["interface"] = interface_of(pin["name"], interfaces)

    # ORDER ALONG EACH EDGE
    for side in SIDES:
        along = sorted((pin for pin in pins if pin["side"] == side), key=lambda pin: (pin["position"], pin["layer"]))
        for index, pin in enumerate(along, 1):
            pin["order"] = index

    um = lambda value: f"{value / units:.3f}"
    lines = [
        f"# Generated by flow/common/pin_order.py from the final layout of {design} (make pin-order); not edited by hand.",
        f"# Outline {um(die[2] - die[0])} x {um(die[3] - die[1])} um"
        + "".join(f", less the notch from ({um(n[0])}, {um(n[1])}) to ({um(n[2])}, {um(n[3])})" for n in notches) + ".",
        "# Position is the pin's centre along its edge in um. Order counts from 1, west to east",
        "# on north and south edges, south to north on west and east edges, over all layers.",
        f"# {'interface':<18} {'port':<18} {'direction':<9} {'side':<12} {'layer':<5} {'position':>9} {'order':>5}",
    ]
    titles = [title for title, _ in interfaces]
    pins.sort(key=lambda pin: (titles.index(pin["interface"]), SIDES.index(pin["side"]), pin["order"]))
    for pin in pins:
        lines.append(f"  {pin['interface']:<18} {pin['name']:<18} {pin['direction']:<9} {pin['side']:<12} "
                     f"{pin['layer']:<5} {um(pin['position']):>9} {pin['order']:>5}")
    return design, lines


def by_port(lines):
    return {line.split()[1]: " ".join(line.split()) for line in lines if not line.startswith("#")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--expect", help="committed pin order to compare with the layout")
    args = parser.parse_args()

    try:
        design, lines = pin_order(args.def_file)
    except OSError as error:
        sys.exit(f"pin-order: FAIL {error}")
    if not args.expect:
        print("\n".join(lines))
        return

    # COMPARISON
    try:
        expected = open(args.expect).read().splitlines()
    except OSError as error:
        sys.exit(f"pin-order: FAIL {design}: {error}")
    if expected == lines:
        print(f"pin-order: PASS {design}, {len(lines) - 5} ports as in {args.expect}")
        return
    layout, committed = by_port(lines), by_port(expected)
    faults = []
    for port in sorted(set(layout) | set(committed)):
        if port not in committed:
            faults.append(f"{port} not in the file")
        elif port not in layout:
            faults.append(f"{port} not in the layout")
        elif layout[port] != committed[port]:
            faults.append(f"{port}: layout '{layout[port]}', file '{committed[port]}'")
    if not faults:
        faults.append("the header or the line order differs")
    print("\n".join(faults[:20]))
    print(f"pin-order: FAIL {design} against {args.expect}, {len(faults)} in all, first {faults[0]}")
    sys.exit(1)


if __name__ == "__main__":
    main()
