"""Lists the GDS layers on which two layouts of one design differ.

Each layer of the top cell is flattened and merged in both files and the two
are compared by XOR, so a shape that moved, grew or went counts and a shape
that was only split or renamed does not. Layer names come from the kit's
layer properties. With --expect, the run fails unless the changed layers are
exactly those listed.
"""
import argparse
import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def layer_names():
    names = {}
    with open(os.path.join(PLATFORM, "KLayout", "asap7.lyp")) as handle:
        for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*</name>", handle.read()):
            layer, datatype, name, purpose = match.groups()
            names[(int(layer), int(datatype))] = f"{name} {purpose}"
    return names


def regions(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds-layers: FAIL {path} has {len(tops)} top cells")
    top = tops[0]
    result = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        result[(info.layer, info.datatype)] = region
    return top.name, result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--expect", default=None, help="names of the layers expected to differ")
    args = parser.parse_args()

    base_name, base = regions(args.base)
    changed_name, changed = regions(args.changed)
    if base_name != changed_name:
        sys.exit(f"gds-layers: FAIL top cells {base_name} and {changed_name} differ")
    names = layer_names()

    print(f"{'layer':<16} {'base shapes':>12} {'changed shapes':>14} {'xor area (um2)':>15}")
    differing = []
    for key in sorted(set(base) | set(changed)):
        before = base.get(key, db.Region())
        after = changed.get(key, db.Region())
        difference = before ^ after
        name = names.get(key, f"{key[0]}/{key[1]}")
        area = difference.area() * 1e-6
        if not difference.is_empty():
            differing.append(name.split()[0] if name.endswith("drawing") else name)
        print(f"{name:<16} {before.count():>12} {after.count():>14} {area:>15.4f}")
    print("differing layers: " + (" ".join(differing) if differing else "none"))

    if args.expect is not None:
        expected = sorted(args.expect.split())
        if sorted(differing) != expected:
            sys.exit(f"gds-layers: FAIL layers {sorted(differing)} differ, expected {expected}")
        print(f"gds-layers: PASS exactly {' '.join(differing)} differ")


if __name__ == "__main__":
    main()
