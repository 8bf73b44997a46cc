#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import statistics
import sys

from layout_graph import Layout

CANDIDATES = ["BUFx2", "BUFx3", "BUFx4", "BUFx4f", "BUFx5", "BUFx6f", "BUFx8",
              "BUFx10", "BUFx12", "BUFx12f", "BUFx16f"]
REFERENCE = "BUFx12f"

# Energy is read at a 40 ps input edge into 11.52 fF, the middle of the kit's tables.
SLEW_INDEX = 3
LOAD_INDEX = 3


# CELL ENERGY AT TT
def cell_energies(liberty, voltage):
    opener = gzip.open if liberty.endswith(".gz") else open
    with opener(liberty, "rt") as text:
        library = text.read()
    energies = {}
    for name in CANDIDATES:
        match = re.search(r"cell \(%s_ASAP7_75t_R\) \{(.*?)\n  \}\n" % name, library, re.S)
        if not match:
            sys.exit(f"sizes: {name}_ASAP7_75t_R not in {liberty}")
        body = match.group(1)
        capacitance = float(re.search(r"pin \(A\).*?capacitance : ([\d.]+);", body, re.S).group(1))
        internal = 0.0
        for edge in ("rise_power", "fall_power"):
            table = re.search(edge + r" \([^)]*\) \{.*?values \((.*?)\);", body, re.S).group(1)
            rows = re.findall(r'"([^"]+)"', table)
            internal += float(rows[SLEW_INDEX].split(",")[LOAD_INDEX])
        energies[name] = (capacitance, internal, capacitance * voltage ** 2 + internal)
    return energies


# EGRESS RUNS
def layer_rc(path):
    values = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return values


def egress_runs(layout):
    runs = collections.defaultdict(list)
    for inst, master in layout.masters.items():
        if layout.kind(inst) != "egress":
            continue
        source = layout.driver(layout.input_net(inst))
        match = re.match(r"^u_ink(\d+)$", source[0]) if source else None
        if not match:
            sys.exit(f"sizes: egress driver {inst} is not fed by a partition")
        runs[int(match.group(1))].append((inst, master, layout.wires.get(layout.output_net(inst), {})))
    return runs


def write_runs(args):
    rc = layer_rc(args.rc)
    layout = Layout(args.def_path, args.lef)
    runs = egress_runs(layout)
    if sorted(runs) != list(range(8)):
        sys.exit(f"sizes: egress drivers found for inks {sorted(runs)}, not 0 to 7")
    with open(args.out, "w") as out:
        out.write("ink\tr\tc\tnets\tmedian\tmax\n")
        for ink, nets in sorted(runs.items()):
            by_layer = collections.Counter()
            lengths = []
            for _, _, wires in nets:
                by_layer.update(wires)
                lengths.append(sum(wires.values()))
            total = sum(by_layer.values())
            if total == 0:
                sys.exit(f"sizes: ink {ink} egress has no routed wire in {args.def_path}")
            r = sum(rc[layer][0] * um for layer, um in by_layer.items()) / total
            c = sum(rc[layer][1] * um for layer, um in by_layer.items()) / total
            out.write(f"ink{ink}\t{r:.5f}\t{c:.5f}\t{len(nets)}\t{statistics.median(lengths):.1f}\t{max(lengths):.1f}\n")
            for inst, master, wires in nets:
                out.write(f"run\t{ink}\t{inst}\t{master}\t{sum(wires.values()):.1f}\n")


# CLASSES OF THE TOP
def class_of(name, kind):
    if kind == "egress":
        return "egress drivers"
    if kind == "port":
        return "port buffers"
    if name.startswith("buffer_trunk"):
        return "trunk stages"
    if kind == "repeater":
        return "repair repeaters"
    return None


def write_classes(args):
    layout = Layout(args.def_path, args.lef)
    counts = collections.defaultdict(collections.Counter)
    for inst, master in layout.masters.items():
        group = class_of(inst, layout.kind(inst))
        if group:
            counts[group][master.replace("_ASAP7_75t", "")] += 1
    for group in ("repair repeaters", "trunk stages", "egress drivers", "port buffers"):
        cells = counts[group]
        listed = " ".join(f"{master} {count}" for master, count in cells.most_common())
        print(f"classes: {group}; {sum(cells.values())} cells; {listed}")


# SIZE TABLE
def read_sweep(path):
    rows = {}
    with open(path) as text:
        header = text.readline().split()
        if header != ["class", "layer", "um", "pins", "cell", "delay", "slew"]:
            sys.exit(f"sizes: unexpected header in {path}")
        for line in text:
            group, layer, um, pins, cell, delay, slew = line.split()
            rows[(group, layer, int(um), int(pins), cell)] = (float(delay), float(slew))
    return rows


def choose(rows, key, order, slew_limit, factor):
    """Least-energy cell that meets the slew limit and the delay factor on one stage."""
    reference = rows.get(key + (REFERENCE,))
    if reference is None:
        sys.exit(f"sizes: no {REFERENCE} row for {key}")
    for cell in order:
        delay, slew = rows[key + (cell,)]
        if slew <= slew_limit and delay <= factor * reference[0]:
            return cell, delay, slew, reference
    return None, None, None, reference


def write_table(args):
    energies = cell_energies(args.liberty, args.voltage)
    order = sorted(CANDIDATES, key=lambda name: energies[name][2])
    rows = read_sweep(args.sweep)
    factors = {"repair": args.repair_factor, "trunk": args.trunk_factor, "egress": args.egress_factor}
    lines = [".. Generated by scripts/repeater_sizes.py from scripts/repeater_sizes.tcl",
             "   (make repeater-sizes). Do not edit.", ""]

    lines += ["Candidate cells in order of energy at TT (input capacitance times VDD squared,",
              "plus internal energy of a rise and a fall at a 40 ps edge into 11.5 fF):", "",
              "==========  =========  ===========  ===========",
              "cell        input fF   internal fJ  total fJ",
              "==========  =========  ===========  ==========="]
    for name in order:
        capacitance, internal, total = energies[name]
        lines.append(f"{name:<10}  {capacitance:<9.3f}  {internal:<11.3f}  {total:.3f}")
    lines += ["==========  =========  ===========  ===========", ""]

    lines += [f"Sizes at SS. Slew limit {args.slew_limit:.0f} ps. Delay within {args.repair_factor:.2f} of "
              f"{REFERENCE} (repair),", f"{args.trunk_factor:.2f} (trunk), {args.egress_factor:.2f} (egress). "
              "Each cell reads size, stage delay and worst slew (ps), then the", f"{REFERENCE} delay.", ""]
    header = "=======  ======  ====  " + "  ".join(["=" * 27] * 2)
    lines += [header, "class    um      pins  " + f"{'M4':<27}  M7", header]
    for group, lengths, pin_list in (("repair", (25, 50, 75, 100, 125, 150), (0,)),
                                     ("trunk", (25, 50, 75, 100, 150, 170, 210), (1, 2, 4, 8))):
        for um in lengths:
            for pins in pin_list:
                cells = []
                for layer in ("M4", "M7"):
                    cell, delay, slew, reference = choose(rows, (group, layer, um, pins), order,
                                                          args.slew_limit, factors[group])
                    if cell:
                        cells.append(f"{cell} {delay:.0f} {slew:.0f} / {reference[0]:.0f}")
                    else:
                        cells.append(f"none / {reference[0]:.0f}")
                pin_text = "next" if pins == 0 else str(pins)
                lines.append(f"{group:<7}  {um:<6}  {pin_text:<4}  {cells[0]:<27}  {cells[1]}")
    lines += [header, ""]

    # Egress: the first size that serves each run, with runs binned up to the sweep's 10 um.
    layers = sorted({key[1] for key in rows if key[0] == "egress"})
    runs = collections.defaultdict(list)
    with open(args.runs) as text:
        for line in text:
            words = line.split("\t")
            if words[0] == "run":
                runs[f"ink{words[1]}"].append(float(words[4]))
    lines += ["Egress drivers at SS by routed run, each ink on its own layer mix, with the 5 fF",
              "notch load. Runs are rounded up to the next 10 um. A size marked * meets neither",
              "limit and keeps the present cell.", "",
              "====  ==========  =====  ===========  =========  ========  ============",
              "ink   size        drops  longest um   delay ps   slew ps   BUFx12f ps",
              "====  ==========  =====  ===========  =========  ========  ============"]
    egress_lengths = sorted({key[2] for key in rows if key[0] == "egress"})
    for layer in layers:
        sizes = collections.defaultdict(list)
        for length in runs[layer]:
            step = next((um for um in egress_lengths if um >= length), None)
            if step is None:
                sys.exit(f"sizes: {layer} run of {length:.0f} um is past the sweep")
            cell, delay, slew, reference = choose(rows, ("egress", layer, step, 0), order,
                                                  args.slew_limit, factors["egress"])
            if cell is None:
                cell = REFERENCE + "*"
                delay, slew = reference
            sizes[cell].append((length, delay, slew, reference[0]))
        ink = layer[3:]
        for cell in order + [REFERENCE + "*"]:
            if cell not in sizes:
                continue
            length, delay, slew, reference = max(sizes[cell])
            lines.append(f"{ink:<4}  {cell:<10}  {len(sizes[cell]):<5}  {length:<11.0f}  {delay:<9.0f}  "
                         f"{slew:<8.0f}  {reference:.0f}")
            ink = ""
    lines += ["====  ==========  =====  ===========  =========  ========  ============", ""]

    lines += ["Egress sweep on each ink's layer mix (first size that serves, delay and slew):", "",
              "======  " + "  ".join(["=" * 15] * len(layers)),
              "um      " + "  ".join(f"{'ink ' + layer[3:]:<15}" for layer in layers),
              "======  " + "  ".join(["=" * 15] * len(layers))]
    for um in egress_lengths:
        if um % 30:
            continue
        cells = []
        for layer in layers:
            cell, delay, slew, _ = choose(rows, ("egress", layer, um, 0), order, args.slew_limit, factors["egress"])
            cells.append(f"{cell} {delay:.0f} {slew:.0f}" if cell else "none")
        lines.append(f"{um:<6}  " + "  ".join(f"{cell:<15}" for cell in cells))
    lines += ["======  " + "  ".join(["=" * 15] * len(layers))]

    with open(args.out, "w") as out:
        lines = [line.rstrip() for line in lines]
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    runs = commands.add_parser("runs")
    runs.add_argument("--def", dest="def_path", required=True)
    runs.add_argument("--lef", action="append", required=True)
    runs.add_argument("--rc", required=True)
    runs.add_argument("--out", required=True)
    classes = commands.add_parser("classes")
    classes.add_argument("--def", dest="def_path", required=True)
    classes.add_argument("--lef", action="append", required=True)
    table = commands.add_parser("table")
    table.add_argument("--sweep", required=True)
    table.add_argument("--runs", required=True)
    table.add_argument("--liberty", required=True)
    table.add_argument("--voltage", type=float, default=0.7)
    table.add_argument("--slew-limit", type=float, required=True)
    table.add_argument("--repair-factor", type=float, required=True)
    table.add_argument("--trunk-factor", type=float, required=True)
    table.add_argument("--egress-factor", type=float, required=True)
    table.add_argument("--out", required=True)
    args = parser.parse_args()
    {"runs": write_runs, "classes": write_classes, "table": write_table}[args.command](args)


if __name__ == "__main__":
    main()
