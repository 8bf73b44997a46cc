#!/usr/bin/env python3
"""Functional ECO patch from a resynthesised netlist to a routed database's netlist.

Both netlists are simulated from the same random register states and inputs. A register,
macro input or output port whose function differs is a changed point. Its fan-in cone is
copied from the new netlist down to the first nets whose function the database already
has, and the gates that only fed the old function are swept. The patch is written as Tcl
calls of eco_cell, eco_connect, eco_disconnect and eco_remove, which the ECO stage defines.
"""

import argparse
import fnmatch
import gzip
import hashlib
import random
import re
import sys

WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1
MIN_ONES = 64


# LIBERTY FUNCTIONS
def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        depth = 0
        cell_depth = pin_depth = -1
        for line in open_text(path):
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                cell = {"outputs": {}, "inputs": set(), "clocks": set(), "sequential": False}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    pin_depth = depth
                elif re.match(r"(ff|latch|statetable)\s*\(", line):
                    cell["sequential"] = True
                elif pin is not None:
                    match = re.match(r"direction\s*:\s*(\w+)", line)
                    if match:
                        if match.group(1) == "output":
                            cell["outputs"].setdefault(pin, None)
                        else:
                            cell["inputs"].add(pin)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                    if match:
                        cell["outputs"][pin] = match.group(1)
                    if re.match(r"clock\s*:\s*true", line):
                        cell["clocks"].add(pin)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def compile_function(text):
    """Liberty function to a Python expression over the dict v, with MASK for negation."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()&*|+^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(MASK ^ {primary()})"
        elif token == "(":
            result = expression()
            take()
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def conjunction():
        result = primary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            result = f"({result} & {primary()})"
        return result

    def expression():
        result = conjunction()
        while peek() in ("|", "+", "^"):
            operator = "|" if take() in ("|", "+") else "^"
            result = f"({result} {operator} {conjunction()})"
        return result

    code = expression()
    if position != len(tokens):
        raise ValueError(f"function not parsed: {text}")
    return eval(f"lambda v: {code}", {"MASK": MASK})


# LEF PIN DIRECTIONS OF MACROS
def read_lef_pins(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = macros.setdefault(words[1], {})
            elif macro is not None and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro is not None and pin and len(words) >= 2 and words[0] == "DIRECTION":
                macro[pin] = words[1].lower()
            elif macro is not None and pin and len(words) >= 2 and words[0] == "USE" and words[1] == "CLOCK;":
                macro[pin] = "clock"
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return macros


# VERILOG NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhdBHD][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{}:;,.=#])")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = []
        for match in TOKEN.finditer(text):
            escaped, name, based, number, symbol = match.groups()
            if escaped is not None:
                self.tokens.append(("escaped", escaped))
            elif name is not None:
                self.tokens.append(("name", name))
            elif based is not None:
                self.tokens.append(("based", based))
            elif number is not None:
                self.tokens.append(("number", number))
            else:
                self.tokens.append(("symbol", symbol))
        self.position = 0
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}    # name: (cell, {pin: [bit nets]}), instance names in Verilog form
        self.escaped = set()   # instance names that were escaped identifiers
        self.assigns = []      # (target bit, source bit)
        self.parse()

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        return self.tokens[self.position][1]

    def expect(self, symbol):
        kind, value = self.take()
        if value != symbol:
            raise ValueError(f"expected {symbol}, found {value}")

    def bits(self):
        kind, value = self.take()
        if value == "{":
            result = self.bits()
            while self.peek() == ",":
                self.take()
                result += self.bits()
            self.expect("}")
            return result
        if kind == "based":
            width, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
            number = int(digits[1:].replace("_", ""), base)
            return ["CONST1" if number >> bit & 1 else "CONST0" for bit in reversed(range(int(width)))]
        if self.peek() == "[":
            self.take()
            high = int(self.take()[1])
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take()[1])
            self.expect("]")
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        if value in self.ranges:
            high, low = self.ranges[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        return [value]

    def declaration(self, kind):
        span = None
        if self.peek() == "[":
            self.take()
            high = int(self.take()[1])
            self.expect(":")
            low = int(self.take()[1])
            self.expect("]")
            span = (high, low)
        while True:
            name = self.take()[1]
            if span:
                self.ranges[name] = span
            if kind in ("input", "output"):
                getattr(self, kind + "s").append(name)
            if self.peek() != ",":
                break
            self.take()
        self.expect(";")

    def parse(self):
        while self.take()[1] != "module":
            pass
        self.take()
        while self.take()[1] != ";":
            pass
        while True:
            kind, word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                target = self.bits()
                self.expect("=")
                source = self.bits()
                self.expect(";")
                self.assigns += list(zip(target, source))
            else:
                cell = word
                kind, name = self.take()
                if kind == "escaped":
                    self.escaped.add(name)
                self.expect("(")
                pins = {}
                while self.peek() != ")":
                    self.expect(".")
                    pin = self.take()[1]
                    self.expect("(")
                    pins[pin] = self.bits() if self.peek() != ")" else []
                    self.expect(")")
                    if self.peek() == ",":
                        self.take()
                self.expect(")")
                self.expect(";")
                self.instances[name] = (cell, pins)
        self.inputs = [bit for name in self.inputs for bit in self.expand(name)]
        self.outputs = [bit for name in self.outputs for bit in self.expand(name)]

    def expand(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


# PIN CONNECTIONS AND SIMULATION
def random_word(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WIDTH)


class Design:
    def __init__(self, netlist, cells, macros, held):
        self.netlist = netlist
        self.cells = cells
        self.macros = macros
        self.held = held
        self.driver = {}   # bit net: (instance, pin) or ("PORT", name)
        self.sinks = {}    # bit net: [(instance, pin)]
        self.pin_net = {}  # (instance, pin): bit net
        self.value = {}
        for port in netlist.inputs:
            self.driver[port] = ("PORT", port)
        for name, (cell, pins) in netlist.instances.items():
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    bit_pin = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    self.pin_net[(name, bit_pin)] = net
                    if self.is_output(cell, bit_pin):
                        self.driver[net] = (name, bit_pin)
                    else:
                        self.sinks.setdefault(net, []).append((name, bit_pin))
        for target, source in netlist.assigns:
            self.driver[target] = ("ASSIGN", source)
            self.sinks.setdefault(source, []).append(("ASSIGN", target))
        self.functions = {}

    def is_output(self, cell, pin):
        if cell in self.cells:
            return pin in self.cells[cell]["outputs"]
        base = pin.split("[")[0]
        directions = self.macros.get(cell)
        if directions is None:
            raise KeyError(f"no view of cell {cell}")
        direction = directions.get(pin, directions.get(base))
        if direction is None:
            raise KeyError(f"no pin {pin} on {cell}")
        return direction == "output"

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.cells[cell]["outputs"][pin])
        return self.functions[key]

    def evaluate(self, net):
        stack = [net]
        while stack:
            net = stack[-1]
            if net in self.value:
                stack.pop()
                continue
            source = self.driver.get(net)
            if net == "CONST0" or source is None:
                self.value[net] = 0
            elif net == "CONST1":
                self.value[net] = MASK
            elif source[0] == "PORT":
                self.value[net] = 0 if net in self.held else random_word("port " + net)
            elif source[0] == "ASSIGN":
                if source[1] in self.value:
                    self.value[net] = self.value[source[1]]
                else:
                    stack.append(source[1])
                    continue
            else:
                instance, pin = source
                cell = self.netlist.instances[instance][0]
                library = self.cells.get(cell)
                function = library["outputs"].get(pin) if library else None
                if library is None or library["sequential"] or function is None:
                    if function in ("IQ", "IQN"):
                        state = random_word("state " + instance)
                        self.value[net] = state if function == "IQ" else MASK ^ state
                    else:
                        self.value[net] = random_word(f"pin {instance}/{pin}")
                else:
                    inputs = {}
                    missing = []
                    for input_pin in library["inputs"]:
                        input_net = self.pin_net.get((instance, input_pin), "CONST0")
                        if input_net in self.value:
                            inputs[input_pin] = self.value[input_net]
                        else:
                            missing.append(input_net)
                    if missing:
                        stack.extend(missing)
                        continue
                    self.value[net] = self.function(cell, pin)(inputs)
            stack.pop()
        return self.value[net]

    def points(self):
        """Sinks whose function a change may alter: register data, macro inputs, outputs."""
        result = {}
        for name, (cell, pins) in self.netlist.instances.items():
            library = self.cells.get(cell)
            for pin in pins:
                nets = pins[pin]
                for index, net in enumerate(nets):
                    bit_pin = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    if self.is_output(cell, bit_pin):
                        continue
                    if library is not None:
                        if not library["sequential"] or pin in library["clocks"]:
                            continue
                    elif self.macros[cell].get(bit_pin, self.macros[cell].get(pin)) == "clock":
                        continue
                    result[(name, bit_pin)] = net
        for port in self.netlist.outputs:
            result[("PORT", port)] = port
        return result


def is_buffer(design, net):
    source = design.driver.get(net)
    if source is None or source[0] in ("PORT", "ASSIGN"):
        return source is not None and source[0] == "ASSIGN"
    cell = design.netlist.instances[source[0]][0]
    return re.match(r"(BUF|HB)", cell) is not None


def odb_name(netlist, name):
    if name in netlist.escaped:
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True, help="netlist written from the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesised from the new RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--hold", nargs="*", default=[], help="input ports held at 0")
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that layout rewired, not compared")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--invert", help="inverter cell for nets whose complement the database has")
    parser.add_argument("--tcl")
    parser.add_argument("--points", help="changed register and macro pins, one a line")
    parser.add_argument("--report")
    parser.add_argument("--check", action="store_true", help="only compare; fail on any changed point")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    macros = read_lef_pins(arguments.lef)
    database = Design(Netlist(arguments.database), cells, macros, set(arguments.hold))
    new = Design(Netlist(arguments.new), cells, macros, set(arguments.hold))

    # CHANGED POINTS
    database_points = database.points()
    new_points = new.points()
    changed = []
    for point, net in sorted(new_points.items()):
        if point[0] == "PORT" and any(fnmatch.fnmatchcase(point[1], pattern) for pattern in arguments.inserted):
            continue
        if point not in database_points:
            if point[0] in new.netlist.instances and point[0] not in database.netlist.instances:
                sys.exit(f"eco: register or macro {point[0]} is new; adding registers is not supported")
            continue
        if new.evaluate(net) != database.evaluate(database_points[point]):
            changed.append(point)
    missing = [name for name in database.netlist.instances
               if name in {p[0] for p in database_points} and name not in new.netlist.instances
               and (cells.get(database.netlist.instances[name][0]) or {}).get("sequential", True)]
    if arguments.check:
        for point in changed:
            print(f"eco-check: differs at {point[0]}/{point[1]}")
        print(f"eco-check: {len(new_points)} points compared, {len(changed)} differ")
        print("eco-check: FAIL" if changed else "eco-check: PASS")
        sys.exit(1 if changed else 0)
    if not changed:
        sys.exit("eco: no changed point; nothing to patch")

    # DATABASE NETS BY FUNCTION
    by_value = {}
    for net in list(database.driver):
        value = database.evaluate(net)
        ones = bin(value).count("1")
        if min(ones, WIDTH - ones) < MIN_ONES:
            continue
        by_value.setdefault(value, []).append(net)

    def pick(nets):
        return sorted(nets, key=lambda net: (is_buffer(database, net), len(database.sinks.get(net, [])), net))[0]

    # CONE COPY
    realized = {}
    created = {}
    added = []
    nets_made = []
    lines = []

    def database_reference(net):
        database.sinks.setdefault(net, []).append(("ECO", None))
        source = database.driver[net]
        if source[0] == "PORT":
            return f"port {{{source[1]}}}"
        if source[0] == "ASSIGN":
            return database_reference(source[1])
        return f"pin {{{odb_name(database.netlist, source[0])}}} {source[1]}"

    def realize(net):
        if net in realized:
            return realized[net]
        value = new.evaluate(net)
        if value in by_value:
            realized[net] = ("database", pick(by_value[value]))
            return realized[net]
        source = new.driver.get(net)
        if source is None or source[0] in ("PORT", "ASSIGN"):
            if source and source[0] == "ASSIGN":
                realized[net] = realize(source[1])
                return realized[net]
            sys.exit(f"eco: net {net} of the new netlist has no counterpart in the database")
        instance, pin = source
        cell = new.netlist.instances[instance][0]
        library = cells.get(cell)
        if library is None or library["sequential"]:
            sys.exit(f"eco: {instance} ({cell}) of the new netlist has no counterpart in the database")
        if arguments.invert and (MASK ^ value) in by_value:
            name = f"{arguments.prefix}_{len(added)}"
            added.append((name, arguments.invert, f"inverter of database net {pick(by_value[MASK ^ value])}"))
            output = f"{arguments.prefix}_net_{len(nets_made)}"
            nets_made.append(output)
            realized[net] = ("new", output)
            lines.append(f"eco_cell {name} {arguments.invert}")
            lines.append(f"eco_net {output}")
            lines.append(f"eco_connect {name} Y {output}")
            lines.append(f"eco_connect_to {name} A {database_reference(pick(by_value[MASK ^ value]))}")
            return realized[net]
        output = f"{arguments.prefix}_net_{len(nets_made)}"
        nets_made.append(output)
        realized[net] = ("new", output)
        if instance in created:
            name = created[instance]
            lines.append(f"eco_net {output}")
            lines.append(f"eco_connect {name} {pin} {output}")
            return realized[net]
        name = f"{arguments.prefix}_{len(added)}"
        created[instance] = name
        added.append((name, cell, instance))
        lines.append(f"eco_cell {name} {cell}")
        lines.append(f"eco_net {output}")
        lines.append(f"eco_connect {name} {pin} {output}")
        for input_pin in sorted(library["inputs"]):
            input_net = new.pin_net.get((instance, input_pin))
            if input_net is None:
                continue
            kind, target = realize(input_net)
            if kind == "database":
                lines.append(f"eco_connect_to {name} {input_pin} {database_reference(target)}")
            else:
                lines.append(f"eco_connect {name} {input_pin} {target}")
        return realized[net]

    # REWIRING AND SWEEP
    released = []
    for point in changed:
        net = new_points[point]
        kind, target = realize(net)
        if point[0] == "PORT":
            sys.exit(f"eco: output port {point[1]} changed; not supported")
        instance, pin = point
        old_net = database_points[point]
        lines.append(f"eco_disconnect {{{odb_name(database.netlist, instance)}}} {pin}")
        if kind == "database":
            lines.append(f"eco_connect_to {{{odb_name(database.netlist, instance)}}} {pin} {database_reference(target)}")
        else:
            lines.append(f"eco_connect {{{odb_name(database.netlist, instance)}}} {pin} {target}")
        database.sinks[old_net] = [sink for sink in database.sinks.get(old_net, []) if sink != point]
        released.append(old_net)

    removed = []
    while released:
        net = released.pop()
        if database.sinks.get(net) or net in database.netlist.outputs:
            continue
        source = database.driver.get(net)
        if source is None or source[0] in ("PORT", "ASSIGN"):
            continue
        instance = source[0]
        cell = database.netlist.instances[instance][0]
        library = cells.get(cell)
        if library is None or library["sequential"] or instance in removed:
            continue
        outputs = [database.pin_net.get((instance, pin)) for pin in library["outputs"]]
        if any(database.sinks.get(output) for output in outputs if output):
            continue
        removed.append(instance)
        for input_pin in library["inputs"]:
            input_net = database.pin_net.get((instance, input_pin))
            if input_net is None:
                continue
            database.sinks[input_net] = [sink for sink in database.sinks.get(input_net, []) if sink[0] != instance]
            released.append(input_net)
    for instance in removed:
        lines.append(f"eco_remove {{{odb_name(database.netlist, instance)}}}")

    with open(arguments.tcl, "w") as output:
        output.write(f"# Generated by scripts/eco_patch.py from {arguments.new} and {arguments.database}.\n")
        output.write("\n".join(lines) + "\n")

    if not arguments.tcl or not arguments.points or not arguments.report:
        sys.exit("eco: --tcl, --points and --report are needed for a patch")
    with open(arguments.points, "w") as output:
        for instance, pin in changed:
            output.write(f"{odb_name(database.netlist, instance)}/{pin}\n")

    with open(arguments.report, "w") as output:
        output.write(f"eco: changed points {len(changed)}\n")
        for point in changed:
            output.write(f"eco: changed {point[0]}/{point[1]}\n")
        output.write(f"eco: cone gates copied {len(added)}\n")
        for name, cell, instance in added:
            output.write(f"eco: added {name} {cell} ({instance if instance.startswith('inverter') else 'new netlist ' + instance})\n")
        output.write(f"eco: gates swept {len(removed)}\n")
        for instance in removed:
            output.write(f"eco: removed {instance} {database.netlist.instances[instance][0]}\n")
        if missing:
            output.write(f"eco: database registers without a counterpart {len(missing)}\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
