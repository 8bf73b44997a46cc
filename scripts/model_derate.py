#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

LINE = re.compile(r"^derate (model|flat) (SS|FF) (max|min): (.*)$")
NUMBER = r"(-?\d+\.\d+)"
FIELDS = {
    ("model", "view"): re.compile(r"^view (\S+)$"),
    ("model", "pins"): re.compile(r"^pins (\S+) (\S+) (\S+) (rise|fall) (\S+)$"),
    ("model", "derated"): re.compile(rf"^derated arc {NUMBER} ps, segment {NUMBER} ps$"),
    ("model", "lookup"): re.compile(rf"^lookup slew {NUMBER} ps, load {NUMBER} fF, table {NUMBER} ps$"),
    ("model", "plain"): re.compile(rf"^plain arc {NUMBER} ps, segment {NUMBER} ps$"),
    ("flat", "derated"): re.compile(rf"^derated segment {NUMBER} ps$"),
    ("flat", "plain"): re.compile(rf"^plain segment {NUMBER} ps$"),
}
DERATE = {"max": 1.05, "min": 0.95}

# The model view's segment may differ from flat timing's by this share. A derate left out
# or applied twice moves it by about 5 %.
TOLERANCE = 0.01


class Fault(Exception):
    pass


def read_logs(paths):
    found = {}
    for path in paths:
        try:
            with open(path) as log:
                lines = log.read().splitlines()
        except OSError as error:
            raise Fault(f"cannot read {path}: {error.strerror}")
        for line in lines:
            match = LINE.match(line)
            if not match:
                continue
            view, corner, delay, rest = match.groups()
            for (field_view, name), pattern in FIELDS.items():
                if field_view == view and pattern.match(rest):
                    found[(view, corner, delay, name)] = pattern.match(rest).groups()
                    break
            else:
                if not rest.startswith("path "):
                    raise Fault(f"unparsed line in {path}: {line}")
    return found


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def liberty_groups(path):
    """Templates and the text of every pin group, by pin name."""
    try:
        with open(path) as liberty:
            text = liberty.read()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    text = text.replace("\\\n", " ")
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body))
        indexes = {key: numbers(value) for key, value in re.findall(r'index_(\d)\s*\(\s*"([^"]*)"\s*\)', body)}
        templates[match.group(1)] = (variables, indexes)
    return text, templates


def pin_body(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise Fault(f"no pin {pin} in the view")
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position]
    raise Fault(f"pin {pin} is not closed in the view")


def interpolate(axis, value):
    """Index pair and weight, extrapolating from the end pair as the timer does."""
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_right(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def lookup(table, variables, indexes, slew, load):
    by_name = {"input_net_transition": slew, "total_output_net_capacitance": load}
    first = by_name[variables["1"]]
    low1, high1, weight1 = interpolate(indexes["1"], first)
    if "2" not in variables:
        return table[0][low1] * (1 - weight1) + table[0][high1] * weight1
    second = by_name[variables["2"]]
    low2, high2, weight2 = interpolate(indexes["2"], second)
    near = table[low1][low2] * (1 - weight2) + table[low1][high2] * weight2
    far = table[high1][low2] * (1 - weight2) + table[high1][high2] * weight2
    return near * (1 - weight1) + far * weight1


def clock_arcs(path, pin, edge, slew, load):
    """The late and early clock-to-output delays of a pin of the view at one slew and load."""
    text, templates = liberty_groups(path)
    body = pin_body(text, pin)
    arcs = {}
    for group in re.split(r"\btiming\s*\(\s*\)\s*\{", body)[1:]:
        if not re.search(r"timing_type\s*:\s*rising_edge\s*;", group):
            continue
        kind = "early" if "sdf_cond" in group else "late"
        match = re.search(rf"cell_{edge}\((\w+)\)\s*\{{(.*?)\}}", group, re.S)
        if not match:
            raise Fault(f"{pin} has no cell_{edge} table in its {kind} arc")
        variables, indexes = templates[match.group(1)]
        indexes = dict(indexes)
        for key, value in re.findall(r'index_(\d)\s*\(\s*"([^"]*)"\s*\)', match.group(2)):
            indexes[key] = numbers(value)
        rows = [numbers(row) for row in re.findall(r'"([^"]*)"', match.group(2).split("values", 1)[1])]
        arcs[kind] = lookup(rows, variables, indexes, slew, load)
    if set(arcs) != {"late", "early"}:
        raise Fault(f"{pin} has arcs {sorted(arcs)} in the view, not a late and an early one")
    return arcs


def check(found, corner, delay):
    def field(view, name):
        key = (view, corner, delay, name)
        if key not in found:
            raise Fault(f"no {view} {name} line for {corner} {delay}")
        return found[key]

    (view,) = field("model", "view")
    driver, clock, output, edge, load = field("model", "pins")
    arc, segment = map(float, field("model", "derated"))
    slew, load_cap, table = map(float, field("model", "lookup"))
    plain_arc, plain_segment = map(float, field("model", "plain"))
    (flat_segment,) = map(float, field("flat", "derated"))
    (flat_plain,) = map(float, field("flat", "plain"))

    arcs = clock_arcs(view, output.split("/", 1)[1], edge, slew, load_cap)
    used = "late" if delay == "max" else "early"
    if abs(arcs[used] - table) > 0.01:
        raise Fault(f"{corner} {delay} {output} {edge}: the view's {used} arc reads {arcs[used]:.3f} ps "
                    f"at {slew:.3f} ps and {load_cap:.3f} fF, the timer's table {table:.3f} ps")

    factor = arc / arcs[used]
    difference = segment - flat_segment
    share = difference / flat_segment
    print(f"model-derate: {corner} {delay} {output} {edge} from {clock}: {used} arc of the view "
          f"{arcs[used]:.3f} ps at {slew:.3f} ps and {load_cap:.3f} fF, timed {arc:.3f} ps, "
          f"factor {factor:.4f} (constraints {DERATE[delay]:.2f}), without derate {plain_arc:.3f} ps")
    print(f"model-derate: {corner} {delay} {driver} to {load}: model {segment:.3f} ps, flat {flat_segment:.3f} ps, "
          f"model less flat {difference:+.3f} ps ({100 * share:+.2f} %); without derate "
          f"{plain_segment:.3f} and {flat_plain:.3f} ps")
    if abs(share) > TOLERANCE:
        return [f"{corner} {delay} {output} model {100 * share:+.2f} % against flat timing, "
                f"timed at {factor:.4f} times the view's arc"]
    return []


def main():
    parser = argparse.ArgumentParser(
        description="Clock-to-output arc of the partition's model in the top's timing against flat timing.")
    parser.add_argument("logs", nargs="+", help="logs of scripts/model_derate.tcl, model and flat view")
    parser.add_argument("--corners", default="SS:max,FF:min", help="corner and delay pairs that must be present")
    args = parser.parse_args()
    misses = []
    try:
        found = read_logs(args.logs)
        for pair in args.corners.split(","):
            corner, delay = pair.split(":")
            misses += check(found, corner, delay)
    except Fault as fault:
        print(f"model-derate: FAIL {fault}")
        return 1
    if misses:
        print(f"model-derate: FAIL {'; '.join(misses)}")
        return 1
    print("model-derate: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
