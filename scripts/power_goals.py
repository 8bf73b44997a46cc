#!/usr/bin/env python3
import argparse
import gzip
import json
import re

from power_groups import read_classes, read_instances


def corner_libraries(power_tcl):
    """The Liberty files that a sign-off power run read, from its own script."""
    with open(power_tcl) as script:
        match = re.search(r"set ::so::libs \[list (.*)\]", script.read())
    if not match:
        raise SystemExit(f"goals: no Liberty list in {power_tcl}")
    return [path for path in re.findall(r'"([^"]+)"', match.group(1)) if "/NLDM/" in path]


def leakage_pw(libraries, cells):
    """State-averaged leakage of each cell on VDD, in pW, as its Liberty gives it."""
    found = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            cell = None
            for line in library:
                start = re.match(r"\s*cell \((\S+)\)", line)
                if start:
                    cell = start.group(1) if start.group(1) in cells else None
                    if cell:
                        found[cell] = []
                elif cell and "leakage_power ()" in line:
                    value = float(next(library).split(":")[1].strip(" ;\n"))
                    next(library)
                    if "VDD" in next(library):
                        found[cell].append(value)
    missing = set(cells) - set(found)
    if missing:
        raise SystemExit(f"goals: no leakage for {sorted(missing)}")
    return {cell: sum(values) / len(values) for cell, values in found.items()}


def spares(text):
    mix = {}
    for item in text.split():
        cell, count = item.split("=")
        mix[cell] = int(count)
    return mix


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off folder with the partition's and the top's runs")
    parser.add_argument("--top", default="mpa_top", help="the top's run in that folder")
    parser.add_argument("--hold-list", required=True, help="partition hold cells by class")
    parser.add_argument("--repeater-list", required=True, help="top repeaters by class")
    parser.add_argument("--stated-mw", type=float, required=True)
    parser.add_argument("--hold", nargs=2, type=int, required=True, metavar=("NOW", "GOAL"))
    parser.add_argument("--repeaters", nargs=2, type=int, required=True, metavar=("NOW", "GOAL"))
    parser.add_argument("--top-cells", nargs=2, type=int, required=True, metavar=("NOW", "GOAL"))
    parser.add_argument("--partition-spares", required=True, help="CELL=COUNT ...")
    parser.add_argument("--top-spares", required=True, help="CELL=COUNT ...")
    args = parser.parse_args()

    # SIGN-OFF FIGURES
    ink_run = f"{args.signoff}/mpa_ink"
    top_run = f"{args.signoff}/{args.top}"
    ink_total = json.load(open(f"{ink_run}/report.json"))["figures"]["power_mw"]
    block_total = json.load(open(f"{top_run}/report.json"))["figures"]["power_mw"]
    ink_rows = read_instances(f"{ink_run}/power/instances.tsv", None)
    top_rows = read_instances(f"{top_run}/power/instances.tsv", r"^u_ink")
    top_own = sum(row[4] for row in top_rows.values())
    ink_sum = sum(row[4] for row in ink_rows.values()) + args.stated_mw
    print(f"partition: sign-off {ink_total:.4f} mW, instances and stated macro power {ink_sum:.4f} mW")
    print(f"top: sign-off {block_total:.4f} mW = 8 x {ink_total:.4f} + own {top_own:.4f} "
          f"= {8 * ink_total + top_own:.4f} mW")

    # PARTITION HOLD CELLS REMOVED
    holds = read_classes(args.hold_list)
    inputs = sorted(ink_rows[name][4] for name, cause in holds.items() if cause == "input ports")
    removed = args.hold[0] - args.hold[1]
    if removed > len(inputs):
        raise SystemExit(f"goals: {removed} hold cells to remove, {len(inputs)} on input paths")
    mean = sum(inputs) / len(inputs)
    hold_saving = removed * mean
    print(f"partition hold: {len(holds)} cells, {len(inputs)} on input paths, {sum(inputs):.4f} mW, "
          f"mean {mean * 1e3:.4f} uW")
    print(f"partition hold removed: {removed} x {mean * 1e3:.4f} uW = {hold_saving:.4f} mW "
          f"(the {removed} cheapest {sum(inputs[:removed]):.4f}, dearest {sum(inputs[-removed:]):.4f})")

    # TOP REPEATERS REMOVED
    repeaters = read_classes(args.repeater_list)
    powers = [top_rows[name][4] for name in repeaters]
    egress = [top_rows[name][4] for name, cause in repeaters.items() if cause.startswith("egress")]
    own_parts = [top_rows[name][1] + top_rows[name][3] for name in repeaters]
    cut = max(args.repeaters[0] - args.repeaters[1], args.top_cells[0] - args.top_cells[1])
    repeater_mean = sum(powers) / len(powers)
    egress_mean = sum(egress) / len(egress)
    own_mean = sum(own_parts) / len(own_parts)
    repeater_saving = cut * repeater_mean
    print(f"top repeaters: {len(powers)} cells, {sum(powers):.4f} mW, mean {repeater_mean * 1e3:.4f} uW; "
          f"egress {len(egress)} cells, mean {egress_mean * 1e3:.4f} uW; "
          f"internal and leakage alone, mean {own_mean * 1e3:.4f} uW")
    print(f"top cells removed: repeaters {args.repeaters[0]} - {args.repeaters[1]} = "
          f"{args.repeaters[0] - args.repeaters[1]}, placed {args.top_cells[0]} - {args.top_cells[1]} = "
          f"{args.top_cells[0] - args.top_cells[1]}, taken {cut}")
    print(f"top repeaters removed: {cut} x {repeater_mean * 1e3:.4f} uW = {repeater_saving:.4f} mW "
          f"(egress mean {cut * egress_mean:.4f}, internal and leakage alone {cut * own_mean:.4f})")

    # SPARE LEAKAGE
    libraries = corner_libraries(f"{ink_run}/power/power.tcl")
    corner = sorted({re.search(r"_(TT|SS|FF)_", path).group(1) for path in libraries})
    ink_mix = spares(args.partition_spares)
    top_mix = spares(args.top_spares)
    leakage = leakage_pw(libraries, set(ink_mix) | set(top_mix))
    for cell in sorted(leakage):
        print(f"spare leakage: {cell} {leakage[cell]:.1f} pW at {'/'.join(corner)}")
    ink_spares = sum(count * leakage[cell] for cell, count in ink_mix.items()) * 1e-9
    top_spares = sum(count * leakage[cell] for cell, count in top_mix.items()) * 1e-9
    print(f"spares: partition {sum(ink_mix.values())} cells {ink_spares:.6f} mW, "
          f"top {sum(top_mix.values())} cells {top_spares:.6f} mW")

    # GOALS
    ink_goal = ink_total - hold_saving + ink_spares
    top_goal = top_own - repeater_saving + top_spares
    print(f"goal partition: {ink_total:.4f} - {hold_saving:.4f} + {ink_spares:.6f} = {ink_goal:.4f} mW")
    print(f"goal top own: {top_own:.4f} - {repeater_saving:.4f} + {top_spares:.6f} = {top_goal:.4f} mW")
    print(f"goal block: 8 x {ink_goal:.4f} + {top_goal:.4f} = {8 * ink_goal + top_goal:.4f} mW")
    for label, mean_w in (("internal and leakage alone", own_mean), ("egress mean", egress_mean)):
        other = top_own - cut * mean_w + top_spares
        print(f"goal with {label}: top own {other:.4f} mW, block {8 * ink_goal + other:.4f} mW")


if __name__ == "__main__":
    main()
