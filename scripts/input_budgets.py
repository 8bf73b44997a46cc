import fnmatch
import os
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


def main():
    if len(sys.argv) < 2:
        sys.exit("input-budgets: FAIL no arrival table given")
    runs = [(os.path.basename(path).removesuffix(".tsv"), read_table(path)) for path in sys.argv[1:]]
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


main()
