#!/usr/bin/env python3
import re
import sys

# Copies a partition's timing view with the 5 % derate put into its clock-to-output arcs:
# the late arcs at 1.05 and the early ones (with an sdf_cond) at 0.95 times their delays.
# The top's timing then derates them twice, and make model-derate must fail.


def scale(match, factor):
    values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) * factor:.2f}", match.group(2))
    return match.group(1) + values + match.group(3)


def main():
    source, target = sys.argv[1:3]
    with open(source) as view:
        text = view.read()
    pieces = re.split(r"(\btiming\s*\(\s*\)\s*\{)", text)
    for index in range(2, len(pieces), 2):
        group = pieces[index]
        end = group.find("\n      }\n")
        head = group if end < 0 else group[:end]
        if not re.search(r"timing_type\s*:\s*rising_edge\s*;", head):
            continue
        factor = 0.95 if "sdf_cond" in head else 1.05
        head = re.sub(r"(cell_(?:rise|fall)\(\w+\)\s*\{\s*values\()(.*?)(\);)",
                      lambda match: scale(match, factor), head, flags=re.S)
        pieces[index] = head + ("" if end < 0 else group[end:])
    with open(target, "w") as view:
        view.write("".join(pieces))


if __name__ == "__main__":
    main()
