#!/usr/bin/env python3
import os
import re
import subprocess
import sys

import klayout.db as db

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LAYER_MAP = os.path.join(PLATFORM, "KLayout", "asap7.lyt")
LAYER_NAMES = os.path.join(PLATFORM, "KLayout", "asap7.lyp")
SUPPLY = {"VDD", "VSS"}


class Fault(Exception):
    pass


def present(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Fault(f"{path} is missing or empty")
    return path


def read(path):
    with open(present(path)) as handle:
        return handle.read()


def bits(name, width):
    """The bit names of a port or bus, from a Verilog range such as [255:0]."""
    if not width:
        return [name]
    high, low = (int(value) for value in re.findall(r"\d+", width))
    return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]


# VIEW PARSERS
# Each gives the signal ports as {name: direction}, with input, output or inout.
def lef_view(path, level):
    text = read(path)
    macro = re.search(rf"^MACRO\s+{re.escape(level)}\s*$(.*?)^END\s+{re.escape(level)}\s*$", text, re.M | re.S)
    if not macro:
        raise Fault(f"{path} has no macro {level}")
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise Fault(f"{path} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
    foreign = re.search(r"^\s*FOREIGN\s+\S+(?:\s+(-?[\d.]+)\s+(-?[\d.]+)(?:\s+(\w+))?)?\s*;", body, re.M)
    if foreign and foreign.group(3) not in (None, "N"):
        raise Fault(f"{path}: FOREIGN with orientation {foreign.group(3)} cannot be checked")
    ports, supplies, shapes, obstructions = {}, set(), {}, {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, content = pin.group(1), pin.group(2)
        use = re.search(r"USE\s+(\w+)", content)
        direction = re.search(r"DIRECTION\s+(\w+)", content)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(name)
        else:
            ports[name] = direction.group(1).lower() if direction else ""
        layer = None
        for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.\s]+);", content):
            if token.group(1):
                layer = token.group(1)
            else:
                shapes.setdefault(layer, []).append([float(value) for value in token.group(2).split()])
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    layer = None
    for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.\s]+);", obs.group(1) if obs else ""):
        if token.group(1):
            layer = token.group(1)
        else:
            obstructions.setdefault(layer, []).append([float(value) for value in token.group(2).split()])
    return {
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "foreign": (float(foreign.group(1)), float(foreign.group(2))) if foreign and foreign.group(1) else (0.0, 0.0),
        "ports": ports,
        "supplies": supplies,
        "shapes": shapes,
        "obstructions": obstructions,
    }


def liberty_view(path, level):
    text = read(path)
    cell = re.search(rf'cell\s*\(\s*"?{re.escape(level)}"?\s*\)\s*{{', text)
    if not cell:
        raise Fault(f"{path} has no cell {level}")
    ports = {}
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*{\s*direction\s*:\s*(\w+)', text[cell.end():]):
        ports[pin.group(1)] = pin.group(2)
    supplies = set(re.findall(r'pg_pin\s*\(\s*"?([^")]+)"?\s*\)', text[cell.end():]))
    return {"ports": ports, "supplies": supplies}


def netlist_view(path, level):
    text = read(path)
    module = re.search(rf"^module\s+{re.escape(level)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise Fault(f"{path} has no module {level}")
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", module.group(2), re.M):
        for name in declaration.group(3).split(","):
            for bit in bits(name.strip().lstrip("\\"), declaration.group(2)):
                ports[bit] = declaration.group(1)
    listed = {name.strip().lstrip("\\") for name in module.group(1).split(",")}
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    if listed != declared:
        raise Fault(f"{path}: the port list and the declarations differ in {sorted(listed ^ declared)[:5]}")
    return {"ports": ports}


def spef_view(path):
    design, names, ports = None, {}, {}
    directions = {"I": "input", "O": "output", "B": "inout"}
    section = None
    with open(present(path)) as lines:
        for line in lines:
            line = line.strip()
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip('"')
            elif line in ("*NAME_MAP", "*PORTS"):
                section = line
            elif line.startswith("*D_NET") or line.startswith("*POWER_NETS") or line.startswith("*GROUND_NETS"):
                break
            elif line.startswith("*") and section == "*NAME_MAP" and " " in line:
                key, name = line.split(None, 1)
                names[key] = name
            elif line and section == "*PORTS":
                name, direction = line.split()[:2]
                name = names.get(name, name).replace("\\", "")
                ports[name] = directions.get(direction, direction)
    if design is None:
        raise Fault(f"{path} has no *DESIGN")
    return {"design": design, "ports": ports}


# COMPARISONS
def compare(level, what, reference, other):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(name for name in set(reference) & set(other) if reference[name] != other[name])
    if missing or extra or turned:
        raise Fault(f"{what}: {len(missing)} ports missing {missing[:4]}, {len(extra)} extra {extra[:4]}, "
                    f"{len(turned)} of another direction {turned[:4]}")
    print(f"handoff: ok {level} {what}, {len(reference)} ports")


def gds_layers():
    text = read(LAYER_MAP)
    return {name: tuple(int(value) for value in number.split("/"))
            for name, number in re.findall(r"'(M\d+)\s*:\s*(\d+/\d+)'", text)}


def layer_names():
    """Names of the kit's GDS layers, such as "M1 drawing", by layer and datatype."""
    text = read(LAYER_NAMES)
    names = {}
    for name, number, datatype in re.findall(
            r"<name>\s*\d+\s*/\s*\d+\s+([^<]*?)\s*</name>\s*<source>(\d+)/(\d+)@", text):
        names[(int(number), int(datatype))] = name
    return names


def check_gds(path, level, lef):
    layout = db.Layout()
    layout.read(present(path))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != level:
        raise Fault(f"{path} has top cells {[cell.name for cell in tops]}, not {level} alone")
    top = tops[0]
    print(f"handoff: ok {level} GDS top cell {level}")

    # OUTLINE
    # The SIZE box starts at -ORIGIN in the LEF's coordinates, and the GDS origin lies at
    # the FOREIGN point in them. Every layer must stay inside the box, to the database unit.
    dbu = layout.dbu
    width, height = lef["size"]
    shift_x = -lef["origin"][0] - lef["foreign"][0]
    shift_y = -lef["origin"][1] - lef["foreign"][1]
    to_box = lambda rect: db.Box(*(int(round((value - lef["foreign"][index % 2]) / dbu))
                                   for index, value in enumerate(rect)))
    corners = (shift_x, shift_y, shift_x + width, shift_y + height)
    outline_box = db.Box(*(int(round(value / dbu)) for value in corners))
    names = layer_names()
    past = []
    layers = sorted((layout.get_info(index).layer, layout.get_info(index).datatype, index)
                    for index in layout.layer_indexes())
    for number, datatype, index in layers:
        box = top.bbox(index)
        if box.empty() or outline_box.contains(box.p1) and outline_box.contains(box.p2):
            continue
        sides = [(outline_box.bottom - box.bottom, "south"), (box.top - outline_box.top, "north"),
                 (outline_box.left - box.left, "west"), (box.right - outline_box.right, "east")]
        sides = [(amount * dbu * 1000, side) for amount, side in sides if amount > 0]
        name = names.get((number, datatype), "unnamed")
        where = ", ".join(f"{amount:g} nm {side}" for amount, side in sides)
        print(f"handoff: {level} GDS {name} {number}/{datatype} {box.to_dtype(dbu)}: {where} of the outline")
        past.append((max(amount for amount, _ in sides), name))
    if past:
        worst, name = max(past)
        raise Fault(f"GDS extent {top.dbbox()} past the LEF outline {outline_box.to_dtype(dbu)} "
                    f"on {len(past)} layers, by up to {worst:g} nm ({name})")
    print(f"handoff: ok {level} GDS extent {top.dbbox()} within the LEF outline {outline_box.to_dtype(dbu)}")

    # Metal that the abstract leaves free must hold no shape of the layout.
    outline = db.Region(outline_box)
    for name, (number, datatype) in sorted(gds_layers().items()):
        free = outline - db.Region([to_box(rect) for rect in lef["obstructions"].get(name, [])]) \
            - db.Region([to_box(rect) for rect in lef["shapes"].get(name, [])])
        if free.is_empty():
            continue
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = db.Region(db.RecursiveShapeIterator(layout, top, index, free.bbox(), True)) & free
        if not shapes.is_empty():
            found = shapes.bbox().to_dtype(dbu)
            raise Fault(f"GDS has {name} shapes where the LEF leaves {name} free, within {found}")
    print(f"handoff: ok {level} GDS has no metal where the LEF leaves it free")


def openroad(level, folder, step, below, view):
    environment = dict(os.environ, LEVEL=level, VIEW=view, VIEWS=folder, STEP=step, BELOW=" ".join(below),
                       QT_QPA_PLATFORM="offscreen")
    try:
        run = subprocess.run(["openroad", "-exit", "-no_splash", "-no_init", "checks/handoff.tcl"],
                             env=environment, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Fault(f"OpenROAD did not run for {step}: {error}")
    lines = [line for line in run.stdout.splitlines() if line.startswith("handoff:")]
    print("\n".join(lines))
    if run.returncode != 0 or not lines or any("FAIL" in line for line in lines):
        tail = " ".join((run.stdout + run.stderr).strip().splitlines()[-3:])
        raise Fault(f"OpenROAD read of {step} failed (exit {run.returncode}): {tail}")


# Each part of a level is checked on its own, so that one fault does not hide the others.
# A view set may carry another level's cell, named as VIEW=CELL (mpa_wide=mpa_top): its
# files are named after the view and hold the cell.
def check_level(folder, level, below, view):
    lef = lef_view(os.path.join(folder, f"{view}.lef"), level)
    faults = []

    # PORTS
    try:
        netlist = netlist_view(os.path.join(folder, f"{view}.v"), level)
        compare(level, "LEF pins against the netlist", netlist["ports"], lef["ports"])
        if lef["supplies"] != SUPPLY:
            raise Fault(f"LEF supply pins {sorted(lef['supplies'])}, not {sorted(SUPPLY)}")
        for corner in CORNERS:
            liberty = liberty_view(os.path.join(folder, f"{view}_{corner}.lib"), level)
            compare(level, f"Liberty {corner} pins against the netlist", netlist["ports"], liberty["ports"])
            if liberty["supplies"] != SUPPLY:
                raise Fault(f"Liberty {corner} supply pins {sorted(liberty['supplies'])}, not {sorted(SUPPLY)}")
        for corner in CORNERS:
            path = os.path.join(folder, f"{view}_{corner}.spef")
            spef = spef_view(path)
            if spef["design"] != level:
                raise Fault(f"{path} is of design {spef['design']}")
            compare(level, f"SPEF {corner} ports against the netlist", netlist["ports"], spef["ports"])
    except Fault as fault:
        faults.append(fault)

    # LAYOUT
    try:
        check_gds(os.path.join(folder, f"{view}.gds"), level, lef)
    except Fault as fault:
        faults.append(fault)

    # CONSTRAINTS AND READS
    try:
        for mode in MODES:
            text = read(os.path.join(folder, f"{view}_{mode}.sdc"))
            if re.search(r"^\s*source\b", text, re.M):
                raise Fault(f"SDC {mode} sources another file")
        for step in ["views"] + MODES:
            openroad(level, folder, step, below, view)
    except Fault as fault:
        faults.append(fault)
    return faults


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: handoff.py FOLDER LEVEL|VIEW=CELL... (lowest level first)")
    root, levels = sys.argv[1], sys.argv[2:]
    failures = []
    below = []
    for argument in levels:
        view, _, level = argument.partition("=")
        level = level or view
        # Views of another top with the same cell are not among the levels below.
        lower = [path for path, cell in below if cell != level]
        try:
            faults = [f"{fault}" for fault in check_level(os.path.join(root, view), level, lower, view)]
        except Fault as fault:
            faults = [f"{fault}"]
        except (OSError, ValueError, AttributeError) as error:
            faults = [f"cannot be checked: {error}"]
        for fault in faults:
            print(f"handoff: FAIL {view} {fault}")
        if faults:
            failures.append(view)
        below.append((os.path.join(root, view, view), level))
    if failures:
        print(f"handoff: FAIL {', '.join(failures)}")
        sys.exit(1)
    print(f"handoff: PASS {', '.join(levels)}")


if __name__ == "__main__":
    main()
