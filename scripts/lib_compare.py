import argparse
import os
import re
import sys

TABLES = ["cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"]
PIN_FIGURES = ["direction", "capacitance", "rise_capacitance", "fall_capacitance", "max_transition", "max_capacitance"]
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Fault(Exception):
    pass


# LIBERTY READER
# Groups as (kind, arguments, attributes, subgroups); attributes keep their last value.
def parse(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Fault(f"{path} is missing or empty")
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes, groups = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, arguments, attributes, groups)
            name = token
            position += 1
            if position >= len(tokens):
                break
            if tokens[position] == ":":
                end = tokens.index(";", position)
                attributes[name] = " ".join(tokens[position + 1:end]).strip('"')
                position = end + 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                values = [value.strip('"') for value in tokens[position + 1:end] if value != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    groups.append(group(name, values))
                else:
                    attributes[name] = values
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise Fault(f"{path}: unexpected '{tokens[position]}' after {name}")
        raise Fault(f"{path}: group {kind} {arguments} is not closed")

    try:
        if tokens[:2] != ["library", "("]:
            raise Fault(f"{path} does not start with a library group")
        position = 2
        end = tokens.index(")", position)
        name = tokens[position:end]
        position = end + 2
        return group("library", name)
    except ValueError:
        raise Fault(f"{path} is cut off")


def numbers(values):
    return [float(value) for entry in values for value in entry.split(",") if value.strip()]


# ARCS AND PINS
def view(path):
    library = parse(path)
    templates = {}
    for kind, arguments, attributes, _ in library[3]:
        if kind == "lu_table_template":
            templates[arguments[0]] = [numbers(attributes.get(f"index_{axis}", [])) for axis in (1, 2)]
    cells = [entry for entry in library[3] if entry[0] == "cell"]
    if len(cells) != 1:
        raise Fault(f"{path} holds {len(cells)} cells, not one")
    pins, arcs = {}, {}

    def walk(groups):
        for kind, arguments, attributes, subgroups in groups:
            if kind == "bus":
                walk(subgroups)
            if kind != "pin":
                continue
            pin = arguments[0]
            pins[pin] = {name: attributes.get(name) for name in PIN_FIGURES}
            for timing in (entry for entry in subgroups if entry[0] == "timing"):
                timing_attributes = timing[2]
                key = (pin, timing_attributes.get("related_pin", "-"), timing_attributes.get("timing_type", "combinational"),
                       timing_attributes.get("timing_sense", "-"), "early" if "sdf_cond" in timing_attributes else "late")
                tables = {}
                for table_kind, table_arguments, table_attributes, _ in timing[3]:
                    if table_kind in TABLES:
                        axes = templates.get(table_arguments[0] if table_arguments else "scalar", [[], []])
                        own_axes = [numbers(table_attributes[f"index_{axis}"]) if f"index_{axis}" in table_attributes
                                    else axes[axis - 1] for axis in (1, 2)]
                        tables[table_kind] = (own_axes, numbers(table_attributes.get("values", [])))
                arcs.setdefault(key, []).append(tables)

    walk(cells[0][3])
    if not pins or not arcs:
        raise Fault(f"{path} has no pins or no timing arcs")
    return pins, arcs


def table_change(base, eco):
    """Largest change over an arc's tables, as (ps, table, base value, ECO value), or a note."""
    worst = (0.0, "", 0.0, 0.0)
    for name in sorted(set(base) | set(eco)):
        if name not in base or name not in eco:
            return f"{name} {'added' if name in eco else 'removed'}"
        (base_axes, base_values), (eco_axes, eco_values) = base[name], eco[name]
        if base_axes != eco_axes or len(base_values) != len(eco_values):
            return f"{name} axes differ"
        for old, new in zip(base_values, eco_values):
            if abs(new - old) > abs(worst[0]):
                worst = (new - old, name, old, new)
    return worst


def compare(corner, base_path, eco_path):
    base_pins, base_arcs = view(base_path)
    eco_pins, eco_arcs = view(eco_path)
    rows = []
    for pin in sorted(set(base_pins) | set(eco_pins)):
        if pin not in eco_pins or pin not in base_pins:
            rows.append((pin, "-", "pin", "-", "removed" if pin not in eco_pins else "added"))
            continue
        for figure in PIN_FIGURES:
            old, new = base_pins[pin][figure], eco_pins[pin][figure]
            if old != new:
                rows.append((pin, "-", figure, "-", f"{old} to {new}"))
    for key in sorted(set(base_arcs) | set(eco_arcs)):
        pin, related, timing_type, _, edge = key
        old, new = base_arcs.get(key, []), eco_arcs.get(key, [])
        if len(old) != len(new):
            rows.append((pin, related, timing_type, edge, f"{len(old)} arcs to {len(new)}"))
            continue
        for base_tables, eco_tables in zip(old, new):
            change = table_change(base_tables, eco_tables)
            if isinstance(change, str):
                rows.append((pin, related, timing_type, edge, change))
            elif change[0] != 0.0:
                rows.append((pin, related, timing_type, edge,
                             f"{change[1]} {change[2]:g} to {change[3]:g} ({change[0]:+.2f} ps)"))
    arc_count = sum(len(entries) for entries in eco_arcs.values())
    changed_pins = len({row[0] for row in rows})
    summary = (f"lib-compare: {corner} {changed_pins} of {len(eco_pins)} pins differ, {len(rows)} rows "
               f"over {arc_count} arcs, {eco_path} against {base_path}")
    return rows, summary


def table(rows):
    header = ("pin", "related pin", "arc or figure", "edge", "change (largest)")
    if not rows:
        return "no arc or pin differs\n"
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="folder of the base views")
    parser.add_argument("--eco", required=True, help="folder of the ECO views")
    parser.add_argument("--out", required=True, help="folder for the tables")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    summaries = []
    for corner in args.corners:
        name = f"mpa_ink_{corner}.lib"
        try:
            rows, summary = compare(corner, os.path.join(args.base, name), os.path.join(args.eco, name))
        except Fault as fault:
            sys.exit(f"lib-compare: FAIL {corner}: {fault}")
        with open(os.path.join(args.out, f"lib_compare_{corner}.rst"), "w") as handle:
            handle.write(f"{summary.removeprefix('lib-compare: ')}\n\n{table(rows)}")
        print(f"{corner}\n{table(rows)}")
        summaries.append(summary)
    print("\n".join(summaries))


if __name__ == "__main__":
    main()
