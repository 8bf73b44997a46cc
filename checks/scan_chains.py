#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}:;,.=#]")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}


def fail(text):
    print(f"scan: FAIL {text}")
    sys.exit(1)


# NETLIST READER
# Structural Verilog as the synthesis and layout tools write it: ports, wires,
# assigns and instances with named connections.
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def strip_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"{path} cannot be read ({error.strerror})")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        tokens = TOKEN.findall(text)
        if not tokens:
            fail(f"{path} holds no Verilog")
        position = 0
        module = None
        while position < len(tokens):
            end = position
            while end < len(tokens) and tokens[end] != ";" and tokens[end] != "endmodule":
                end += 1
            statement = tokens[position:end]
            if end < len(tokens) and tokens[end] == "endmodule":
                if statement:
                    fail(f"{path}: statement without ';' before endmodule in {module.name if module else '?'}")
                if module is None:
                    fail(f"{path}: endmodule outside a module")
                modules[module.name] = module
                module = None
                position = end + 1
                continue
            position = end + 1
            if not statement:
                continue
            keyword = statement[0]
            if keyword == "module":
                module = Module(strip_name(statement[1]))
                continue
            if module is None:
                fail(f"{path}: text outside a module: {' '.join(statement[:6])}")
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                read_declaration(module, statement, path)
            elif keyword == "assign":
                equal = statement.index("=")
                module.assigns.append((statement[1:equal], statement[equal + 1:]))
            elif keyword in ("timescale", "`timescale"):
                continue
            else:
                read_instance(module, statement, path)
        if module is not None:
            fail(f"{path}: module {module.name} has no endmodule")
    return modules


def read_declaration(module, statement, path):
    kind = statement[0]
    rest = statement[1:]
    if rest and rest[0] in ("logic", "wire", "reg"):
        rest = rest[1:]
    width = None
    if rest and rest[0] == "[":
        close = rest.index("]")
        try:
            width = (int(rest[1]), int(rest[3]))
        except (ValueError, IndexError):
            fail(f"{path}: unparsed range in {' '.join(statement)}")
        rest = rest[close + 1:]
    for token in rest:
        if token == ",":
            continue
        name = strip_name(token)
        if width is not None:
            module.widths[name] = width
        if kind in ("input", "output", "inout"):
            module.directions[name] = kind


def read_instance(module, statement, path):
    cell = strip_name(statement[0])
    position = 1
    if statement[position] == "#":
        depth = 0
        position += 1
        while True:
            if statement[position] == "(":
                depth += 1
            elif statement[position] == ")":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        position += 1
    name = strip_name(statement[position])
    position += 1
    if statement[position] != "(":
        fail(f"{path}: unparsed statement in {module.name}: {' '.join(statement[:8])}")
    pins = {}
    position += 1
    while position < len(statement) and statement[position] != ")":
        if statement[position] == ",":
            position += 1
            continue
        if statement[position] != ".":
            fail(f"{path}: connection by order in {module.name}.{name}")
        pin = strip_name(statement[position + 1])
        if statement[position + 2] != "(":
            fail(f"{path}: unparsed connection of {module.name}.{name}.{pin}")
        depth = 1
        end = position + 3
        while depth:
            if statement[end] == "(":
                depth += 1
            elif statement[end] == ")":
                depth -= 1
            end += 1
        pins[pin] = statement[position + 3:end - 1]
        position = end
    module.instances.append((cell, name, pins))


def expression_bits(module, tokens, path):
    """Net names of an expression, most significant bit first; None for a constant bit."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
            if token == "," and depth == 0:
                bits += expression_bits(module, part, path)
                part = []
            else:
                part.append(token)
        return bits + expression_bits(module, part, path)
    first = tokens[0]
    constant = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", first)
    if constant:
        width = int(constant.group(1) or 32)
        return [None] * width
    if re.fullmatch(r"\d+", first):
        return [None] * 32
    name = strip_name(first)
    if len(tokens) == 1:
        return module.bits(name)
    if tokens[1] == "[" and tokens[-1] == "]":
        if len(tokens) == 4:
            return [f"{name}[{int(tokens[2])}]"]
        if len(tokens) == 6 and tokens[3] == ":":
            high, low = int(tokens[2]), int(tokens[4])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
    fail(f"{path}: unparsed expression {' '.join(tokens)} in {module.name}")


# FLATTENING
# Every bit of every net becomes one node, joined through ports and assigns.
class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        self.parent.setdefault(net, net)
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def flatten(modules, top, path):
    nets = Nets()
    cells = []                                  # (path, cell, {pin: net})
    constants = 0

    def walk(module, prefix):
        nonlocal constants
        local = lambda net: prefix + net
        for left, right in module.assigns:
            left_bits = expression_bits(module, left, path)
            right_bits = expression_bits(module, right, path)
            for target, source in zip(reversed(left_bits), reversed(right_bits)):
                if target is None:
                    continue
                if source is None:
                    constants += 1
                    nets.join(local(target), f"constant#{constants}")
                else:
                    nets.join(local(target), local(source))
        for cell, name, pins in module.instances:
            inner = modules.get(cell)
            if inner is None:
                connected = {}
                for pin, tokens in pins.items():
                    bits = expression_bits(module, tokens, path)
                    if len(bits) == 1 and bits[0] is not None:
                        connected[pin] = local(bits[0])
                    elif len(bits) > 1:
                        for index, bit in enumerate(reversed(bits)):
                            if bit is not None:
                                connected[f"{pin}[{index}]"] = local(bit)
                cells.append((prefix + name, cell, connected))
                continue
            child = f"{prefix}{name}/"
            for pin, tokens in pins.items():
                outer = expression_bits(module, tokens, path)
                port_bits = inner.bits(pin)
                for target, source in zip(reversed(port_bits), reversed(outer)):
                    if source is not None:
                        nets.join(child + target, local(source))
            walk(inner, child)

    walk(modules[top], "")
    resolved = [(name, cell, {pin: nets.find(net) for pin, net in pins.items()}) for name, cell, pins in cells]
    return nets, resolved


# CHAIN TRACE
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--plusargs", required=True, help="file for the testbench's chain table")
    parser.add_argument("--harness", required=True, help="file for the harness around the netlist")
    parser.add_argument("--clock", action="append", default=[], help="PORT=DOMAIN")
    parser.add_argument("--chain-domain", action="append", default=[], help="FIRST-LAST=DOMAIN")
    parser.add_argument("--high", default="", help="inputs held at 1 while shifting")
    parser.add_argument("--depth", type=int, default=16, help="buffers and inverters allowed between two links")
    args = parser.parse_args()
    path = " ".join(args.netlist)

    modules = read_netlists(args.netlist)
    if args.top not in modules:
        fail(f"module {args.top} is not in {path}")
    top = modules[args.top]
    for port in ("scan_in", "scan_out"):
        if port not in top.directions:
            fail(f"{args.top} has no {port} port")
    nets, cells = flatten(modules, args.top, path)

    # Sinks of every net: scan inputs of registers, buffer and inverter inputs,
    # and the top's scan outputs.
    scan_sinks = defaultdict(list)
    repeaters = defaultdict(list)
    registers = 0
    plain_registers = []
    for name, cell, pins in cells:
        base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
        if "SI" in pins:
            registers += 1
            output = pins.get("QN") or pins.get("Q")
            if output is None:
                fail(f"scan register {name} ({cell}) has no output connected")
            scan_sinks[pins["SI"]].append(("register", name, output, 1 if "QN" in pins else 0))
        elif re.match(r"(DFF|DHL|DLL|SDF)", base):
            plain_registers.append(name)
        elif re.match(r"(BUF|HB)", base) and "A" in pins and "Y" in pins:
            repeaters[pins["A"]].append((pins["Y"], 0))
        elif re.match(r"INV", base) and "A" in pins and "Y" in pins:
            repeaters[pins["A"]].append((pins["Y"], 1))
    scan_outputs = {}
    for index, bit in enumerate(reversed(top.bits("scan_out"))):
        scan_outputs[nets.find(bit)] = index

    def next_links(net):
        """Registers or scan outputs reached from a net through repeaters, with inversions."""
        found = []
        frontier = [(net, 0)]
        seen = set()
        for _ in range(args.depth + 1):
            following = []
            for current, inversions in frontier:
                if current in seen:
                    continue
                seen.add(current)
                if current in scan_outputs:
                    found.append(("port", scan_outputs[current], None, inversions))
                for kind, name, output, flop_inversion in scan_sinks.get(current, []):
                    found.append((kind, name, output, inversions + flop_inversion))
                for output, inversion in repeaters.get(current, []):
                    following.append((output, inversions + inversion))
            frontier = following
        return found

    chain_count = len(top.bits("scan_in"))
    chains = []
    on_chain = set()
    for index, bit in enumerate(reversed(top.bits("scan_in"))):
        net = nets.find(bit)
        length = 0
        inversions = 0
        while True:
            links = next_links(net)
            if len(links) != 1:
                where = f"after {length} registers" if length else "at its input"
                names = ", ".join(str(link[1]) for link in links[:4])
                fail(f"chain {index} has {len(links)} next links {where}{': ' + names if names else ''}")
            kind, name, output, link_inversions = links[0]
            inversions += link_inversions
            if kind == "port":
                if name != index:
                    fail(f"chain {index} ends at scan_out[{name}]")
                break
            if name in on_chain:
                fail(f"register {name} is on two chains or a loop")
            on_chain.add(name)
            length += 1
            net = output
        chains.append((index, length, inversions))
        print(f"scan: chain {index}: {length} registers, {inversions} inversions")

    print(f"scan: {len(chains)} chains, {registers} scan registers, {len(on_chain)} on a chain, "
          f"{len(plain_registers)} registers without scan")
    if len(on_chain) != registers:
        fail(f"{registers - len(on_chain)} scan registers are on no chain")
    if chain_count == 0 or any(length == 0 for _, length, _ in chains):
        fail("a chain holds no register")

    # DOMAINS
    clocks = {}
    for item in args.clock:
        port, domain = item.split("=")
        clocks[port] = int(domain)
    domains = [None] * chain_count
    for item in args.chain_domain:
        span, domain = item.split("=")
        first, _, last = span.partition("-")
        for index in range(int(first), int(last or first) + 1):
            domains[index] = int(domain)
    if None in domains:
        fail(f"no clock domain given for chain {domains.index(None)}")

    with open(args.plusargs, "w") as handle:
        handle.write(f"+chains={chain_count}\n")
        for index, length, inversions in chains:
            handle.write(f"+length{index}={length} +invert{index}={inversions % 2} +domain{index}={domains[index]}\n")

    # HARNESS
    # Clocks from the testbench, the held inputs at 1, every other input at 0.
    high = set(filter(None, args.high.split(",")))
    connections = []
    for port, direction in top.directions.items():
        if port in clocks:
            connections.append(f"    .{port} (clock[{clocks[port]}])")
        elif port == "scan_in":
            connections.append(f"    .scan_in (scan_in[{chain_count - 1}:0])")
        elif port == "scan_out":
            connections.append(f"    .scan_out (scan_out[{chain_count - 1}:0])")
        elif direction == "input":
            value = "'1" if port in high else "'0"
            connections.append(f"    .{port} ({value})")
    missing = (high | set(clocks)) - set(top.directions)
    if missing:
        fail(f"{args.top} has no port {', '.join(sorted(missing))}")
    with open(args.harness, "w") as handle:
        handle.write("module scan_harness (\n  input  logic [1:0]  clock,\n"
                     "  input  logic [63:0] scan_in,\n  output logic [63:0] scan_out\n);\n\n")
        handle.write(f"  {args.top} dut (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")


if __name__ == "__main__":
    main()
