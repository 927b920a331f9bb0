#!/usr/bin/env python3
# ============================================================================
# ir_path.py  Static IR drop path and slice power split
# ============================================================================

import argparse
import csv
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FEED_BOX = re.compile(r"\[list \"(\w+)\" \[list \"(-?\d+)\" \"(-?\d+)\" \"(-?\d+)\" \"(-?\d+)\"\]\]")
MATCH_RADIUS = 3.0
ARRAY_SHARE = 2 / 3
SOLVE_TOLERANCE = 1e-12
SOLVE_LIMIT = 5000
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|cts_)|clock_buffer")
REGISTER_CELL = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
ENABLE_REGISTER = re.compile(r"\$_S?DFFE_")


class BadInput(Exception):
    pass


def need_file(path):
    path = Path(path)
    if not path.is_file():
        raise BadInput(f"{path}: no such file")
    return path


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise BadInput(f"{path}:{line}: cannot read '{text}' as a number")


def read_table(path, columns, delimiter=","):
    with open(need_file(path), newline="") as handle:
        reader = csv.reader(handle, delimiter=delimiter)
        header = next(reader, None)
        if header is None:
            raise BadInput(f"{path}: empty file")
        header = [name.strip() for name in header]
        missing = [name for name in columns if name not in header]
        if missing:
            raise BadInput(f"{path}: no column {', '.join(missing)}")
        order = [header.index(name) for name in columns]
        for line, row in enumerate(reader, start=2):
            if not row:
                continue
            if len(row) != len(header):
                raise BadInput(f"{path}:{line}: {len(row)} fields, {len(header)} expected")
            yield line, [row[index].strip() for index in order]


# ============================================================================
# Run files
# ============================================================================

def read_run_script(path):
    text = need_file(path).read_text()
    ohms = re.search(r"set ::so::ohms \[list ((?:\"[^\"]*\"\s*)+)\]", text)
    volts = re.search(r"set ::so::volts \"([0-9.eE+-]+)\"", text)
    sources = re.search(r"set ::so::sources \[list (.*)\]\s*$", text, re.M)
    if not (ohms and volts and sources):
        raise BadInput(f"{path}: no ohms, volts or sources")
    values = re.findall(r"\"([^\"]*)\"", ohms.group(1))
    try:
        layers = {values[index]: float(values[index + 1]) for index in range(0, len(values) - 1, 2)}
    except ValueError:
        raise BadInput(f"{path}: a resistance is not a number")
    boxes = [(layer, [int(value) for value in box]) for layer, *box in FEED_BOX.findall(sources.group(1))]
    if not boxes:
        raise BadInput(f"{path}: no feed boxes in the sources")
    return list(layers), layers, float(volts.group(1)), boxes


def read_def_supply(path, net, pin_layer):
    text = need_file(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    vias = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not (units and special):
        raise BadInput(f"{path}: no UNITS or SPECIALNETS")
    scale = float(units.group(1))

    # Cuts of each via
    cuts = {}
    for definition in re.split(r"^\s*-\s+", vias.group(1) if vias else "", flags=re.M)[1:]:
        name = definition.split()[0]
        generated = re.search(r"LAYERS\s+\S+\s+(\S+)\s+\S+.*?ROWCOL\s+(\d+)\s+(\d+)", definition, re.S)
        if generated:
            cuts[name] = (generated.group(1), int(generated.group(2)) * int(generated.group(3)))
            continue
        rects = Counter(re.findall(r"RECT\s+(V\d+)", definition))
        if rects:
            layer, count = rects.most_common(1)[0]
            cuts[name] = (layer, count)

    # Strap widths, via places and the net's own wires on the pin layer
    body = None
    for net_text in re.split(r"^\s*-\s+", special.group(1), flags=re.M)[1:]:
        if net_text.split()[0] == net:
            body = net_text
    if body is None:
        raise BadInput(f"{path}: no special net {net}")
    widths = defaultdict(Counter)
    shapes = Shapes()
    for layer, width, x0, y0, x1, y1 in re.findall(
            r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+"
            r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", body):
        width = int(width) / scale
        if width <= 0:
            continue
        widths[layer][width] += 1
        if layer == pin_layer:
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            xs = sorted((int(x0) / scale, int(x1) / scale))
            ys = sorted((int(y0) / scale, int(y1) / scale))
            shapes.add(xs[0] - width / 2, ys[0] - width / 2, xs[1] + width / 2, ys[1] + width / 2)
    places = defaultdict(list)
    for x, y, name in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+([A-Za-z]\w*)\s*$", body, re.M):
        if name in cuts:
            layer, count = cuts[name]
            places[layer].append((int(x) / scale, int(y) / scale, count))
    return scale, {layer: counts.most_common(1)[0][0] for layer, counts in widths.items()}, places, shapes


# ============================================================================
# Grid
# ============================================================================

class Shapes:
    BIN = 5.0

    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, x0, y0, x1, y1):
        for column in range(int(x0 // self.BIN), int(x1 // self.BIN) + 1):
            for row in range(int(y0 // self.BIN), int(y1 // self.BIN) + 1):
                self.bins[(column, row)].append((x0, y0, x1, y1))

    def inside(self, x0, y0, x1, y1):
        found = set()
        for column in range(int(x0 // self.BIN), int(x1 // self.BIN) + 1):
            for row in range(int(y0 // self.BIN), int(y1 // self.BIN) + 1):
                found.update(box for box in self.bins.get((column, row), ())
                             if x0 <= box[0] <= x1 and y0 <= box[1] <= y1)
        return found

    def holds(self, x, y):
        return any(x0 <= x <= x1 and y0 <= y <= y1
                   for x0, y0, x1, y1 in self.bins.get((int(x // self.BIN), int(y // self.BIN)), ()))


class Grid:
    def __init__(self):
        self.index = {}
        self.layer = []
        self.place = []
        self.edges = []

    def node(self, layer, x, y, path, line):
        key = (layer, x, y)
        found = self.index.get(key)
        if found is None:
            found = self.index[key] = len(self.layer)
            self.layer.append(layer)
            self.place.append((number(x, path, line), number(y, path, line)))
        return found


def read_currents(path):
    grid = Grid()
    for line, (layer0, x0, y0, layer1, x1, y1, current) in read_table(path, CURRENT_COLUMNS):
        first = grid.node(layer0, x0, y0, path, line)
        second = grid.node(layer1, x1, y1, path, line)
        grid.edges.append((first, second, number(current, path, line)))
    if not grid.edges:
        raise BadInput(f"{path}: no resistors")
    return grid


def read_voltages(path):
    rows = []
    for line, (name, _, layer, x, y, voltage) in read_table(path, VOLTAGE_COLUMNS):
        rows.append((name.replace("\\", ""), layer, number(x, path, line), number(y, path, line),
                     number(voltage, path, line)))
    if not rows:
        raise BadInput(f"{path}: no nodes")
    return rows


class Union:
    def __init__(self, size):
        self.parent = list(range(size))

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def cut_between(order, first, second):
    if first not in order or second not in order:
        raise BadInput(f"no resistance of layer {first if first not in order else second}")
    low, high = sorted((order.index(first), order.index(second)))
    if high - low != 2:
        raise BadInput(f"resistor from {first} to {second} skips a layer")
    return order[low + 1]


def behind(start, end, point):
    # How far point lies beyond start, along the wire from end to start
    length = math.dist(start, end)
    if length == 0.0:
        return 0.0
    return max(0.0, ((start[0] - end[0]) * (point[0] - start[0])
                     + (start[1] - end[1]) * (point[1] - start[1])) / length)


def build_network(grid, order, ohms, widths, places):
    # The solver meshes each via array and the straps around it into many
    # short resistors whose values it does not write out. Each via resistor
    # goes to the nearest via of its cut layer in the DEF, and every array
    # becomes one node per layer joined by one resistor of all its cuts.
    spots = defaultdict(Shapes)
    for cut, items in places.items():
        for x, y, _ in items:
            spots[cut].add(x, y, x, y)
    cuts_at = {(cut, x, y): count for cut, items in places.items() for x, y, count in items}
    cut_of = {}
    array_of = {}
    members = defaultdict(list)
    for first, second, _ in grid.edges:
        if grid.layer[first] == grid.layer[second]:
            continue
        cut = cut_between(order, grid.layer[first], grid.layer[second])
        cut_of[(first, second)] = cut
        x = (grid.place[first][0] + grid.place[second][0]) / 2
        y = (grid.place[first][1] + grid.place[second][1]) / 2
        near = spots[cut].inside(x - MATCH_RADIUS, y - MATCH_RADIUS, x + MATCH_RADIUS, y + MATCH_RADIUS)
        if near:
            spot = min(near, key=lambda box: math.hypot(box[0] - x, box[1] - y))
            array_of[(first, second)] = (cut, spot[0], spot[1])
            members[(cut, spot[0], spot[1])].append((first, second))

    merged = Union(len(grid.layer))
    for pairs in members.values():
        first = {}
        for node in {node for pair in pairs for node in pair}:
            merged.join(first.setdefault(grid.layer[node], node), node)
    centre = defaultdict(lambda: [0.0, 0.0, 0])
    for node in range(len(grid.layer)):
        total = centre[merged.find(node)]
        total[0] += grid.place[node][0]
        total[1] += grid.place[node][1]
        total[2] += 1
    place = {root: (total[0] / total[2], total[1] / total[2]) for root, total in centre.items()}

    # A strap carries current straight through an array (all of the array's
    # length counts) or drops it into the cuts along the array (a third
    # counts). Two thirds of the length inside an array is used.
    network = {}
    for first, second, current in grid.edges:
        head, tail = merged.find(first), merged.find(second)
        if head == tail:
            continue
        key = (min(head, tail), max(head, tail))
        layer = grid.layer[first]
        if (first, second) in cut_of:
            kind = cut_of[(first, second)]
            if (first, second) in array_of:
                resistance = ohms[kind] / cuts_at[array_of[(first, second)]]
            else:
                # A via that the DEF does not place counts as one cut
                key = ("single", first, second)
                resistance = ohms[kind]
        else:
            if layer not in widths:
                raise BadInput(f"no strap width of {layer} in the DEF")
            length = math.dist(grid.place[first], grid.place[second])
            length += ARRAY_SHARE * (behind(grid.place[first], grid.place[second], place[head])
                                     + behind(grid.place[second], grid.place[first], place[tail]))
            resistance = ohms[layer] * length / widths[layer]
            kind = layer
        entry = network.get(key)
        if entry is None:
            network[key] = [head, tail, kind, resistance, current, place[head], place[tail]]
        else:
            if kind in widths:
                entry[3] = entry[3] * resistance / (entry[3] + resistance) if entry[3] + resistance > 0.0 else 0.0
            entry[4] += current
    return merged, place, list(network.values())


def solve(network, loads, sources):
    # Conjugate gradients with a diagonal preconditioner on the network's
    # nodal equations, the feed points held at zero drop
    index = {}
    for head, tail, *_ in network:
        for node in (head, tail):
            if node not in sources and node not in index:
                index[node] = len(index)
    size = len(index)
    diagonal = [0.0] * size
    couplings = []
    for head, tail, _, resistance, *_ in network:
        conductance = 1.0 / max(resistance, 1e-9)
        first, second = index.get(head), index.get(tail)
        if first is not None:
            diagonal[first] += conductance
        if second is not None:
            diagonal[second] += conductance
        if first is not None and second is not None:
            couplings.append((first, second, conductance))
    residual = [0.0] * size
    for node, current in loads.items():
        if node in index:
            residual[index[node]] += current

    drop = [0.0] * size
    scaled = [value / weight for value, weight in zip(residual, diagonal)]
    direction = scaled[:]
    product = sum(value * other for value, other in zip(residual, scaled))
    start = product
    for _ in range(SOLVE_LIMIT):
        if product <= SOLVE_TOLERANCE * start:
            break
        image = [weight * value for weight, value in zip(diagonal, direction)]
        for first, second, conductance in couplings:
            image[first] -= conductance * direction[second]
            image[second] -= conductance * direction[first]
        step = product / sum(value * other for value, other in zip(direction, image))
        drop = [value + step * other for value, other in zip(drop, direction)]
        residual = [value - step * other for value, other in zip(residual, image)]
        scaled = [value / weight for value, weight in zip(residual, diagonal)]
        following = sum(value * other for value, other in zip(residual, scaled))
        direction = [value + following / product * other for value, other in zip(scaled, direction)]
        product = following
    else:
        raise BadInput(f"the network did not settle in {SOLVE_LIMIT} steps")
    result = {node: drop[row] for node, row in index.items()}
    result.update({node: 0.0 for node in sources})
    return result


# ============================================================================
# Path mode
# ============================================================================

def block_pins(grid, rows, pattern, pin_layer, own_shapes):
    # A block's pins are the wires of the pin layer that the top's DEF does not
    # hold. The solver feeds the block on each pin at the node nearest to the
    # block's middle.
    blocks = [row for row in rows if re.search(pattern, row[0])]
    if not blocks:
        raise BadInput(f"no instance matches {pattern}")
    straps = defaultdict(list)
    for (layer, _, _), node in grid.index.items():
        if layer != pin_layer:
            continue
        x, y = grid.place[node]
        if own_shapes.holds(x, y):
            continue
        owner = min(blocks, key=lambda row: math.hypot(row[2] - x, row[3] - y))
        straps[(owner[0], y)].append((abs(x - owner[2]), node))
    pins = defaultdict(list)
    for (name, _), nodes in straps.items():
        pins[name].append(min(nodes)[1])
    return blocks, pins


def path_mode(arguments):
    folder = Path(arguments.ir_dir)
    voltage_path = Path(arguments.voltage or folder / f"{arguments.net}.voltage.csv")
    current_path = Path(arguments.current or folder / f"{arguments.net}.current.csv")
    script_path = Path(arguments.script or folder / f"{arguments.net}.tcl")
    grid = read_currents(current_path)
    rows = read_voltages(voltage_path)
    order, ohms, volts, boxes = read_run_script(script_path)
    scale, widths, places, own_shapes = read_def_supply(arguments.def_file, arguments.net, arguments.pin_layer)
    if arguments.lowest_layer not in order:
        raise BadInput(f"no layer {arguments.lowest_layer}")
    ground = sorted(row[4] for row in rows)[len(rows) // 2] < volts / 2
    supply = 0.0 if ground else volts
    merged, place, network = build_network(grid, order, ohms, widths, places)

    # The rail vias below the pin layer come out of the lumping poorly and
    # carry little current, so the network is cut there. The current of the
    # cut resistors loads the nodes above the cut.
    lowest = order.index(arguments.lowest_layer)
    kept = [entry for entry in network if order.index(entry[2]) >= lowest]
    above = {node for head, tail, *_ in kept for node in (head, tail)}
    loads = defaultdict(float)
    for head, tail, kind, _, current, *_ in network:
        if order.index(kind) < lowest:
            for node in (head, tail):
                if node in above:
                    loads[node] += current

    # What-if factors on the resistance of a class and on the blocks' current
    for item in arguments.scale:
        kind, _, factor = item.partition("=")
        try:
            factor = float(factor)
        except ValueError:
            raise BadInput(f"--scale {item}: give CLASS=FACTOR")
        if kind not in order:
            raise BadInput(f"--scale {item}: no class {kind}")
        for entry in kept:
            if entry[2] == kind:
                entry[3] *= factor

    # Each block is one node, tied to the nodes where its pins are fed
    passing = defaultdict(float)
    for first, second, current in grid.edges:
        passing[first] += current
        passing[second] += current
    blocks, pins = block_pins(grid, rows, arguments.block, arguments.pin_layer, own_shapes)
    block_node = {}
    block_current = {}
    for row in blocks:
        if not pins.get(row[0]):
            raise BadInput(f"{row[0]} has no pins on {arguments.pin_layer}")
        block_node[row[0]] = node = ("block", row[0])
        place[node] = (row[2], row[3])
        block_current[row[0]] = sum(passing[pin] for pin in pins[row[0]]) * arguments.block_load
        loads[node] += block_current[row[0]]
    tied = {merged.find(pin): block_node[name] for name, nodes in pins.items() for pin in nodes}
    for entry in kept:
        entry[0] = tied.get(entry[0], entry[0])
        entry[1] = tied.get(entry[1], entry[1])
    for node in list(loads):
        if node in tied:
            loads[tied[node]] += loads.pop(node)

    # Feed points: every node inside a feed box of the run
    sources = set()
    box_layers = {layer for layer, _ in boxes}
    for (layer, _, _), node in grid.index.items():
        if layer not in box_layers:
            continue
        x, y = grid.place[node]
        for box_layer, (x0, y0, x1, y1) in boxes:
            if layer == box_layer and x0 / scale <= x <= x1 / scale and y0 / scale <= y <= y1 / scale:
                sources.add(merged.find(node))
    if not sources:
        raise BadInput("no node lies in a feed box")
    drop = solve(kept, loads, sources)

    worst = max(rows, key=lambda row: abs(row[4] - supply))
    print(f"ir_path {arguments.net}: worst node {worst[0]} at ({worst[2]:.3f}, {worst[3]:.3f}), "
          f"{abs(worst[4] - supply) * 1000:.2f} mV ({abs(worst[4] - supply) / volts * 100:.2f}%) in {voltage_path}")
    print()
    print(f"{'Block':<24} {'Reported mV':>11} {'Model mV':>9} {'Diff':>6} {'Pins':>5} {'Current mA':>10} "
          f"{'At supply mW':>12}")
    for row in sorted(blocks):
        reported = abs(row[4] - supply)
        model = drop.get(block_node[row[0]], math.inf)
        print(f"{row[0]:<24} {reported * 1000:>11.2f} {model * 1000:>9.2f} {(model / reported - 1) * 100:>+5.1f}% "
              f"{len(pins[row[0]]):>5} {block_current[row[0]] * 1000:>10.2f} "
              f"{block_current[row[0]] * volts * 1000:>12.2f}")

    # Descent from the shown node: each step takes, among the resistors to a
    # node of lower drop, the one with the most current. The steepest step
    # alone would follow a thin pin strap to its far end, away from the
    # current that makes the drop.
    name = arguments.show or worst[0]
    if name in block_node:
        node = block_node[name]
    else:
        row = next((row for row in rows if row[0] == name), None)
        if row is None:
            raise BadInput(f"no node {name}")
        node = next((merged.find(index) for index in grid.index.values() if grid.place[index] == (row[2], row[3])),
                    None)
    if node not in drop:
        raise BadInput(f"{name} is not on the network above {arguments.lowest_layer}")
    links = defaultdict(list)
    for entry in kept:
        links[entry[0]].append((entry[1], entry))
        links[entry[1]].append((entry[0], entry))
    total = drop[node]
    steps = []
    while node not in sources:
        lower = [(other, entry) for other, entry in links[node] if drop[other] < drop[node]]
        if not lower:
            raise BadInput(f"the path from {name} stops at ({place[node][0]:.3f}, {place[node][1]:.3f})")
        other, entry = max(lower, key=lambda item: (drop[node] - drop[item[0]]) / max(item[1][3], 1e-9))
        start, stop = (entry[5], entry[6]) if entry[0] == node else (entry[6], entry[5])
        steps.append((entry[2], start, stop, entry[3], entry[4], drop[node] - drop[other]))
        node = other

    classes = {}
    for kind, start, stop, resistance, current, step_drop in steps:
        item = classes.setdefault(kind, {"drop": 0.0, "ohms": 0.0, "length": 0.0, "count": 0,
                                         "low": math.inf, "high": 0.0})
        item["drop"] += step_drop
        item["ohms"] += resistance
        item["length"] += resistance * widths[kind] / ohms[kind] if kind in widths else 0.0
        item["count"] += 1
        item["low"] = min(item["low"], current)
        item["high"] = max(item["high"], current)
    print()
    print(f"Path of {len(steps)} resistors from {name} ({total * 1000:.2f} mV in the model) to the feed point at "
          f"({place[node][0]:.3f}, {place[node][1]:.3f})")
    print(f"{'Class':<6} {'Drop mV':>8} {'Share':>6} {'Ohms':>7} {'Resistors':>9} {'Length um':>9} {'Current mA':>15}")
    for kind in sorted(classes, key=order.index):
        item = classes[kind]
        length = f"{item['length']:.1f}" if kind in widths else "-"
        print(f"{kind:<6} {item['drop'] * 1000:>8.2f} {item['drop'] / total * 100:>5.1f}% {item['ohms']:>7.3f} "
              f"{item['count']:>9} {length:>9} {item['low'] * 1000:>7.2f} - {item['high'] * 1000:<6.2f}")
    if arguments.steps:
        print()
        for kind, start, stop, resistance, current, step_drop in steps:
            print(f"{kind:<4} ({start[0]:8.3f}, {start[1]:8.3f}) -> ({stop[0]:8.3f}, {stop[1]:8.3f})  "
                  f"{resistance:8.4f} ohm  {current * 1000:7.3f} mA  {step_drop * 1000:6.3f} mV")
    return 0


# ============================================================================
# Power mode
# ============================================================================

def clock_tree(def_path):
    text = need_file(def_path).read_text().replace("\\", "")
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        raise BadInput(f"{def_path}: no NETS")
    driver = {}
    clock_net = {}
    for net_text in re.split(r"^\s*-\s+", nets.group(1), flags=re.M)[1:]:
        name = net_text.split()[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net_text):
            if instance == "PIN":
                driver[name] = ("PIN", pin)
            elif pin in ("Y", "GCLK"):
                driver[name] = (instance, pin)
            elif pin in ("A", "CLK"):
                clock_net[(instance, pin)] = name

    # A register is gated when its clock, traced back through buffers and
    # inverters, comes from a clock gate rather than a port
    def gated(instance):
        net = clock_net.get((instance, "CLK"))
        for _ in range(64):
            source = driver.get(net)
            if source is None or source[0] == "PIN":
                return False
            if source[1] == "GCLK":
                return True
            net = clock_net.get((source[0], "A"))
        return False

    return gated


def power_mode(arguments):
    extra = {}
    for item in arguments.macro_mw:
        name, _, value = item.partition("=")
        try:
            extra[name] = float(value) / 1000
        except ValueError:
            raise BadInput(f"--macro-mw {item}: give CELL=MILLIWATTS")
    gated = None
    if arguments.def_file:
        gated = clock_tree(arguments.def_file)

    path = arguments.instances
    cells = []
    for line, (name, cell, *values) in read_table(path, POWER_COLUMNS, delimiter="\t"):
        internal, switching, leakage, total = [number(value, path, line) for value in values]
        cells.append((name, cell, internal + switching, leakage, total))
    if not cells:
        raise BadInput(f"{path}: no instances")

    groups = defaultdict(lambda: [0, 0.0, 0.0])
    units = defaultdict(lambda: defaultdict(float))
    candidates = defaultdict(lambda: [0, 0.0])
    for name, cell, dynamic, leakage, total in cells:
        master = cell.split("_ASAP7")[0]
        unit = name.split(".")[0] if "." in name else ("clock tree" if CLOCK_NAME.search(name) else "slice level")
        if not STANDARD_CELL.search(cell):
            group = "macros"
            dynamic += extra.get(cell, 0.0)
            total += extra.get(cell, 0.0)
        elif CLOCK_GATE_CELL.match(master) or CLOCK_NAME.search(name):
            group = "clock network"
        elif REGISTER_CELL.match(master):
            group = "sequential"
        elif total == 0.0 and leakage == 0.0:
            continue
        else:
            group = "combinational"
        groups[group][0] += 1
        groups[group][1] += dynamic
        groups[group][2] += leakage
        figures = units[unit]
        figures["cells"] += 1
        figures["total"] += total
        if group == "sequential":
            figures["registers"] += 1
            figures["register power"] += total
            if gated and gated(name):
                figures["gated"] += 1
            elif ENABLE_REGISTER.search(name):
                candidates[unit][0] += 1
                candidates[unit][1] += total
        if group == "clock network":
            figures["clock"] += total

    grand = sum(dynamic + leakage for _, dynamic, leakage in groups.values())
    print(f"ir_path power: {grand * 1000:.2f} mW in {path}"
          + (f", with {', '.join(f'{name} +{value * 1000:g} mW' for name, value in extra.items())}" if extra else ""))
    print()
    print(f"{'Group':<16} {'Cells':>6} {'Dynamic mW':>10} {'Leakage mW':>10} {'Total mW':>9} {'Share':>6}")
    for group in ("clock network", "sequential", "combinational", "macros"):
        count, dynamic, leakage = groups[group]
        print(f"{group:<16} {count:>6} {dynamic * 1000:>10.3f} {leakage * 1000:>10.3f} "
              f"{(dynamic + leakage) * 1000:>9.3f} {(dynamic + leakage) / grand * 100:>5.1f}%")
    count, dynamic, leakage = [sum(values[column] for values in groups.values()) for column in range(3)]
    print(f"{'total':<16} {count:>6} {dynamic * 1000:>10.3f} {leakage * 1000:>10.3f} {grand * 1000:>9.3f}")
    print()
    print(f"{'Unit':<16} {'Cells':>6} {'Registers':>9} {'Gated':>6} {'Total mW':>9} {'Registers mW':>12} "
          f"{'Clock mW':>8} {'Share':>6}")
    for unit, figures in sorted(units.items(), key=lambda item: -item[1]["total"]):
        gated_text = f"{int(figures['gated']):>6}" if gated else f"{'-':>6}"
        print(f"{unit:<16} {int(figures['cells']):>6} {int(figures['registers']):>9} {gated_text} "
              f"{figures['total'] * 1000:>9.3f} {figures['register power'] * 1000:>12.3f} "
              f"{figures['clock'] * 1000:>8.3f} {figures['total'] / grand * 100:>5.1f}%")
    if candidates:
        print()
        print("Enable registers on an ungated clock" if gated else "Enable registers")
        print(f"{'Unit':<16} {'Registers':>9} {'Power mW':>9}")
        for unit, (count, total) in sorted(candidates.items(), key=lambda item: -item[1][1]):
            print(f"{unit:<16} {count:>9} {total * 1000:>9.3f}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Split a static IR drop along its path, or a block's power")
    modes = parser.add_subparsers(dest="mode", required=True)

    path = modes.add_parser("path", help="worst node, its path to a feed point and the current into each block")
    path.add_argument("--net", required=True, help="supply net, as in NET.voltage.csv")
    path.add_argument("--ir-dir", default="build/signoff/txr_top/ir", help="folder of the run's drop files")
    path.add_argument("--def", dest="def_file", required=True, help="DEF with the net's straps and vias")
    path.add_argument("--voltage", help="node voltages (default IR_DIR/NET.voltage.csv)")
    path.add_argument("--current", help="resistor currents (default IR_DIR/NET.current.csv)")
    path.add_argument("--script", help="run script with resistances and feed boxes (default IR_DIR/NET.tcl)")
    path.add_argument("--block", default=r"u_slice$", help="regular expression of the hardened blocks")
    path.add_argument("--pin-layer", default="M6", help="layer of the blocks' supply pins")
    path.add_argument("--lowest-layer", default="M6", help="lowest layer of the rebuilt network")
    path.add_argument("--show", help="block whose path is split (default: the worst node)")
    path.add_argument("--scale", action="append", default=[], metavar="CLASS=FACTOR",
                      help="multiply the resistance of a layer or cut layer, for a what-if")
    path.add_argument("--block-load", type=float, default=1.0, metavar="FACTOR",
                      help="multiply the blocks' current, for a what-if")
    path.add_argument("--steps", action="store_true", help="list every resistor of the path")

    power = modes.add_parser("power", help="power by group and by unit")
    power.add_argument("instances", help="instances.tsv of a power run")
    power.add_argument("--def", dest="def_file", help="DEF of the block, to find the gated registers")
    power.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                       help="power added to each instance of a macro")

    arguments = parser.parse_args()
    try:
        return path_mode(arguments) if arguments.mode == "path" else power_mode(arguments)
    except BadInput as error:
        print(f"ir_path: FAIL, {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
