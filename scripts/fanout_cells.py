#!/usr/bin/env python3
# ============================================================================
# fanout_cells.py  Cells and area that depend on one register
# ============================================================================

import argparse
import gzip
import itertools
import os
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = Path(FLOW_HOME) / "platforms/asap7/lib/NLDM"
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
LIBERTY_FLAVOURS = ["LVT", "RVT", "SLVT"]


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

class Expression:
    TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        for name, constant, symbol in self.TOKEN.findall(text):
            if name:
                self.tokens.append(("name", name))
            elif constant:
                self.tokens.append(("const", constant == "1"))
            elif symbol.strip():
                self.tokens.append(("op", symbol))
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise Unreadable(f"cannot parse function {text!r}")
        self.names = sorted(set(value for kind, value in self.tokens if kind == "name"))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            terms.append(self.parse_xor())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == ("op", "^"):
            self.take()
            terms.append(self.parse_and())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def parse_and(self):
        terms = [self.parse_unary()]
        while True:
            kind, value = self.peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                self.take()
                terms.append(self.parse_unary())
            elif kind in ("name", "const") or (kind, value) in (("op", "!"), ("op", "(")):
                terms.append(self.parse_unary())
            else:
                break
        return ("and", terms) if len(terms) > 1 else terms[0]

    def parse_unary(self):
        kind, value = self.take()
        if (kind, value) == ("op", "!"):
            node = ("not", self.parse_unary())
        elif (kind, value) == ("op", "("):
            node = self.parse_or()
            if self.take() != ("op", ")"):
                raise Unreadable(f"unbalanced function {self.text!r}")
        elif kind == "name":
            node = ("name", value)
        elif kind == "const":
            node = ("const", value)
        else:
            raise Unreadable(f"cannot parse function {self.text!r}")
        while self.peek() == ("op", "'"):
            self.take()
            node = ("not", node)
        return node

    def evaluate(self, values, node=None):
        kind, body = node if node is not None else self.tree
        if kind == "name":
            return values[body]
        if kind == "const":
            return body
        if kind == "not":
            return not self.evaluate(values, body)
        results = [self.evaluate(values, term) for term in body]
        if kind == "and":
            return all(results)
        if kind == "or":
            return any(results)
        return sum(results) % 2 == 1


def settle(expression, known):
    """Value of an expression over the known names, or None if it still varies."""
    free = [name for name in expression.names if name not in known]
    seen = set()
    for choice in itertools.product((False, True), repeat=len(free)):
        values = dict(known)
        values.update(zip(free, choice))
        seen.add(expression.evaluate(values))
        if len(seen) > 1:
            return None
    return seen.pop()


def sensitive(expression, known, name):
    """True when the expression still depends on name, given the known names."""
    if name not in expression.names:
        return False
    free = [other for other in expression.names if other not in known and other != name]
    for choice in itertools.product((False, True), repeat=len(free)):
        values = dict(known)
        values.update(zip(free, choice))
        values[name] = False
        low = expression.evaluate(values)
        values[name] = True
        if expression.evaluate(values) != low:
            return True
    return False


# ----------------------------------------------------------------------------
# Liberty cells
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.next_state = None
        self.state_names = ()


def read_liberty(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M)]
    if not starts:
        raise Unreadable(f"{path}: no cell groups")
    for index, start in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[start.end():end]
        cell = Cell(start.group(1))
        area = re.search(r"^\s*area\s*:\s*([0-9.eE+-]+)\s*;?\s*$", body, re.M)
        if area is None:
            raise Unreadable(f"{path}: cell {cell.name} has no area")
        cell.area = float(area.group(1))

        groups = list(re.finditer(r"^\s*(pin|ff|latch|statetable|bus|bundle)\s*\(([^)]*)\)\s*\{", body, re.M))
        for position, group in enumerate(groups):
            stop = groups[position + 1].start() if position + 1 < len(groups) else len(body)
            chunk = body[group.end():stop]
            kind = group.group(1)
            if kind in ("bus", "bundle"):
                raise Unreadable(f"{path}: cell {cell.name} has a {kind} pin")
            if kind in ("ff", "latch", "statetable"):
                cell.sequential = True
                if kind == "ff":
                    cell.state_names = tuple(name.strip(' "') for name in group.group(2).split(","))
                    next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", chunk)
                    if next_state:
                        cell.next_state = Expression(next_state.group(1))
                continue
            pin = group.group(2).strip(' "')
            direction = re.search(r"direction\s*:\s*(\w+)\s*;", chunk)
            if direction is None:
                raise Unreadable(f"{path}: pin {cell.name}/{pin} has no direction")
            if direction.group(1) == "input":
                cell.inputs.append(pin)
            elif direction.group(1) == "output":
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                cell.outputs[pin] = Expression(function.group(1)) if function else None
            elif direction.group(1) != "internal":
                raise Unreadable(f"{path}: pin {cell.name}/{pin} is {direction.group(1)}")
        cells[cell.name] = cell
    return cells


# ----------------------------------------------------------------------------
# Flat structural netlist
# ----------------------------------------------------------------------------

NETLIST_TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[().,;{}\[\]:=\#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.X)


def netlist_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    for match in NETLIST_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise Unreadable(f"unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.tokens = netlist_tokens(Path(path).read_text())
        self.position = 0
        self.instances = {}
        self.aliases = {}
        self.ports = set()
        self.modules = 0
        self.parse()
        if self.modules != 1:
            raise Unreadable(f"{self.modules} modules; a flat netlist of one module is needed")
        if not self.instances:
            raise Unreadable("no instances")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self, expected=None):
        token = self.peek()
        if token == (None, None):
            raise Unreadable("unexpected end of file")
        if expected is not None and token[1] != expected:
            raise Unreadable(f"expected {expected!r}, found {token[1]!r}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def net(self):
        kind, value = self.take()
        if kind == "constant":
            if value.lower() not in ("1'b0", "1'b1"):
                raise Unreadable(f"constant {value} is not one bit")
            return [value.lower()]
        if value == "{":
            nets = self.net()
            while self.peek()[1] == ",":
                self.take(",")
                nets += self.net()
            self.take("}")
            return nets
        if kind != "name":
            raise Unreadable(f"unexpected {value!r} in a connection")
        if self.peek()[1] == "[":
            self.take("[")
            first = self.take()[1]
            if self.peek()[1] == ":":
                self.take(":")
                last = self.take()[1]
                self.take("]")
                step = 1 if int(last) >= int(first) else -1
                return [f"{value}[{bit}]" for bit in range(int(first), int(last) + step, step)]
            self.take("]")
            return [f"{value}[{first}]"]
        return [value]

    def parse(self):
        while self.peek() != (None, None):
            kind, value = self.take()
            if value == "module":
                self.modules += 1
                self.skip_statement()
            elif value == "endmodule":
                continue
            elif value in ("input", "output", "inout"):
                names = self.declaration()
                self.ports.update(names)
            elif value in ("wire", "supply0", "supply1", "tri"):
                self.declaration()
            elif value == "assign":
                left = self.net()
                self.take("=")
                right = self.net()
                self.take(";")
                if len(left) != len(right):
                    raise Unreadable("assign of unequal widths")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif kind == "name":
                self.instance(value)
            else:
                raise Unreadable(f"unexpected {value!r}")

    def declaration(self):
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take()[1])
            self.take(":")
            last = int(self.take()[1])
            self.take("]")
            width = (first, last)
        names = []
        while True:
            name = self.take()[1]
            if width is None:
                names.append(name)
            else:
                step = 1 if width[1] >= width[0] else -1
                names += [f"{name}[{bit}]" for bit in range(width[0], width[1] + step, step)]
            if self.take()[1] == ";":
                return names

    def instance(self, master):
        if self.peek()[1] == "#":
            raise Unreadable(f"parameterized instance of {master}")
        kind, name = self.take()
        if kind != "name":
            raise Unreadable(f"instance of {master} has no name")
        instance = Instance(name, master)
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            instance.pins[pin] = self.net() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise Unreadable(f"instance {name} appears twice")
        self.instances[name] = instance

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

def connect(netlist, cells):
    sinks = defaultdict(list)
    outputs = set()
    black_boxes = set()
    for instance in netlist.instances.values():
        cell = cells.get(instance.master)
        if cell is None:
            if re.search(r"_ASAP7_75t_(L|R|SL)$", instance.master):
                raise Unreadable(f"standard cell {instance.master} is in no Liberty file given")
            black_boxes.add(instance.name)
            for pin, nets in instance.pins.items():
                for net in nets:
                    sinks[netlist.resolve(net)].append((instance.name, pin))
            continue
        for pin, nets in instance.pins.items():
            if len(nets) > 1:
                raise Unreadable(f"{instance.name}/{pin} has {len(nets)} bits")
            if not nets:
                continue
            net = netlist.resolve(nets[0])
            if pin in cell.outputs:
                if net in outputs:
                    raise Unreadable(f"net {net} has two drivers")
                outputs.add(net)
            elif pin in cell.inputs:
                sinks[net].append((instance.name, pin))
            else:
                raise Unreadable(f"{instance.name}: {instance.master} has no pin {pin}")
    return sinks, black_boxes


def find_registers(netlist, cells, register):
    pattern = re.compile(re.escape(register) + r"(\[\d+\])?(\$.*)?$")
    found = [name for name in netlist.instances if pattern.match(name)]
    if not found:
        raise Unreadable(f"no instance named {register}")
    for name in found:
        cell = cells.get(netlist.instances[name].master)
        if cell is None or not cell.sequential:
            raise Unreadable(f"{name} ({netlist.instances[name].master}) is not a register")
    return sorted(found)


def output_nets(netlist, cells, name):
    instance = netlist.instances[name]
    cell = cells[instance.master]
    return [netlist.resolve(instance.pins[pin][0]) for pin in cell.outputs if instance.pins.get(pin)]


# ----------------------------------------------------------------------------
# Fan-out cone, stopping at registers
# ----------------------------------------------------------------------------

def fanout_cone(netlist, cells, sinks, black_boxes, starts):
    cone = set()
    endpoints = set()
    ports = set()
    queue = deque(net for name in starts for net in output_nets(netlist, cells, name))
    visited = set(queue)
    while queue:
        net = queue.popleft()
        if net in netlist.ports:
            ports.add(net)
        for name, pin in sinks.get(net, []):
            if name in black_boxes or cells[netlist.instances[name].master].sequential:
                endpoints.add(f"{name}/{pin}")
                continue
            if name in cone:
                continue
            cone.add(name)
            for next_net in output_nets(netlist, cells, name):
                if next_net not in visited:
                    visited.add(next_net)
                    queue.append(next_net)
    return cone, endpoints, ports


# ----------------------------------------------------------------------------
# Constant propagation, combinational and through registers
# ----------------------------------------------------------------------------

def propagate(netlist, cells, sinks, black_boxes, fixed_nets, fixed_registers):
    values = {}
    queue = deque()

    def assign(net, value):
        if net in values:
            if values[net] != value:
                raise Unreadable(f"net {net} is driven to both 0 and 1")
            return
        values[net] = value
        queue.append(net)

    def pin_values(instance, cell):
        known = {}
        for pin in cell.inputs:
            nets = instance.pins.get(pin)
            if nets:
                net = netlist.resolve(nets[0])
                if net in values:
                    known[pin] = values[net]
        return known

    def state_values(cell, state):
        known = {cell.state_names[0]: state}
        if len(cell.state_names) > 1:
            known[cell.state_names[1]] = not state
        return known

    def evaluate(name):
        instance = netlist.instances[name]
        cell = cells[instance.master]
        known = pin_values(instance, cell)
        if cell.sequential:
            if name in fixed_registers or cell.next_state is None:
                return
            state = settle(cell.next_state, known)
            if state is None:
                return
            known = state_values(cell, state)
        for pin, function in cell.outputs.items():
            nets = instance.pins.get(pin)
            if function is None or not nets:
                continue
            value = settle(function, known)
            if value is not None:
                assign(netlist.resolve(nets[0]), value)

    for net, value in fixed_nets.items():
        assign(net, value)
    for name, value in fixed_registers.items():
        instance = netlist.instances[name]
        cell = cells[instance.master]
        if cell.next_state is None or "D" not in cell.inputs:
            raise Unreadable(f"{name}: {instance.master} has no D pin and next state")
        loaded = {pin: False for pin in ("SE",) if pin in cell.inputs}
        loaded["D"] = value
        known = state_values(cell, settle(cell.next_state, loaded))
        for pin, function in cell.outputs.items():
            nets = instance.pins.get(pin)
            if function is not None and nets:
                assign(netlist.resolve(nets[0]), settle(function, known))
    for name, instance in netlist.instances.items():
        if name not in black_boxes and not cells[instance.master].inputs:
            evaluate(name)
    while queue:
        net = queue.popleft()
        for name, _ in sinks.get(net, []):
            if name not in black_boxes:
                evaluate(name)
    return values


def changed_cells(netlist, cells, black_boxes, before, after, starts):
    """Cells whose output turns constant, and cells that lose a used input."""
    constant = set()
    reduced = set()
    for name, instance in netlist.instances.items():
        if name in black_boxes or name in starts:
            continue
        cell = cells[instance.master]
        outputs = [netlist.resolve(instance.pins[pin][0]) for pin in cell.outputs if instance.pins.get(pin)]
        if outputs and all(net in after for net in outputs) and not all(net in before for net in outputs):
            constant.add(name)
            continue
        known = {}
        for pin in cell.inputs:
            nets = instance.pins.get(pin)
            if nets and netlist.resolve(nets[0]) in before:
                known[pin] = before[netlist.resolve(nets[0])]
        functions = [cell.next_state] if cell.sequential else list(cell.outputs.values())
        functions = [function for function in functions if function is not None]
        for pin in cell.inputs:
            nets = instance.pins.get(pin)
            if not nets:
                continue
            net = netlist.resolve(nets[0])
            if net in after and net not in before and any(sensitive(f, known, pin) for f in functions):
                reduced.add(name)
                break
    return constant, reduced


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def summary(label, names, netlist, cells):
    masters = Counter(netlist.instances[name].master for name in names)
    area = sum(cells[master].area * count for master, count in masters.items())
    registers = sum(count for master, count in masters.items() if cells[master].sequential)
    print(f"{label}: {len(names)} cells ({registers} registers), {area:.4f} um2")
    for master, count in sorted(masters.items()):
        print(f"    {count:5d}  {master:28s} {cells[master].area * count:9.4f} um2")
    return area


def main():
    parser = argparse.ArgumentParser(description="Count the cells and area that depend on a register's output")
    parser.add_argument("netlist", help="flat Verilog netlist of standard cells")
    parser.add_argument("register", help="register name without the synthesis suffix, e.g. u_pick.hold_enable_q")
    parser.add_argument("--liberty", nargs="+", help="Liberty files (default: ASAP7 TT of LVT, RVT and SLVT)")
    parser.add_argument("--tie", choices=["0", "1"],
                        help="also hold the register at this D value and count the cells it makes constant or simpler")
    parser.add_argument("--set", action="append", default=[], metavar="NET=VALUE",
                        help="constant of the operating mode, in both runs of --tie (e.g. scan_en=0)")
    parser.add_argument("--list", action="store_true", help="print the instance names")
    arguments = parser.parse_args()

    label = f"fanout_cells {arguments.netlist} {arguments.register}"
    try:
        files = arguments.liberty
        if not files:
            files = sorted(str(path) for group in LIBERTY_GROUPS for flavour in LIBERTY_FLAVOURS
                           for path in LIBERTY_DIR.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if len(files) != len(LIBERTY_GROUPS) * len(LIBERTY_FLAVOURS):
                raise Unreadable(f"{len(files)} Liberty files found in {LIBERTY_DIR}")
        cells = {}
        for path in files:
            cells.update(read_liberty(path))
        netlist = Netlist(arguments.netlist)
        sinks, black_boxes = connect(netlist, cells)
        starts = find_registers(netlist, cells, arguments.register)
        fixed_nets = {}
        for setting in arguments.set:
            net, _, value = setting.partition("=")
            if net not in netlist.ports or value not in ("0", "1"):
                raise Unreadable(f"--set {setting}: not a port of the netlist set to 0 or 1")
            fixed_nets[net] = value == "1"
        fixed_nets.update({"1'b0": False, "1'b1": True})
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        print(f"{label}: FAIL, {error}")
        return 1

    total = sum(cells[instance.master].area for name, instance in netlist.instances.items()
                if name not in black_boxes)
    print(f"{label}: {len(netlist.instances)} instances, {total:.2f} um2 of standard cells")
    print(f"register: {', '.join(starts)}")

    # Combinational fan-out
    cone, endpoints, ports = fanout_cone(netlist, cells, sinks, black_boxes, starts)
    summary("fan-out cone", cone, netlist, cells)
    print(f"    ends at {len(endpoints)} register or macro pins"
          + (f" and ports {', '.join(sorted(ports))}" if ports else ""))
    if arguments.list:
        for name in sorted(cone):
            print(f"    cell {name}")
        for endpoint in sorted(endpoints):
            print(f"    end  {endpoint}")

    # Register held at a value
    if arguments.tie is not None:
        try:
            before = propagate(netlist, cells, sinks, black_boxes, fixed_nets, {})
            held = {name: arguments.tie == "1" for name in starts}
            after = propagate(netlist, cells, sinks, black_boxes, fixed_nets, held)
        except Unreadable as error:
            print(f"{label}: FAIL, {error}")
            return 1
        constant, reduced = changed_cells(netlist, cells, black_boxes, before, after, set(starts))
        print(f"held at {arguments.tie}: {len(after) - len(before)} more constant nets")
        summary("turned constant", constant, netlist, cells)
        summary("lose a used input", reduced, netlist, cells)
        if arguments.list:
            for name in sorted(constant):
                print(f"    constant {name}")
            for name in sorted(reduced):
                print(f"    reduced  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
