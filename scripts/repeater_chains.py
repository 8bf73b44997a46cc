#!/usr/bin/env python3
import argparse
import collections
import re
import statistics

from layout_graph import Layout

# Cells that the flow puts on a net without changing its function. A chain is
# walked back through all of them to the first cell or port that computes.
PASSING = {"repeater", "hold", "port", "egress", "scan"}
REGISTER = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
INVERTER = re.compile(r"^INV")


def chain_start(layout, cell):
    net = layout.input_net(cell)
    while True:
        driver = layout.driver(net)
        if driver is None:
            return None, None, net
        inst, pin = driver
        if inst == "PIN" or layout.kind(inst) not in PASSING:
            return inst, pin, net
        net = layout.input_net(inst)


def tree_nets(layout, net):
    nets = [net]
    for inst, pin in layout.loads(net):
        if inst != "PIN" and layout.kind(inst) in PASSING:
            nets += tree_nets(layout, layout.output_net(inst))
    return nets


def register_group(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "", name)


def classify(layout, inst, pin, net):
    if inst is None:
        return "undriven"
    if inst == "PIN":
        return "input ports"
    if "u_ink0" not in layout.masters:
        return "internal nets"
    match = re.match(r"^u_ink(\d+)$", inst)
    if match:
        if pin.startswith("eg_"):
            return f"egress, ink {match.group(1)}"
        return "other partition outputs"
    reaches_partition = any(load.startswith("u_ink") for tree_net in tree_nets(layout, net)
                            for load, _ in layout.loads(tree_net))
    master = layout.masters[inst]
    register = inst if REGISTER.match(master) else None
    if INVERTER.match(master):
        source, _, _ = chain_start(layout, inst)
        if source and source != "PIN" and REGISTER.match(layout.masters[source]):
            register = source
    if reaches_partition and register:
        return "hub fan-out, " + register_group(register)
    return "other hub nets"


def size(master):
    return re.sub(r"_ASAP7_75t_", "_", master)


def median(values):
    return statistics.median(values) if values else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--kind", default="repeater", help="cell kind whose chains are walked")
    parser.add_argument("--list", help="file for each walked cell with its class")
    parser.add_argument("--groups", type=int, default=12, help="hub fan-out groups shown by name")
    args = parser.parse_args()

    layout = Layout(args.def_path, args.lef)
    cells = sorted(inst for inst in layout.masters if layout.kind(inst) == args.kind)
    if not cells:
        raise SystemExit(f"chains: no {args.kind} cell in {args.def_path}")

    # WALK
    classes = collections.defaultdict(list)
    starts = {}
    for cell in cells:
        inst, pin, net = chain_start(layout, cell)
        cause = classify(layout, inst, pin, net)
        classes[cause].append(cell)
        starts[cell] = net
    if args.list:
        with open(args.list, "w") as listing:
            for cause, members in sorted(classes.items()):
                for cell in members:
                    listing.write(f"{cell}\t{layout.masters[cell]}\t{cause}\n")

    # FIGURES BY CLASS
    rows = []
    layers = sorted({layer for lengths in layout.wires.values() for layer in lengths})
    for cause, members in classes.items():
        roots = sorted({starts[cell] for cell in members})
        nets = sorted({net for root in roots for net in tree_nets(layout, root)})
        per_chain = [sum(layout.wire_length(net) for net in tree_nets(layout, root)) for root in roots]
        by_layer = {layer: sum(layout.wires[net].get(layer, 0.0) for net in nets) for layer in layers}
        spacing = []
        for cell in members:
            driver = layout.driver(layout.input_net(cell))
            if driver and driver[0] in layout.places and driver[0] in layout.masters and \
                    layout.kind(driver[0]) in PASSING and cell in layout.places:
                (x0, y0), (x1, y1) = layout.places[driver[0]], layout.places[cell]
                spacing.append((abs(x1 - x0) + abs(y1 - y0)) / layout.units)
        sizes = collections.Counter(size(layout.masters[cell]) for cell in members)
        rows.append((cause, len(members), len(roots), len(nets), sum(per_chain), median(per_chain),
                     by_layer, median(spacing), sizes))

    # HUB GROUPS
    # Small hub groups are summed into one row so that the table stays readable.
    hub = sorted((row for row in rows if row[0].startswith("hub fan-out")), key=lambda row: -row[1])
    rest = [row for row in rows if not row[0].startswith("hub fan-out")]
    order = ["egress", "hub fan-out", "other hub nets", "input ports", "other partition outputs"]

    def rank(row):
        for index, prefix in enumerate(order):
            if row[0].startswith(prefix):
                return index, row[0]
        return len(order), row[0]

    print(f"chains: {len(cells)} {args.kind} cells in {sum(len(m) for m in classes.values())} walked")
    print()
    print(f"{'class':<44} {'cells':>6} {'chains':>6} {'nets':>6} {'wire um':>9} {'typ um':>7} {'step um':>7}")
    shown = sorted(rest, key=rank)
    totals = collections.Counter()
    for row in sorted(shown + hub[:args.groups], key=rank) + \
            ([("hub fan-out, other groups", sum(r[1] for r in hub[args.groups:]), 0, 0, 0, 0, {}, 0,
               collections.Counter())] if len(hub) > args.groups else []):
        print(f"{row[0]:<44} {row[1]:>6} {row[2]:>6} {row[3]:>6} {row[4]:>9.0f} {row[5]:>7.1f} {row[7]:>7.1f}")
    for row in rows:
        totals["cells"] += row[1]
    print(f"{'all':<44} {totals['cells']:>6}")

    # SUMMARY BY CAUSE
    print()
    print("by cause: cells, chains, nets, wire um, typical chain um, typical step um, wire by layer um, sizes")
    summary = collections.OrderedDict()
    for row in sorted(rows, key=rank):
        cause = re.sub(r", .*$", "", row[0]) if row[0].startswith("hub") else row[0]
        if cause.startswith("egress"):
            cause = "egress"
        summary.setdefault(cause, []).append(row)
    for cause, group in summary.items():
        members = [cell for row in group for cell in classes[row[0]]]
        roots = sorted({starts[cell] for cell in members})
        per_chain = [sum(layout.wire_length(net) for net in tree_nets(layout, root)) for root in roots]
        nets = sum(row[3] for row in group)
        by_layer = collections.Counter()
        sizes = collections.Counter()
        for row in group:
            by_layer.update(row[6])
            sizes.update(row[8])
        steps = median([row[7] for row in group for _ in range(row[1])])
        layer_text = " ".join(f"{layer} {length:.0f}" for layer, length in sorted(by_layer.items()) if length >= 0.5)
        size_text = " ".join(f"{name} {count}" for name, count in sizes.most_common())
        print(f"cause: {cause}; {len(members)} cells; {len(roots)} chains; {nets} nets; "
              f"{sum(per_chain):.0f} um; typical {median(per_chain):.1f} um; step {steps:.1f} um")
        print(f"  layers: {layer_text}")
        print(f"  sizes: {size_text}")

    # EGRESS BY INK
    # Layer use only describes the chains; the class comes from the driver pin alone.
    inks = sorted({inst for inst in layout.masters if re.match(r"^u_ink\d+$", inst)}, key=lambda n: int(n[5:]))
    if inks:
        print()
        print("egress by ink: nets, repeaters, wire um, M7 um")
    for ink in inks:
        roots = [net for net, pins in layout.nets.items()
                 if any(inst == ink and pin.startswith("eg_") for inst, pin in pins)]
        nets = [net for root in roots for net in tree_nets(layout, root)]
        count = sum(1 for net in nets if layout.kind(layout.driver(net)[0]) == "repeater")
        wire = sum(layout.wire_length(net) for net in nets)
        top_layer = sum(layout.wires[net].get("M7", 0.0) for net in nets)
        print(f"egress: {ink} {len(roots)} {count} {wire:.0f} {top_layer:.0f}")


if __name__ == "__main__":
    main()
