#!/usr/bin/env python3
import argparse
import re
import sys

GROUPS = ["ingress in", "ingress out", "egress in", "egress out", "mask load in", "mask load out"]
LINE = re.compile(r"^(flat|model) func SS: (.+), setup (-?\d+\.\d+) ps, hold (-?\d+\.\d+) ps$")


class Fault(Exception):
    pass


def slacks(path, kind):
    found = {}
    try:
        with open(path) as log:
            for line in log:
                match = LINE.match(line.strip())
                if match and match.group(1) == kind:
                    found[match.group(2)] = (float(match.group(3)), float(match.group(4)))
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    for group in GROUPS:
        if group not in found:
            raise Fault(f"no {kind} figure for {group} in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Port slack of the top's model against flat timing, by interface.")
    parser.add_argument("flat", help="log of flat timing, func mode at SS")
    parser.add_argument("model", help="log of the model's timing")
    args = parser.parse_args()
    try:
        flat = slacks(args.flat, "flat")
        model = slacks(args.model, "model")
    except Fault as fault:
        print(f"model-check: FAIL {fault}")
        return 1

    # Flat less model: a negative figure is a model more optimistic than flat timing.
    print(f"{'ports':<15}{'setup flat':>12}{'model':>8}{'less':>8}{'hold flat':>12}{'model':>8}{'less':>8}")
    differences = {}
    for group in GROUPS:
        row = []
        for check, name in enumerate(("setup", "hold")):
            difference = flat[group][check] - model[group][check]
            differences[(group, name)] = difference
            row.append(f"{flat[group][check]:12.1f}{model[group][check]:8.1f}{difference:8.1f}")
        print(f"{group:<15}{''.join(row)}")
    worst = min(differences, key=differences.get)
    print(f"model-check: flat less model from {differences[worst]:.1f} ps ({worst[0]}, {worst[1]}) "
          f"to {max(differences.values()):.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
