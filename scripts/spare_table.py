#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# Logic near each cluster, in the order of flow/mpa_top/spares.tcl
NEAR = {
    "limiter": ("limiter arithmetic", "core_clk"),
    "hub": ("configuration decoder", "core_clk"),
    "ingress": ("ingress port registers", "core_clk"),
    "credit": ("egress credit counters", "core_clk"),
    "mask_load": ("mask-load FIFO write side", "fab_clk"),
}
KINDS = [
    ("inverters", r"^INV"),
    ("buffers", r"^BUF"),
    ("flops", r"^SDFH"),
    ("ties", r"^TIE"),
    ("gates", r"."),
]
COMPONENT = re.compile(r"^\s*-\s+spare_(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="Table of the top's spare clusters from a placed DEF")
    parser.add_argument("def_file")
    args = parser.parse_args()

    units = None
    cells = defaultdict(list)
    in_components = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and "spare_" in line:
                match = COMPONENT.match(line)
                if not match:
                    sys.exit(f"spares: unparsed component line: {line.strip()}")
                name, master, x, y = match.groups()
                cluster = next((key for key in NEAR if name.startswith(key + "_")), None)
                if cluster is None:
                    sys.exit(f"spares: spare_{name} belongs to no known cluster")
                cells[cluster].append((master, int(x), int(y)))
    if units is None:
        sys.exit("spares: no UNITS line in the DEF")
    if not cells:
        sys.exit("spares: no placed spare cell in the DEF")

    header = ["cluster", "near", "clock", "centre (um)"] + [kind for kind, _ in KINDS] + ["cells"]
    rows = []
    for cluster, (near, clock) in NEAR.items():
        placed = cells.get(cluster)
        if not placed:
            sys.exit(f"spares: cluster {cluster} has no placed cell")
        counts = dict.fromkeys([kind for kind, _ in KINDS], 0)
        for master, _, _ in placed:
            kind = next(kind for kind, pattern in KINDS if re.match(pattern, master))
            counts[kind] += 1
        centre_x = sum(x for _, x, _ in placed) / len(placed) / units
        centre_y = sum(y for _, _, y in placed) / len(placed) / units
        rows.append([f"``{cluster}``", near, f"``{clock}``", f"{centre_x:.1f}, {centre_y:.1f}"]
                    + [str(counts[kind]) for kind, _ in KINDS] + [str(len(placed))])

    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
