import re

# CELL KINDS
# The same rules as cell_kinds.tcl: the first pattern that matches the master or
# the instance name names the kind.
KINDS = [
    ("fill", "master", r"^(FILLER|DECAP)"),
    ("tap", "master", r"^TAPCELL"),
    ("partition", "master", r"^mpa_ink$"),
    ("macro", "master", r"^fake"),
    ("port", "name", r"^port_buffer_"),
    ("egress", "name", r"^egress_buffer"),
    ("clock", "name", r"^(clkbuf|clkload|clknet|cts)"),
    ("hold", "name", r"^hold"),
    ("repeater", "name", r"^(rebuffer|load_slew|max_length|split|wire|buffer|input|output)[0-9]*"),
    ("scan", "name", r"^scan"),
    ("logic", "name", r"."),
]


def cell_kind(name, master):
    for kind, field, pattern in KINDS:
        if re.search(pattern, master if field == "master" else name):
            return kind
    return "logic"


def unescape(name):
    return name.replace("\\", "")


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


class Layout:
    """Components, ports and routed nets of a DEF, with each net's driver and loads."""

    def __init__(self, def_path, lef_paths):
        self.directions = read_lef_directions(lef_paths)
        self.masters = {}
        self.places = {}
        self.ports = {}
        self.nets = {}
        self.wires = {}
        self.inst_nets = {}
        self._read(def_path)

    def _read(self, path):
        section = None
        statement = []
        with open(path) as text:
            for line in text:
                if section is None:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        self.units = float(line.split()[3])
                    for name in ("COMPONENTS", "PINS", "NETS"):
                        if line.startswith(name + " "):
                            section = name
                    continue
                if line.startswith("END "):
                    section = None
                    continue
                statement.append(line)
                if line.rstrip().endswith(";"):
                    self._statement(section, " ".join(statement))
                    statement = []

    def _statement(self, section, text):
        words = text.split()
        if section == "COMPONENTS":
            name = unescape(words[1])
            self.masters[name] = words[2]
            if "(" in words:
                at = words.index("(")
                self.places[name] = (int(words[at + 1]), int(words[at + 2]))
        elif section == "PINS":
            self.ports[unescape(words[1])] = words[words.index("DIRECTION") + 1]
        else:
            self._net(words)

    def _net(self, words):
        name = unescape(words[1])
        pins = []
        lengths = {}
        at = 2
        while at < len(words) and words[at] == "(":
            pins.append((unescape(words[at + 1]), words[at + 2]))
            at += 4
        layer = None
        point = None
        while at < len(words):
            word = words[at]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[at + 1]
                point = None
                at += 2
            elif word == "RECT":
                at += 6
            elif word == "(" and layer:
                x = point[0] if point and words[at + 1] == "*" else words[at + 1]
                y = point[1] if point and words[at + 2] == "*" else words[at + 2]
                x, y = int(x), int(y)
                if point:
                    length = abs(x - point[0]) + abs(y - point[1])
                    lengths[layer] = lengths.get(layer, 0.0) + length / self.units
                point = (x, y)
                at += 4 if words[at + 3] == ")" else 5
            else:
                at += 1
        self.nets[name] = pins
        self.wires[name] = lengths
        for inst, pin in pins:
            self.inst_nets.setdefault(inst, {})[pin] = name

    def direction(self, inst, pin):
        if inst == "PIN":
            return "OUTPUT" if self.ports.get(pin) == "INPUT" else "INPUT"
        return self.directions.get(self.masters.get(inst), {}).get(pin, "INPUT")

    def kind(self, inst):
        return cell_kind(inst, self.masters[inst])

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, []) if self.direction(inst, pin) != "OUTPUT"]

    def input_net(self, inst):
        for pin, net in self.inst_nets.get(inst, {}).items():
            if self.direction(inst, pin) == "INPUT":
                return net
        return None

    def output_net(self, inst):
        for pin, net in self.inst_nets.get(inst, {}).items():
            if self.direction(inst, pin) == "OUTPUT":
                return net
        return None

    def wire_length(self, net):
        return sum(self.wires.get(net, {}).values())
