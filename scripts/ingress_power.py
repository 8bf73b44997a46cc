#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

from layout_graph import Layout, unescape

# PATH CELLS
# Buffers and inverters pass a bit on unchanged, so their output switches as
# often as their input. A register or any other cell ends a segment.
REPEATER = re.compile(r"^(BUF|INV|HB)")
SEGMENTS = ("port", "register", "partition")


def read_activity(path):
    """Transition density (1/s) of each pin or port, from the sign-off run's annotation."""
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as text:
        for line in text:
            match = pattern.match(line)
            if match:
                rates[unescape(match.group(1))] = float(match.group(2))
    if not rates:
        raise SystemExit(f"ingress: no activity in {path}")
    return rates


def read_spef_caps(path, wanted):
    """Total capacitance (fF) of each wanted net; the file carries no pin capacitance."""
    names = {}
    caps = {}
    with open(path) as text:
        for line in text:
            if line.startswith("*D_NET"):
                words = line.split()
                net = unescape(names.get(words[1], words[1]))
                if net in wanted:
                    caps[net] = float(words[2]) * 1000.0
            elif line.startswith("*") and not names.get("done"):
                words = line.split()
                if len(words) == 2 and re.match(r"^\*\d+$", words[0]):
                    names[words[0]] = words[1]
                elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                    names["done"] = True
    if "PIN_CAP NONE" not in open(path).read(4000):
        raise SystemExit(f"ingress: {path} may hold pin capacitance; this script adds it from Liberty")
    missing = wanted - set(caps)
    if missing:
        raise SystemExit(f"ingress: {len(missing)} nets missing from {path}, such as {sorted(missing)[0]}")
    return caps


def liberty_paths(power_tcl):
    with open(power_tcl) as script:
        match = re.search(r"set ::so::libs \[list (.*)\]", script.read())
    if not match:
        raise SystemExit(f"ingress: no Liberty list in {power_tcl}")
    return re.findall(r'"([^"]+)"', match.group(1))


def read_pin_caps(paths, masters):
    """Input pin capacitance (fF) by master and pin, from the power run's own Liberty."""
    caps = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            cell = pin = None
            for line in library:
                start = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if start:
                    cell = start.group(1) if start.group(1) in masters else None
                    pin = None
                    continue
                if not cell:
                    continue
                named = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if named:
                    pin = named.group(1)
                    continue
                value = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
                if value and pin and (cell, pin) not in caps:
                    caps[(cell, pin)] = float(value.group(1))
    return caps


def read_instances(path):
    power = {}
    with open(path) as table:
        header = table.readline().split("\t")
        if header[:3] != ["instance", "cell", "internal_w"]:
            raise SystemExit(f"ingress: unexpected header in {path}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = [float(value) for value in fields[2:6]]
    return power


class Ingress:
    def __init__(self, layout, register_patterns, partition_master):
        self.layout = layout
        self.registers = [re.compile(pattern) for pattern in register_patterns]
        self.partition = partition_master

    def walk(self, net):
        """Nets and repeaters from a net through buffers, and the cells where it ends."""
        nets = []
        repeaters = []
        ends = []
        pending = [net]
        while pending:
            current = pending.pop()
            nets.append(current)
            for inst, pin in self.layout.loads(current):
                if inst == "PIN":
                    ends.append(("port", pin))
                    continue
                master = self.layout.masters[inst]
                if REPEATER.match(master):
                    repeaters.append(inst)
                    output = self.layout.output_net(inst)
                    if output:
                        pending.append(output)
                else:
                    ends.append((inst, pin))
        return nets, repeaters, ends

    def register_of(self, ends, stage):
        for inst, pin in ends:
            if self.registers[stage].search(inst) and pin == "D":
                return inst
        return None


def main():
    parser = argparse.ArgumentParser(description="Wire, switched capacitance and power of the in_data ingress, port to partition")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--spef", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--power-tcl", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--vdd", type=float, default=0.7)
    parser.add_argument("--ports", default=r"^in_data\[(\d+)\]$")
    parser.add_argument("--first", default=r"u_ingress\.t1_data\[{bit}\]")
    parser.add_argument("--second", default=r"u_ingress\.px_data\[{bit}\]")
    parser.add_argument("--partition", default="mpa_ink")
    parser.add_argument("--label", default="")
    parser.add_argument("--bits", help="write one line a bit to this file")
    args = parser.parse_args()

    layout = Layout(args.def_path, args.lef)
    rates = read_activity(args.activity)
    power = read_instances(args.instances)
    ports = {}
    for port, direction in layout.ports.items():
        match = re.match(args.ports, port)
        if match and direction == "INPUT":
            ports[int(match.group(1))] = port
    if not ports:
        raise SystemExit("ingress: no input port matches " + args.ports)

    # WALK EACH BIT
    bits = {}
    wanted = set()
    for bit, port in sorted(ports.items()):
        ingress = Ingress(layout, [args.first.format(bit=bit), args.second.format(bit=bit)], args.partition)
        port_net = [net for net, pins in layout.nets.items() if ("PIN", port) in pins]
        if len(port_net) != 1:
            raise SystemExit(f"ingress: port {port} is on {len(port_net)} nets")
        segments = {}
        start = port_net[0]
        for stage, name in enumerate(SEGMENTS):
            nets, repeaters, ends = ingress.walk(start)
            segments[name] = (nets, repeaters, ends)
            wanted.update(nets)
            if stage == 2:
                break
            register = ingress.register_of(ends, stage)
            if not register:
                raise SystemExit(f"ingress: bit {bit} reaches no register of stage {stage + 1} from {start}")
            start = layout.output_net(register)
            segments[name] += (register,)
        if not any(layout.masters.get(inst) == args.partition for inst, pin in segments["partition"][2]):
            raise SystemExit(f"ingress: bit {bit} reaches no partition pin")
        bits[bit] = (port, port_net[0], segments)

    caps = read_spef_caps(args.spef, wanted)
    masters = {layout.masters[inst] for net in wanted for inst, pin in layout.nets[net] if inst != "PIN"}
    pin_caps = read_pin_caps(liberty_paths(args.power_tcl), masters)

    def load_cap(net):
        total = 0.0
        for inst, pin in layout.loads(net):
            if inst == "PIN":
                continue
            key = (layout.masters[inst], pin)
            if key not in pin_caps:
                raise SystemExit(f"ingress: no capacitance for pin {key} in the power run's Liberty")
            total += pin_caps[key]
        return total

    def driver_rate(net, upstream):
        driver = layout.driver(net)
        if driver is None:
            raise SystemExit(f"ingress: net {net} has no driver")
        inst, pin = driver
        name = pin if inst == "PIN" else f"{inst}.{pin}"
        if name in rates:
            return rates[name]
        if inst != "PIN" and REPEATER.match(layout.masters[inst]):
            return upstream
        raise SystemExit(f"ingress: no activity for {name}")

    # SUM BY SEGMENT
    totals = {name: [0.0, 0.0, 0.0, 0.0, 0, {}] for name in SEGMENTS}
    port_wire = [0.0, 0.0, 0.0, 0.0]
    checks = []
    lines = []
    for bit, (port, port_net, segments) in sorted(bits.items()):
        upstream = None
        row = [bit]
        for name in SEGMENTS:
            nets, repeaters, ends = segments[name][:3]
            rate_of = {}
            for net in nets:
                driver = layout.driver(net)
                source = None
                if driver and driver[0] != "PIN" and REPEATER.match(layout.masters[driver[0]]):
                    source = rate_of.get(layout.input_net(driver[0]), upstream)
                rate_of[net] = driver_rate(net, source)
            wire = sum(layout.wire_length(net) for net in nets)
            cap = sum(caps[net] + load_cap(net) for net in nets)
            switching = sum(0.5 * (caps[net] + load_cap(net)) * 1e-15 * args.vdd ** 2 * rate_of[net] for net in nets)
            cells = sum(power[inst][0] + power[inst][2] for inst in repeaters)
            for net in nets:
                driver = layout.driver(net)
                if driver and driver[0] != "PIN":
                    own = 0.5 * (caps[net] + load_cap(net)) * 1e-15 * args.vdd ** 2 * rate_of[net]
                    checks.append((power[driver[0]][1], own))
            total = totals[name]
            total[0] += wire
            total[1] += cap
            total[2] += switching
            total[3] += cells
            total[4] += len(repeaters)
            for inst in repeaters:
                master = layout.masters[inst]
                total[5][master] = total[5].get(master, 0) + 1
            row += [f"{wire:.1f}", f"{cap:.2f}", f"{switching * 1e6:.3f}", f"{cells * 1e6:.3f}", str(len(repeaters))]
            if name == "port":
                cap0 = caps[port_net] + load_cap(port_net)
                port_wire[0] += layout.wire_length(port_net)
                port_wire[1] += cap0
                port_wire[2] += 0.5 * cap0 * 1e-15 * args.vdd ** 2 * rate_of[port_net]
                port_wire[3] += 1
            last = nets[0]
            upstream = None
            if len(segments[name]) > 3:
                register = segments[name][3]
                upstream = rates.get(f"{register}.QN", rates.get(f"{register}.Q"))
        lines.append("\t".join(str(field) for field in row))

    # SIGN-OFF CROSS-CHECK
    # Each instance-driven net's switching, as computed here, against the
    # sign-off run's own figure for its driver.
    ours = sum(own for theirs, own in checks)
    theirs = sum(theirs for theirs, own in checks)
    if theirs <= 0 or abs(ours / theirs - 1) > 0.03:
        raise SystemExit(f"ingress: switching of driven nets {ours * 1e3:.4f} mW here against "
                         f"{theirs * 1e3:.4f} mW in sign-off; more than 3 % apart")

    label = f" ({args.label})" if args.label else ""
    print(f"ingress{label}: {len(bits)} bits, vdd {args.vdd} V, activity of the sign-off run")
    print(f"port-driven nets: {port_wire[3]}, wire {port_wire[0]:.0f} um, {port_wire[1]:.1f} fF, "
          f"switching {port_wire[2] * 1e3:.4f} mW (no instance carries it)")
    print(f"{'segment':<30} {'wire um':>9} {'cap fF':>9} {'net mW':>8} {'cells mW':>9} {'repeaters':>9}")
    names = {"port": "port to t1_data", "register": "t1_data to px_data and config",
             "partition": "px_data to partition pins"}
    for name in SEGMENTS:
        wire, cap, switching, cells, count, sizes = totals[name]
        print(f"{names[name]:<30} {wire:9.0f} {cap:9.1f} {switching * 1e3:8.4f} {cells * 1e3:9.4f} {count:9d}")
        if sizes:
            print("    " + ", ".join(f"{master.replace('_ASAP7_75t', '')} {count}" for master, count in sorted(sizes.items())))
    whole = [sum(totals[name][index] for name in SEGMENTS) for index in range(4)]
    print(f"{'end to end':<30} {whole[0]:9.0f} {whole[1]:9.1f} {whole[2] * 1e3:8.4f} {whole[3] * 1e3:9.4f} "
          f"{sum(totals[name][4] for name in SEGMENTS):9d}")
    print(f"end-to-end power {(whole[2] + whole[3]) * 1e3:.4f} mW; driven nets checked against sign-off: "
          f"{ours * 1e3:.4f} against {theirs * 1e3:.4f} mW")
    if args.bits:
        with open(args.bits, "w") as out:
            header = ["bit"] + [f"{name}_{field}" for name in SEGMENTS
                                for field in ("wire_um", "cap_ff", "net_uw", "cells_uw", "repeaters")]
            out.write("\t".join(header) + "\n")
            out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
