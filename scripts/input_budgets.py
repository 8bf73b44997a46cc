import argparse
import fnmatch
import os
import re
import sys

# INPUT GROUPS
# Each input falls in the first group whose pattern it matches.
GROUPS = [
    ("pixel", ["px_*"]),
    ("config", ["cfg_*"]),
    ("mask write", ["mw_*"]),
    ("limiter", ["thin_*"]),
    ("reset", ["rst_n"]),
    ("test", ["scan_in*", "scan_en", "test_mode"]),
]


def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"input-budgets: FAIL unparsed line in {path}: {line.strip()}")
            rows[fields[0]] = dict(zip(header, fields))
    if not rows:
        sys.exit(f"input-budgets: FAIL {path} holds no input")
    return rows


def group_of(name):
    for label, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return label
    return None


def earliest(rows, names):
    timed = [rows[name] for name in names if rows[name]["min_arrival_ps"] != "-"]
    if not timed:
        return None
    return min(timed, key=lambda row: float(row["min_arrival_ps"]))


def read_minimums(path):
    """The partition's input minimums by corner, as its constraints set them.

    Returns {"SS": [(patterns, ps)], "FF": [...]}: the slow figures are the
    first input_min dictionary, the fast figures the second, and each name is
    tied to its ports through the loop that applies them.
    """
    text = open(path).read()
    ports = {}
    for name, braced, single in re.findall(r"^set (\w+) \[get_ports (?:\{([^}]*)\}|(\S+))\]", text, re.M):
        # Brackets in a port name are literal, which fnmatch spells [[]
        ports[name] = [pattern.replace("[", "[[]") for pattern in (braced or single).split()]
    tables = re.findall(r"set input_min \[dict create \\\s*([^\]]*)\]", text)
    loop = re.search(r"foreach \{name group\} \[list ([^\]]*)\]", text)
    if len(tables) != 2 or loop is None:
        sys.exit(f"input-budgets: FAIL no slow and fast input minimums found in {path}")
    pairs = loop.group(1).replace("\\", " ").split()
    groups = {name: ports[variable.lstrip("$")] for name, variable in zip(pairs[0::2], pairs[1::2])}
    minimums = {}
    for corner, table in zip(("SS", "FF"), tables):
        values = table.replace("\\", " ").split()
        minimums[corner] = [(groups[name], float(value)) for name, value in zip(values[0::2], values[1::2])]
    return minimums


def minimum_of(minimums, corner, name):
    for patterns, value in minimums[corner]:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return value
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", help="the partition's constraints, whose input minimums every arrival must meet")
    parser.add_argument("tables", nargs="*")
    args = parser.parse_args()
    if not args.tables:
        sys.exit("input-budgets: FAIL no arrival table given")
    runs = [(os.path.basename(path).removesuffix(".tsv"), read_table(path)) for path in args.tables]
    first = runs[0][1]
    members = {label: [] for label, _ in GROUPS}
    for name in first:
        label = group_of(name)
        if label is None:
            sys.exit(f"input-budgets: FAIL {name} is in no input group")
        members[label].append(name)
    for run, rows in runs[1:]:
        if set(rows) != set(first):
            sys.exit(f"input-budgets: FAIL {run} lists other inputs than {runs[0][0]}")

    # Earliest arrival in each group, against the partition's reference register
    header = f"{'group':<11} {'inputs':>6} {'hold':>5}"
    for run, _ in runs:
        header += f"  {run:<34}"
    print(header)
    for label, _ in GROUPS:
        names = members[label]
        cells = sum(int(first[name]["hold_cells"]) for name in names)
        line = f"{label:<11} {len(names):>6} {cells:>5}"
        for run, rows in runs:
            row = earliest(rows, names)
            text = "untimed" if row is None else \
                f"{float(row['min_arrival_ps']):6.1f} {row['input']} {row['partition']}"
            line += f"  {text:<34}"
        print(line)

    # Every input, earliest over the runs
    print()
    print(f"{'group':<11} {'input':<16} {'hold':>4}" + "".join(f" {run:>16}" for run, _ in runs))
    for label, _ in GROUPS:
        for name in sorted(members[label], key=lambda item: (item.split("[")[0], len(item), item)):
            line = f"{label:<11} {name:<16} {first[name]['hold_cells']:>4}"
            for run, rows in runs:
                row = rows[name]
                text = "-" if row["min_arrival_ps"] == "-" else f"{row['min_arrival_ps']} {row['partition']}"
                line += f" {text:>16}"
            print(line)

    # Every arrival against the partition's minimum at its corner
    if args.sdc is None:
        return
    minimums = read_minimums(args.sdc)
    checked = 0
    below = []
    for run, rows in runs:
        corner = run.rsplit("_", 1)[-1]
        if corner not in minimums:
            sys.exit(f"input-budgets: FAIL run {run} names no corner with minimums (SS or FF)")
        for name, row in rows.items():
            minimum = minimum_of(minimums, corner, name)
            if minimum is None or row["min_arrival_ps"] == "-":
                continue
            checked += 1
            if float(row["min_arrival_ps"]) < minimum:
                below.append(f"{run} {name} {row['min_arrival_ps']} ps on {row['partition']}, minimum {minimum:g} ps")
    print()
    if checked == 0:
        sys.exit("input-budgets: FAIL no arrival was held to a minimum")
    if below:
        print("\n".join(below))
        sys.exit(f"input-budgets: FAIL {len(below)} of {checked} arrivals below the partition's minimum")
    print(f"input-budgets: PASS {checked} arrivals at or above the partition's minimums")


main()
