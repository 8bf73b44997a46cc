#!/usr/bin/env python3
import argparse
import copy
import json
import math
import os
import sys
import tomllib
from collections import defaultdict

# One thread, to keep within the machine's share for analyses.
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np

# Ohms a square on each metal, and ohms a cut on the via above it (keyed by its bottom
# layer), as the sign-off's IR check sets them for ASAP7. On M6 and M7 they are the
# platform's resistance per micron at the 32 nm minimum width. M8 and M9, which the
# platform leaves out, carry M7's value there.
SHEET_OHMS = {"M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT_OHMS = {"M6": 8.2, "M7": 8.2, "M8": 6.3}
LAYERS = ("M6", "M7", "M8", "M9")
VIA_NAMES = {"M6": "V6", "M7": "V7", "M8": "V8"}
PARTS = ("M9", "V8", "M8", "V7", "M7", "V6", "M6 pins", "M6")

# The sign-off's source box around each feed point, the bump pad of the what-ifs, and the
# spacing of the pad's feed points along each strap under it.
FEED_SIZE = 1.6
PAD_SIZE = 16.0
PAD_STEP = 2.0

EPS = 1e-4


def fail(text):
    print(f"ir-path: FAIL {text}")
    sys.exit(1)


# NETWORK FILE
class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.nets = {}
        self.wires = []
        self.vias = []
        self.blocks = {}
        self.pins = []
        self.cells = {}


def read_layout(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    layout = Layout()
    ended = False
    raw = defaultdict(list)
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            kind = fields[0]
            if kind == "units":
                layout.units = float(fields[1])
            elif kind == "die":
                raw["die"] = [int(value) for value in fields[1:5]]
            elif kind == "net":
                layout.nets[fields[1]] = fields[2]
            elif kind == "wire":
                raw["wire"].append((fields[1], fields[2], *map(int, fields[3:7])))
            elif kind == "via":
                raw["via"].append((fields[1], fields[2], fields[3], *map(int, fields[4:8]), int(fields[8])))
            elif kind == "block":
                raw["block"].append((fields[1], fields[2], *map(int, fields[3:7])))
            elif kind == "pin":
                raw["pin"].append((fields[1], fields[2], fields[3], *map(int, fields[4:8])))
            elif kind == "cell":
                # The database escapes brackets and dollars, the power report does not.
                layout.cells[fields[1].replace("\\", "")] = (int(fields[2]), int(fields[3]))
            elif kind == "end":
                ended = True
            else:
                raise ValueError(kind)
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot parse '{line}'")
    if not ended:
        fail(f"{path} is cut short (no end line)")
    if not layout.units or len(raw["die"]) != 4:
        fail(f"{path} has no units or die line")
    scale = 1.0 / layout.units
    layout.die = [value * scale for value in raw["die"]]
    layout.wires = [(net, layer, *(value * scale for value in box)) for net, layer, *box in raw["wire"]]
    layout.vias = [(net, bottom, top, *(value * scale for value in box[:4]), box[4]) for net, bottom, top, *box in raw["via"]]
    layout.blocks = {name: (master, *(value * scale for value in box)) for name, master, *box in raw["block"]}
    layout.pins = [(net, inst, layer, *(value * scale for value in box)) for net, inst, layer, *box in raw["pin"]]
    layout.cells = {name: (x * scale, y * scale) for name, (x, y) in layout.cells.items()}
    return layout


# STRAPS
class Strap:
    def __init__(self, layer, owner, vertical, center, width, low, high):
        self.layer = layer
        self.owner = owner
        self.vertical = vertical
        self.center = center
        self.width = width
        self.low = low
        self.high = high

    def box(self):
        half = self.width / 2
        if self.vertical:
            return (self.center - half, self.low, self.center + half, self.high)
        return (self.low, self.center - half, self.high, self.center + half)

    def point(self, position):
        return (self.center, position) if self.vertical else (position, self.center)

    def along(self, x, y):
        return y if self.vertical else x


def shape_axis(x0, y0, x1, y1):
    vertical = (y1 - y0) > (x1 - x0)
    if vertical:
        return vertical, (x0 + x1) / 2, x1 - x0, y0, y1
    return vertical, (y0 + y1) / 2, y1 - y0, x0, x1


def merge_straps(shapes):
    groups = defaultdict(list)
    for layer, owner, x0, y0, x1, y1 in shapes:
        vertical, center, width, low, high = shape_axis(x0, y0, x1, y1)
        groups[(layer, owner, vertical, round(center, 4), round(width, 4))].append((low, high))
    straps = []
    for (layer, owner, vertical, center, width), spans in sorted(groups.items(), key=lambda item: str(item[0])):
        spans.sort()
        low, high = spans[0]
        for next_low, next_high in spans[1:]:
            if next_low <= high + EPS:
                high = max(high, next_high)
                continue
            straps.append(Strap(layer, owner, vertical, center, width, low, high))
            low, high = next_low, next_high
        straps.append(Strap(layer, owner, vertical, center, width, low, high))
    return straps


def contains(outer, inner):
    return (outer[0] <= inner[0] + EPS and outer[1] <= inner[1] + EPS
            and outer[2] >= inner[2] - EPS and outer[3] >= inner[3] - EPS)


class Grid:
    """One net's straps, the vias between them, its sinks and its feed boxes."""

    def __init__(self, net, ground):
        self.net = net
        self.ground = ground
        self.straps = []
        self.links = []      # bottom strap, top strap, x, y, cuts
        self.sinks = []      # block, strap, x, y
        self.stacks = []     # strap, x, y: the top's own cells hang here
        self.feeds = []      # layer, x, y
        self.density = {}    # cuts per um2 of strap overlap, by via level
        self.unplaced = 0


class StrapIndex:
    def __init__(self, straps, layer, owners=None):
        self.items = [index for index, strap in enumerate(straps)
                      if strap.layer == layer and (owners is None or strap.owner in owners)]
        picked = [straps[index] for index in self.items]
        self.vertical = np.array([strap.vertical for strap in picked], dtype=bool)
        self.center = np.array([strap.center for strap in picked])
        self.half = np.array([strap.width / 2 for strap in picked])
        self.low = np.array([strap.low for strap in picked])
        self.high = np.array([strap.high for strap in picked])

    def find(self, x, y):
        if not self.items:
            return None
        across = np.where(self.vertical, x, y)
        along = np.where(self.vertical, y, x)
        hit = ((np.abs(across - self.center) <= self.half + EPS)
               & (along >= self.low - EPS) & (along <= self.high + EPS))
        found = np.flatnonzero(hit)
        if not len(found):
            return None
        # The widest strap wins where a stub lies on a strap.
        return self.items[found[np.argmax(self.half[found])]]


def overlap(first, second):
    x0 = max(first[0], second[0])
    y0 = max(first[1], second[1])
    x1 = min(first[2], second[2])
    y1 = min(first[3], second[3])
    if x1 < x0 - EPS or y1 < y0 - EPS:
        return None
    return (x0, y0, x1, y1)


def build_grid(layout, net, sources):
    ground = layout.nets.get(net) == "GROUND"
    if net not in layout.nets:
        fail(f"no net {net} in the network file")
    grid = Grid(net, ground)
    if not layout.blocks:
        fail("the network file holds no hardened block")

    # Partition pins: a pin shape inside a larger one of its block is a stub, which only
    # marks a sink point.
    shapes = [(layer, None, x0, y0, x1, y1) for name, layer, x0, y0, x1, y1 in layout.wires if name == net]
    pin_boxes = defaultdict(list)
    for name, inst, layer, x0, y0, x1, y1 in layout.pins:
        if name == net and layer in LAYERS:
            pin_boxes[(inst, layer)].append((x0, y0, x1, y1))
    for (inst, layer), boxes in pin_boxes.items():
        for box in boxes:
            if not any(other != box and contains(other, box) for other in boxes):
                shapes.append((layer, inst, *box))
    grid.straps = merge_straps(shapes)
    if not grid.straps:
        fail(f"{net} has no straps on {', '.join(LAYERS)}")

    # Sinks: the sign-off ties a block's supply pin to every pin shape's centre.
    pin_index = {layer: StrapIndex(grid.straps, layer, owners=set(layout.blocks)) for layer in LAYERS}
    for (inst, layer), boxes in pin_boxes.items():
        for x0, y0, x1, y1 in boxes:
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            strap = pin_index[layer].find(x, y)
            if strap is not None and grid.straps[strap].owner == inst:
                grid.sinks.append((inst, strap, x, y))
    for inst in layout.blocks:
        if not any(sink[0] == inst for sink in grid.sinks):
            fail(f"{inst} has no {net} pin on {', '.join(LAYERS)}")

    # Vias
    index = {layer: StrapIndex(grid.straps, layer) for layer in LAYERS}
    for name, bottom, top, x0, y0, x1, y1, cuts in layout.vias:
        if name != net or top not in index:
            continue
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        lower = index[bottom].find(x, y)
        upper = index[top].find(x, y)
        if upper is None or lower is None:
            grid.unplaced += 1
            continue
        if grid.straps[lower].owner is None and bottom == "M6":
            grid.stacks.append((lower, x, y))
        grid.links.append((lower, upper, x, y, cuts))
    measure_density(grid)

    grid.feeds = [(point[0], float(point[1]), float(point[2])) for point in sources]
    return grid


def measure_density(grid):
    area = defaultdict(float)
    cuts = defaultdict(int)
    for lower, upper, x, y, count in grid.links:
        common = overlap(grid.straps[lower].box(), grid.straps[upper].box())
        if common is None:
            continue
        area[grid.straps[lower].layer] += (common[2] - common[0]) * (common[3] - common[1])
        cuts[grid.straps[lower].layer] += count
    grid.density = {layer: cuts[layer] / area[layer] for layer in area if area[layer] > 0}


# NETWORK
class Network:
    def __init__(self, grid):
        self.grid = grid
        self.keys = {}
        self.points = []
        self.node_strap = []

    def node(self, strap, position):
        key = (strap, int(round(position * 1000)))
        found = self.keys.get(key)
        if found is None:
            found = len(self.points)
            self.keys[key] = found
            self.points.append(self.grid.straps[strap].point(position))
            self.node_strap.append(strap)
        return found


def build_network(grid, block_amps, cell_amps, cells, snap=False):
    straps = grid.straps
    network = Network(grid)
    edges = []       # node, node, conductance, part, strap

    for lower, upper, x, y, cuts in grid.links:
        if cuts <= 0:
            continue
        first = network.node(lower, straps[lower].along(x, y))
        second = network.node(upper, straps[upper].along(x, y))
        edges.append((first, second, cuts / CUT_OHMS[straps[lower].layer], VIA_NAMES[straps[lower].layer], -1))

    sink_nodes = defaultdict(list)
    for inst, strap, x, y in grid.sinks:
        sink_nodes[inst].append(network.node(strap, straps[strap].along(x, y)))

    # The sign-off ties each source box to the one strap node nearest its centre, so a
    # feed is a point here too.
    fed_nodes = []
    moved = 0
    for feed, (layer, given_x, given_y) in enumerate(grid.feeds):
        strap, x, y, distance = snap_feed(straps, layer, given_x, given_y)
        if strap is not None and distance > straps[strap].width / 2 + FEED_SIZE / 2:
            if snap:
                moved += 1
            else:
                strap = None
        if strap is None:
            fail(f"{grid.net} feed point at ({given_x:.2f}, {given_y:.2f}) um lies on no {layer} strap of the net")
        fed_nodes.append((network.node(strap, straps[strap].along(x, y)), feed))
    stack_nodes = [network.node(strap, straps[strap].along(x, y)) for strap, x, y in grid.stacks]

    # Metal between neighbouring nodes of each strap
    by_strap = defaultdict(list)
    for (strap, position), node in network.keys.items():
        by_strap[strap].append((position / 1000.0, node))
    for strap, nodes in by_strap.items():
        nodes.sort()
        sheet = SHEET_OHMS[straps[strap].layer]
        part = straps[strap].layer
        if straps[strap].owner is not None:
            part = "M6 pins" if part == "M6" else part + " pins"
        for (first_at, first), (second_at, second) in zip(nodes, nodes[1:]):
            length = second_at - first_at
            if length <= 0:
                continue
            edges.append((first, second, straps[strap].width / (sheet * length), part, strap))

    count = len(network.points)
    fixed = np.zeros(count, dtype=bool)
    feed_of = np.full(count, -1)
    for node, feed in fed_nodes:
        fixed[node] = True
        feed_of[node] = feed

    # Each block's pin is one node, tied without resistance to its sink points.
    load = np.zeros(count + len(sink_nodes))
    alias = np.arange(len(load))
    block_nodes = {}
    for inst, nodes in sink_nodes.items():
        block_nodes[inst] = np.array([count], dtype=np.int64)
        load[count] += block_amps.get(inst, 0.0)
        network.points.append(None)
        network.node_strap.append(-1)
        for node in nodes:
            alias[node] = count
        count += 1
    fixed = np.concatenate([fixed, np.zeros(count - len(fixed), dtype=bool)])
    feed_of = np.concatenate([feed_of, np.full(count - len(feed_of), -1)])

    raw_first = np.array([edge[0] for edge in edges], dtype=np.int64)
    raw_second = np.array([edge[1] for edge in edges], dtype=np.int64)
    first, second = alias[raw_first], alias[raw_second]
    keep = first != second
    conductance = np.array([edge[2] for edge in edges])[keep]
    parts = np.array([edge[3] for edge in edges], dtype=object)[keep]
    edge_strap = np.array([edge[4] for edge in edges], dtype=np.int64)[keep]
    first, second = first[keep], second[keep]
    raw_first, raw_second = raw_first[keep], raw_second[keep]

    # The top's own cells
    unhung = 0.0
    if cell_amps:
        targets = np.array(sorted(set(stack_nodes)), dtype=np.int64)
        if not len(targets):
            targets = np.array([node for node in range(len(network.node_strap))
                                if network.node_strap[node] >= 0 and straps[network.node_strap[node]].owner is None])
        target_xy = np.array([network.points[node] for node in targets])
        names = [name for name in cell_amps if name in cells]
        unhung = sum(amps for name, amps in cell_amps.items() if name not in cells)
        xy = np.array([cells[name] for name in names]).reshape(-1, 2)
        amps = np.array([cell_amps[name] for name in names])
        for start in range(0, len(names), 2000):
            distance = ((xy[start:start + 2000, None, :] - target_xy[None, :, :]) ** 2).sum(axis=2)
            nearest = targets[np.argmin(distance, axis=1)]
            np.add.at(load, alias[nearest], amps[start:start + 2000])

    return {
        "network": network, "count": count, "first": first, "second": second,
        "raw_first": raw_first, "raw_second": raw_second,
        "conductance": conductance, "parts": parts, "edge_strap": edge_strap,
        "fixed": fixed, "feed_of": feed_of, "load": load, "block_nodes": block_nodes,
        "moved": moved, "unhung": unhung,
    }


def snap_feed(straps, layer, x, y):
    best = None
    for index, strap in enumerate(straps):
        if strap.layer != layer or strap.owner is not None:
            continue
        across = x if strap.vertical else y
        along = y if strap.vertical else x
        if not strap.low <= along <= strap.high:
            continue
        distance = abs(across - strap.center)
        if best is None or distance < best[0]:
            best = (distance, index)
    if best is None:
        return None, x, y, None
    strap = straps[best[1]]
    if strap.vertical:
        return best[1], strap.center, y, best[0]
    return best[1], x, strap.center, best[0]


# SOLVER
def connected(model):
    count = model["count"]
    parent = np.arange(count)

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second in zip(model["first"].tolist(), model["second"].tolist()):
        a, b = root(first), root(second)
        if a != b:
            parent[a] = b
    roots = np.array([root(node) for node in range(count)])
    fed = set(roots[model["fixed"]].tolist())
    return np.isin(roots, list(fed))


def solve(model, net):
    count = model["count"]
    reach = connected(model)
    for inst, nodes in model["block_nodes"].items():
        if not reach[nodes].all():
            fail(f"{net}: {inst} has no path to a feed point")
    if not model["fixed"].any():
        fail(f"{net}: no node is fed")
    stranded = (~reach) & (model["load"] > 0)
    if stranded.any():
        fail(f"{net}: {int(stranded.sum())} loaded nodes have no path to a feed point")

    first, second, conductance = model["first"], model["second"], model["conductance"]
    free = reach & ~model["fixed"]
    diagonal = np.bincount(first, conductance, count) + np.bincount(second, conductance, count)
    diagonal[~free] = 1.0

    def apply(vector):
        result = diagonal * vector
        result -= np.bincount(first, conductance * vector[second], count)
        result -= np.bincount(second, conductance * vector[first], count)
        result[~free] = 0.0
        return result

    # Conjugate gradients on the drop, with the feed nodes held at zero
    rhs = np.where(free, model["load"], 0.0)
    drop = np.zeros(count)
    residual = rhs.copy()
    step = residual / diagonal
    direction = step.copy()
    product = residual @ step
    target = 1e-11 * max(np.linalg.norm(rhs), 1e-30)
    for iteration in range(1, 50001):
        image = apply(direction)
        alpha = product / (direction @ image)
        drop += alpha * direction
        residual -= alpha * image
        if np.linalg.norm(residual) <= target:
            break
        step = residual / diagonal
        new_product = residual @ step
        direction = step + (new_product / product) * direction
        product = new_product
    else:
        fail(f"{net}: the solver did not converge ({np.linalg.norm(residual) / np.linalg.norm(rhs):.1e})")
    if not np.all(np.isfinite(drop)):
        fail(f"{net}: the solution is not finite")

    current = conductance * (drop[second] - drop[first])
    fed = np.bincount(first, current, count) - np.bincount(second, current, count)
    supplied = fed[model["fixed"]].sum()
    drawn = model["load"][reach].sum()
    if abs(supplied - drawn) > 1e-6 * max(drawn, 1e-12):
        fail(f"{net}: feeds supply {supplied:.6f} A against {drawn:.6f} A drawn")
    drop[~reach] = np.nan
    return drop, current, iteration


# PATH
def walk(model, drop, start):
    count = model["count"]
    first, second = model["first"], model["second"]
    order = np.argsort(np.concatenate([first, second]), kind="stable")
    ends = np.concatenate([second, first])[order]
    edge_ids = np.concatenate([np.arange(len(first)), np.arange(len(first))])[order]
    offsets = np.searchsorted(np.concatenate([first, second])[order], np.arange(count + 1))
    path = []
    node = start
    seen = set()
    while not model["fixed"][node]:
        seen.add(node)
        span = slice(offsets[node], offsets[node + 1])
        neighbours = ends[span]
        lower = drop[neighbours]
        pick = np.nanargmin(lower)
        if not lower[pick] < drop[node] or neighbours[pick] in seen:
            fail(f"the walk from the worst pin stopped at node {node} before a feed point")
        edge = edge_ids[span][pick]
        path.append((edge, node, neighbours[pick]))
        node = neighbours[pick]
    return path, node


def describe_path(model, drop, current, path):
    network = model["network"]
    parts = model["parts"]
    legs = []

    # A block's pin is one node, so its legs start at the sink point that the edge left from.
    def place(edge, node):
        if network.points[node] is not None:
            return network.points[node]
        raw = model["raw_first"][edge] if model["first"][edge] == node else model["raw_second"][edge]
        return network.points[raw]

    for edge, start, end in path:
        part = parts[edge]
        strap = model["edge_strap"][edge]
        key = (part, strap) if strap >= 0 else (part, -1 - len(legs))
        rise = (drop[start] - drop[end]) * 1e3
        amps = abs(current[edge]) * 1e3
        if legs and legs[-1]["key"] == key:
            legs[-1]["end"] = place(edge, end)
            legs[-1]["mv"] += rise
            legs[-1]["ma"] = max(legs[-1]["ma"], amps)
        else:
            legs.append({"key": key, "part": part, "start": place(edge, start), "end": place(edge, end),
                         "mv": rise, "ma": amps})
    lines = []
    for leg in legs:
        start, end = leg["start"], leg["end"]
        if leg["part"] in VIA_NAMES.values():
            where = f"at ({end[0]:6.1f}, {end[1]:6.1f})"
        else:
            where = (f"({start[0]:6.1f}, {start[1]:6.1f}) to ({end[0]:6.1f}, {end[1]:6.1f}), "
                     f"{abs(start[0] - end[0]) + abs(start[1] - end[1]):5.1f} um")
        lines.append(f"  {leg['part']:8} {leg['mv']:6.2f} mV  {leg['ma']:5.2f} mA most  {where}")
    return lines


def split(model, drop, path):
    totals = defaultdict(float)
    for edge, start, end in path:
        totals[model["parts"][edge]] += (drop[start] - drop[end]) * 1e3
    return totals


# INPUTS
def block_powers(specs, layout):
    watts = {}
    for spec in specs:
        master, _, value = spec.partition("=")
        try:
            figure = float(value)
        except ValueError:
            try:
                with open(value) as handle:
                    figure = float(json.load(handle)["figures"]["power_mw"])
            except (OSError, ValueError, KeyError, TypeError) as error:
                fail(f"no power_mw figure in {value} ({error})")
        for inst, (name, *_) in layout.blocks.items():
            if name == master:
                watts[inst] = figure * 1e-3
    missing = [inst for inst in layout.blocks if inst not in watts]
    if missing:
        fail(f"no power for block {', '.join(missing)} (give --block-power MASTER=MW)")
    return watts


def cell_powers(path, layout):
    if not path:
        return {}
    watts = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            column = header.index("total_w")
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                name = fields[0].replace("\\", "")
                if name not in layout.blocks:
                    watts[name] = float(fields[column])
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read the instance powers in {path} ({error})")
    return watts


def feed_points(path, net):
    try:
        with open(path, "rb") as handle:
            points = tomllib.load(handle)["power"]["sources"][net]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"no [power] sources.{net} in {path} ({error})")
    if not points:
        fail(f"[power] sources.{net} in {path} is empty")
    return points


def run_figures(ir_dir, net, ground, supply, blocks):
    """The sign-off run's own worst drop, each block's pin drop and the largest currents."""
    if not ir_dir:
        return None
    figures = {"blocks": {}, "largest": defaultdict(float)}
    try:
        with open(f"{ir_dir}/{net}.log") as handle:
            for line in handle:
                if line.startswith("Worstcase IR drop"):
                    figures["worst"] = float(line.split(":")[1].split()[0]) * 1e3
        with open(f"{ir_dir}/{net}.voltage.csv") as handle:
            for line in handle:
                fields = line.split(",")
                if fields[0] in blocks:
                    volts = float(fields[5])
                    figures["blocks"][fields[0]] = (volts if ground else supply - volts) * 1e3
        with open(f"{ir_dir}/{net}.current.csv") as handle:
            handle.readline()
            for line in handle:
                fields = line.split(",")
                if fields[0] not in LAYERS or fields[3] not in LAYERS:
                    continue
                part = fields[0] if fields[0] == fields[3] else VIA_NAMES[min(fields[0], fields[3])]
                amps = float(fields[6])
                if amps > figures["largest"][part]:
                    figures["largest"][part] = amps
    except (OSError, ValueError, IndexError, KeyError) as error:
        fail(f"cannot read the sign-off run's {net} results in {ir_dir} ({error})")
    if "worst" not in figures or len(figures["blocks"]) != len(blocks):
        fail(f"{ir_dir}/{net}.log or {net}.voltage.csv lacks the worst drop or a block's pin")
    return figures


# WHAT-IFS
def regenerate(grid, layers):
    """Vias at every crossing of the net's straps on the given bottom layers."""
    grid.links = [link for link in grid.links if grid.straps[link[0]].layer not in layers]
    for bottom in layers:
        top = LAYERS[LAYERS.index(bottom) + 1]
        lowers = [index for index, strap in enumerate(grid.straps) if strap.layer == bottom and strap.owner is None]
        uppers = [index for index, strap in enumerate(grid.straps) if strap.layer == top and strap.owner is None]
        for lower in lowers:
            for upper in uppers:
                common = overlap(grid.straps[lower].box(), grid.straps[upper].box())
                if common is None:
                    continue
                area = (common[2] - common[0]) * (common[3] - common[1])
                cuts = int(round(grid.density[bottom] * area))
                grid.links.append((lower, upper, (common[0] + common[2]) / 2, (common[1] + common[3]) / 2, cuts))


def halve_pitch(grids, width, die):
    """M8 and M9 at half the pitch per net and the given width, nets kept apart."""
    for layer in ("M8", "M9"):
        centers = {}
        spans = {}
        for net, grid in grids.items():
            own = [strap for strap in grid.straps if strap.layer == layer and strap.owner is None]
            centers[net] = sorted({strap.center for strap in own})
            for strap in own:
                spans.setdefault(strap.center, []).append((strap.low, strap.high, strap.vertical))
        if not all(len(found) > 1 for found in centers.values()):
            fail(f"too few {layer} straps to halve their pitch")
        phases = {}
        for net in sorted(grids, key=lambda name: grids[name].ground):
            pitch = float(np.median(np.diff(centers[net]))) / 2
            phase = centers[net][0] % pitch
            for other in phases.values():
                if abs((phase - other + pitch / 2) % pitch - pitch / 2) < pitch / 4:
                    phase = (phase + pitch / 2) % pitch
            phases[net] = phase
            limit = die[2] if spans[centers[net][0]][0][2] else die[3]
            new = []
            position = phase
            while position <= limit - width / 2 + EPS:
                if position >= width / 2 - EPS:
                    nearest = min(spans, key=lambda center: abs(center - position))
                    for low, high, vertical in spans[nearest]:
                        new.append(Strap(layer, None, vertical, position, width, low, high))
                position += pitch
            grid = grids[net]
            kept = [strap for strap in grid.straps if not (strap.layer == layer and strap.owner is None)]
            remap_straps(grid, kept + new)
    for grid in grids.values():
        regenerate(grid, ("M7", "M8"))


def remap_straps(grid, straps):
    old = {id(strap): index for index, strap in enumerate(straps)}
    lookup = {index: old.get(id(strap)) for index, strap in enumerate(grid.straps)}
    grid.links = [(lookup[lower], lookup[upper], x, y, cuts) for lower, upper, x, y, cuts in grid.links
                  if lookup[lower] is not None and lookup[upper] is not None]
    grid.sinks = [(inst, lookup[strap], x, y) for inst, strap, x, y in grid.sinks]
    grid.stacks = [(lookup[strap], x, y) for strap, x, y in grid.stacks if lookup[strap] is not None]
    grid.straps = straps


def pad_feeds(grid, points):
    """One pad over each bump, fed at points along every strap of the net under it."""
    points = [(float(x), float(y)) for _, x, y in points]
    group = list(range(len(points)))
    for i, (x, y) in enumerate(points):
        for j in range(i):
            if math.dist((x, y), points[j]) < PAD_SIZE / 2:
                old, new = group[i], group[j]
                group = [new if value == old else value for value in group]
    bumps = defaultdict(list)
    for i, label in enumerate(group):
        bumps[label].append(points[i])
    half = PAD_SIZE / 2
    layer = grid.feeds[0][0]
    grid.feeds = []
    steps = int(PAD_SIZE / PAD_STEP)
    for members in bumps.values():
        x = sum(point[0] for point in members) / len(members)
        y = sum(point[1] for point in members) / len(members)
        pad = (x - half, y - half, x + half, y + half)
        for strap in grid.straps:
            if strap.layer != layer or strap.owner is not None or not overlap(strap.box(), pad):
                continue
            middle = strap.along(x, y)
            for step in range(steps):
                position = middle - half + PAD_STEP * (step + 0.5)
                if strap.low <= position <= strap.high:
                    grid.feeds.append((layer, *strap.point(position)))


def edge_straps(grids, blocks):
    """An M7 strap of each net over each block's west edge, middle and east edge, where the
    sign-off draws the block's current from its pins."""
    for grid in grids.values():
        own = [strap for strap in grid.straps if strap.layer == "M7" and strap.owner is None]
        if not own:
            fail(f"{grid.net} has no M7 straps to copy")
        # The power strap lies next to the sink points and the ground strap beside it, at
        # 0.36 um spacing.
        width = own[0].width
        edge = width / 2 + 0.08 + (width + 0.36 if grid.ground else 0.0)
        middle = (width + 0.36) / 2 * (1 if grid.ground else -1)
        start = len(grid.straps)
        for inst, (master, x0, y0, x1, y1) in sorted(blocks.items()):
            for x in (x0 + edge, (x0 + x1) / 2 + middle, x1 - edge):
                grid.straps.append(Strap("M7", None, True, x, width, y0, y1))
        for index in range(start, len(grid.straps)):
            for other, strap in enumerate(grid.straps[:start]):
                if strap.layer == "M6" and strap.owner is not None:
                    lower, upper = other, index
                elif strap.layer == "M8" and strap.owner is None:
                    lower, upper = index, other
                else:
                    continue
                common = overlap(grid.straps[lower].box(), grid.straps[upper].box())
                if common is None:
                    continue
                area = (common[2] - common[0]) * (common[3] - common[1])
                cuts = int(round(grid.density[grid.straps[lower].layer] * area))
                grid.links.append((lower, upper, (common[0] + common[2]) / 2, (common[1] + common[3]) / 2, cuts))


def widen(grid, layer, factor):
    """Wider straps on a layer, with the vias on them grown in proportion."""
    for strap in grid.straps:
        if strap.layer == layer and strap.owner is None:
            strap.width *= factor
    grid.links = [(lower, upper, x, y, int(round(cuts * factor))
                   if layer in (grid.straps[lower].layer, grid.straps[upper].layer) else cuts)
                  for lower, upper, x, y, cuts in grid.links]


# REPORT
def analyse(grid, block_amps, cell_amps, cells, snap=False):
    model = build_network(grid, block_amps, cell_amps, cells, snap)
    drop, current, iterations = solve(model, grid.net)
    model["block_worst"] = {inst: nodes[np.argmax(drop[nodes])] for inst, nodes in model["block_nodes"].items()}
    worst_block = max(model["block_worst"], key=lambda inst: drop[model["block_worst"][inst]])
    path, feed = walk(model, drop, model["block_worst"][worst_block])
    return model, drop, current, iterations, worst_block, path, feed


def main():
    parser = argparse.ArgumentParser(description="Split a supply net's worst static drop along its path.")
    parser.add_argument("--network", required=True, help="grid written by scripts/ir_network.tcl")
    parser.add_argument("--sources", required=True, help="sign-off configuration with [power] sources")
    parser.add_argument("--net", action="append", required=True)
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--block-power", action="append", default=[], help="MASTER=MW or MASTER=report.json")
    parser.add_argument("--power", help="instance powers (instances.tsv) of the top's own cells")
    parser.add_argument("--ir-dir", help="the sign-off run's ir folder, for the cross-check")
    parser.add_argument("--predict", action="store_true", help="also evaluate the grid what-ifs")
    args = parser.parse_args()

    layout = read_layout(args.network)
    block_amps = {inst: watts / args.supply for inst, watts in block_powers(args.block_power, layout).items()}
    cell_amps = {name: watts / args.supply for name, watts in cell_powers(args.power, layout).items()}
    sources = {net: feed_points(args.sources, net) for net in args.net}

    grids = {net: build_grid(layout, net, sources[net]) for net in args.net}
    for net in args.net:
        grid = grids[net]
        model, drop, current, iterations, worst, path, feed = analyse(grid, block_amps, cell_amps, layout.cells)
        network = model["network"]
        worst_drop = drop[model["block_worst"][worst]] * 1e3
        print(f"== {net} ({'ground' if grid.ground else 'power'}), {len(network.points)} nodes, "
              f"{len(model['first'])} resistors, {iterations} iterations")
        print(f"loads: {sum(block_amps.values()) * 1e3:.1f} mA in {len(block_amps)} blocks, "
              f"{sum(cell_amps.values()) * 1e3:.2f} mA in the top's cells"
              + ("" if cell_amps else " (no instance powers given)")
              + (f", {model['unhung'] * 1e3:.2f} mA of cells not placed" if model["unhung"] else ""))
        if grid.unplaced:
            print(f"note: {grid.unplaced} vias touch no strap of the net and are left out")

        # Cross-check
        figures = run_figures(args.ir_dir, net, grid.ground, args.supply, layout.blocks)
        print(f"\nworst block pin: {worst} at {worst_drop:.2f} mV ({worst_drop / args.supply / 10:.2f} %)")
        if figures:
            print(f"sign-off run: {figures['worst']:.2f} mV worst; model minus run {worst_drop - figures['worst']:+.2f} mV "
                  f"({(worst_drop - figures['worst']) / figures['worst'] * 100:+.1f} %)")
            print("block   run mV  model mV")
            for inst in sorted(layout.blocks):
                print(f"{inst:7} {figures['blocks'][inst]:7.2f} {drop[model['block_worst'][inst]] * 1e3:8.2f}")

        # Split
        totals = split(model, drop, path)
        fed_at = grid.feeds[model["feed_of"][feed]]
        print(f"\npath from the feed point at ({fed_at[1]:.1f}, {fed_at[2]:.1f}) um to {worst}, along the largest rise:")
        print("part        mV      %")
        for part in PARTS:
            if part in totals:
                print(f"{part:8} {totals[part]:6.2f} {totals[part] / worst_drop * 100:6.1f}")
        print(f"{'total':8} {sum(totals.values()):6.2f}")
        print("\nlegs, from the block pin up to the feed:")
        print("\n".join(describe_path(model, drop, current, path)))

        # Currents
        parts = model["parts"]
        # The run splits each via array over several resistors, so only metal compares.
        print("\nlargest current per part (mA)" + (", model and run:" if figures else ":"))
        for part in PARTS:
            mask = parts == part
            if not mask.any():
                continue
            model_ma = np.abs(current[mask]).max() * 1e3
            run_ma = ""
            if figures and part not in VIA_NAMES.values():
                run_ma = f"{figures['largest'].get(part.split()[0], 0.0) * 1e3:7.2f}"
            print(f"{part:8} {model_ma:7.2f} {run_ma}".rstrip())
        feed_amps = defaultdict(float)
        fixed = model["fixed"]
        first, second = model["first"], model["second"]
        for edge in np.flatnonzero(fixed[first] != fixed[second]):
            node = first[edge] if fixed[first[edge]] else second[edge]
            feed_amps[model["feed_of"][node]] += abs(current[edge])
        amps = np.array(list(feed_amps.values())) * 1e3
        print(f"feed points: {len(grid.feeds)}, {amps.mean():.2f} mA mean, {amps.max():.2f} mA most; "
              f"the path's feed point {feed_amps[model['feed_of'][feed]] * 1e3:.2f} mA")
        print(f"ir-path: {net} {worst_drop:.2f} mV at {worst}, "
              + ", ".join(f"{part} {totals[part]:.2f}" for part in PARTS if part in totals))

    if args.predict:
        predict(args, layout, grids, sources, block_amps, cell_amps)


def predict(args, layout, grids, sources, block_amps, cell_amps):
    scenarios = [
        ("as built, vias at every crossing", dict(regen=True)),
        ("(a) M8/M9 2.0 um at half the pitch", dict(halve=True)),
        ("(b) feeds every 2 um under a 16 um pad", dict(pad=True)),
        ("(c) M7 straps twice as wide", dict(widen=2.0)),
        ("(a)+(b)", dict(halve=True, pad=True)),
        ("(a)+(b)+(c)", dict(halve=True, pad=True, widen=2.0)),
        ("(d) M7 over block ends and middle", dict(edges=True)),
        ("(a)+(b)+(d)", dict(halve=True, pad=True, edges=True)),
    ]
    print("\n== what-ifs, predicted by this model (not sign-off figures)")
    for name, change in scenarios:
        trial = {net: copy.deepcopy(grid) for net, grid in grids.items()}
        if change.get("regen"):
            for grid in trial.values():
                regenerate(grid, ("M7", "M8"))
        if change.get("halve"):
            halve_pitch(trial, 2.0, layout.die)
        if change.get("pad"):
            for net, grid in trial.items():
                pad_feeds(grid, sources[net])
        if change.get("widen"):
            for grid in trial.values():
                widen(grid, "M7", change["widen"])
        if change.get("edges"):
            edge_straps(trial, layout.blocks)
        for net, grid in trial.items():
            model, drop, current, iterations, worst, path, feed = analyse(
                grid, block_amps, cell_amps, layout.cells, snap=change.get("halve", False))
            worst_drop = drop[model["block_worst"][worst]] * 1e3
            totals = split(model, drop, path)
            moved = f", {model['moved']} feed points moved onto a strap" if model["moved"] else ""
            print(f"{name:40} {net:3} {worst_drop:6.2f} mV {worst_drop / args.supply / 10:5.2f} % at {worst}: "
                  + " ".join(f"{part} {totals[part]:.1f}" for part in PARTS if part in totals) + moved)


if __name__ == "__main__":
    main()
