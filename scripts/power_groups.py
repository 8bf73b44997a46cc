#!/usr/bin/env python3
import argparse
import collections
import re

from layout_graph import cell_kind

REGISTER = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
ORDER = ["macros", "clock network", "registers", "combinational logic", "repeaters", "hold cells",
         "port, egress and scan buffers", "taps and fill"]
COLUMNS = ("internal", "switching", "leakage")


def power_group(name, master):
    kind = cell_kind(name, master)
    if kind == "macro":
        return "macros"
    if kind == "clock" or CLOCK_GATE.match(master):
        return "clock network"
    if kind in ("fill", "tap"):
        return "taps and fill"
    if kind == "repeater":
        return "repeaters"
    if kind == "hold":
        return "hold cells"
    if kind in ("port", "egress", "scan"):
        return "port, egress and scan buffers"
    if REGISTER.match(master):
        return "registers"
    return "combinational logic"


def read_instances(path, skip):
    """Instance power of a sign-off run, in mW, without the instances named by skip."""
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"power: unexpected columns in {path}: {header}")
        for line in table:
            name, master, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            if skip and re.match(skip, name):
                continue
            values = [float(value) * 1e3 for value in (internal, switching, leakage, total)]
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(1e-6, abs(values[3])):
                raise SystemExit(f"power: {name} total is not the sum of its parts")
            rows[name] = (master, *values)
    return rows


def read_classes(path):
    classes = {}
    with open(path) as listing:
        for line in listing:
            name, _, cause = line.rstrip("\n").split("\t")
            classes[name] = cause
    return classes


def row(label, count, sums):
    total = sum(sums)
    return f"{label:<40} {count:>7} {sums[0]:>10.4f} {sums[1]:>10.4f} {sums[2]:>10.4f} {total:>10.4f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="instances.tsv of a sign-off power run")
    parser.add_argument("--skip", help="instances left out, as a regular expression (e.g. ^u_ink)")
    parser.add_argument("--stated-mw", type=float, default=0.0,
                        help="macro power that sign-off adds to the Liberty figures, in mW")
    parser.add_argument("--classes", help="cell list with a class each, from repeater_chains.py")
    args = parser.parse_args()

    rows = read_instances(args.instances, args.skip)
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (master, internal, switching, leakage, _) in rows.items():
        group = groups[power_group(name, master)]
        group[0] += 1
        group[1] += internal
        group[2] += switching
        group[3] += leakage

    # GROUPS
    print(f"{'group (mW)':<40} {'cells':>7} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10}")
    sums = [0.0, 0.0, 0.0]
    for name in ORDER + sorted(set(groups) - set(ORDER)):
        if name not in groups:
            continue
        count, *values = groups[name]
        print(row(name, count, values))
        sums = [a + b for a, b in zip(sums, values)]
    print(row("instances", len(rows), sums))
    if args.stated_mw:
        print(f"{'macros, stated power':<40} {'':>7} {'':>10} {'':>10} {'':>10} {args.stated_mw:>10.4f}")
    print(f"power: total {sum(sums) + args.stated_mw:.4f} mW")

    # CLASSES
    if args.classes:
        classes = read_classes(args.classes)
        by_class = collections.defaultdict(list)
        for name, cause in classes.items():
            if name not in rows:
                raise SystemExit(f"power: {name} of {args.classes} has no power row")
            by_class[cause].append(rows[name])
        print()
        print(f"{'class (mW)':<40} {'cells':>7} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10} {'mean uW':>8}")
        for cause, members in sorted(by_class.items()):
            values = [sum(member[index] for member in members) for index in (1, 2, 3)]
            print(row(cause, len(members), values) + f" {1e3 * sum(values) / len(members):>8.3f}")

        # BY CAUSE
        causes = collections.defaultdict(list)
        for cause, members in by_class.items():
            causes[cause.split(",")[0]] += members
        print()
        for cause, members in sorted(causes.items()):
            values = [sum(member[index] for member in members) for index in (1, 2, 3)]
            print(row(cause, len(members), values) + f" {1e3 * sum(values) / len(members):>8.3f}")


if __name__ == "__main__":
    main()
