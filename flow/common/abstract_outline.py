"""Cuts an abstract's obstructions back to the block's outline, in place."""

import argparse
import re
import sys

RECT = re.compile(r"(?m)^([ \t]*)RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;")
DEF_RECT = r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def subtract(box, cut):
    """The parts of box outside cut, as up to four rectangles."""
    if not overlaps(box, cut):
        return [box]
    x0, y0, x1, y1 = box
    cx0, cy0, cx1, cy1 = cut
    parts = []
    if cx0 > x0:
        parts.append((x0, y0, cx0, y1))
    if cx1 < x1:
        parts.append((cx1, y0, x1, y1))
    if cy0 > y0:
        parts.append((max(x0, cx0), y0, min(x1, cx1), cy0))
    if cy1 < y1:
        parts.append((max(x0, cx0), cy1, min(x1, cx1), y1))
    return parts


def cut_outs(def_file):
    """Areas on the die's edge that the layout keeps free on every layer, in um.

    Each is a placement blockage on the edge, narrowed to the routing blockages over it.
    A routing layer with no blockage there leaves no cut-out."""
    units = 1000.0
    die = None
    placement = []
    routing = {}
    with open(def_file) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) / units for value in re.findall(r"-?\d+", line)]
            elif line.startswith("BLOCKAGES"):
                for line in lines:
                    if line.startswith("END BLOCKAGES"):
                        break
                    rect = re.search(DEF_RECT, line)
                    if not rect:
                        continue
                    box = [float(value) / units for value in rect.groups()]
                    layer = re.search(r"-\s+LAYER\s+(\S+)", line)
                    if layer:
                        routing.setdefault(layer.group(1), []).append(box)
                    elif "PLACEMENT" in line:
                        placement.append(box)
                break
    if die is None or len(die) != 4:
        sys.exit(f"abstract: no rectangular DIEAREA in {def_file}")

    areas = []
    for box in placement:
        if not (box[0] <= die[0] or box[1] <= die[1] or box[2] >= die[2] or box[3] >= die[3]):
            continue
        for layer, boxes in routing.items():
            over = [other for other in boxes if overlaps(box, other)]
            if not over:
                print(f"abstract: {layer} is not blocked over {box}, so it stays obstructed")
                box = None
                break
            other = over[0]
            box = [max(box[0], other[0]), max(box[1], other[1]), min(box[2], other[2]), min(box[3], other[3])]
        if box:
            areas.append(box)
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_file", help="layout whose blocked areas on the die's edge are cut out")
    args = parser.parse_args()

    text = open(args.lef).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    start = text.find("\n  OBS")
    if not size or start < 0:
        sys.exit(f"abstract: {args.lef} has no SIZE or no OBS")
    width, height = float(size.group(1)), float(size.group(2))
    cuts = cut_outs(args.def_file) if args.def_file else []

    # PINS
    for match in RECT.finditer(text[:start]):
        box = [float(value) for value in match.groups()[1:]]
        for cut in cuts:
            if overlaps(box, cut):
                sys.exit(f"abstract: a pin shape {box} lies in the cut-out {cut}")

    # OBSTRUCTIONS
    # write_abstract_lef stands them 23 nm outside the outline. Over a pin on the edge that
    # leaves no way in, so every rectangle is clipped to the die, less the cut-outs.
    obstructions = text[start:]
    if "POLYGON" in obstructions:
        sys.exit(f"abstract: {args.lef} has polygon obstructions")

    def clip(match):
        indent = match.group(1)
        x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
        parts = [(max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height))]
        for cut in cuts:
            parts = [piece for part in parts for piece in subtract(part, cut)]
        parts = [part for part in parts if part[2] > part[0] and part[3] > part[1]]
        if not parts:
            sys.exit(f"abstract: an obstruction {x0:g} {y0:g} {x1:g} {y1:g} lies wholly outside the outline")
        return "\n".join(f"{indent}RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;" for x0, y0, x1, y1 in parts)

    obstructions = RECT.sub(clip, obstructions)
    with open(args.lef, "w") as lef:
        lef.write(text[:start] + obstructions)
    for cut in cuts:
        print("abstract: free of obstructions from ({:g}, {:g}) to ({:g}, {:g})".format(*cut))
    print(f"abstract: {args.lef} cut to {width:g} x {height:g} um")


if __name__ == "__main__":
    main()
