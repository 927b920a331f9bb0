#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Scan chain trace and shift simulation of a netlist
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
THRESHOLD_SUFFIX = re.compile(r"(_ASAP7_75t_)(SL|L)(?=[\s(])")
CELL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
MACRO_MODEL = REPOSITORY / "models" / "fakeregfile_128x64.sv"
BENCH = REPOSITORY / "tests" / "scan_shift"


class NetlistError(Exception):
    pass


# ============================================================================
# Netlist reading
# ============================================================================
# A bit of a net is a (name, index) pair. Escaped names keep their backslash,
# and constants are named '0, '1, 'x and 'z.

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)
  | \\(?P<escaped>\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.#=])
""", re.S | re.X)


def tokens_of(text, path):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        if match.group("skip"):
            continue
        if match.group("escaped"):
            yield "\\" + match.group("escaped")
        else:
            yield match.group(0)
    if position != len(text):
        raise NetlistError(f"{path}: cannot read past character {position}")


def constant_bits(text):
    size, _, rest = text.replace(" ", "").partition("'")
    base, digits = rest.lstrip("sS")[0].lower(), rest.lstrip("sS")[1:].replace("_", "").lower()
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        value = bin(int(digits))[2:]
        bits = list(value)
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [digit.replace("?", "z")] * bits_per_digit
            else:
                bits += list(format(int(digit, 16), f"0{bits_per_digit}b"))
    width = int(size) if size else max(len(bits), 32)
    bits = (["0"] * width + bits)[-width:]
    return [("'" + bit, None) for bit in bits]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.declarations = []
        self.assigns = []
        self.instances = []
        self.parent = {}

    def bits_of_name(self, name):
        bounds = self.ranges.get(name)
        if bounds is None:
            return [(name, None)]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def port_bit(self, port, index):
        bounds = self.ranges.get(port)
        return (port, index) if bounds is not None else (port, None)

    # Bit index of a port from the position of a pin bit, MSB first, and back
    def pin_index(self, port, position):
        msb, lsb = self.ranges.get(port) or (0, 0)
        return msb - position if msb >= lsb else msb + position

    def pin_position(self, port, index):
        msb, lsb = self.ranges.get(port) or (0, 0)
        return msb - index if msb >= lsb else index - msb

    # Union of nets joined by assign statements
    def root(self, bit):
        parent = self.parent
        while parent.get(bit, bit) != bit:
            parent[bit] = parent.get(parent[bit], parent[bit])
            bit = parent[bit]
        return bit

    def join(self, left, right):
        left, right = self.root(left), self.root(right)
        if left != right:
            if right[0].startswith("'"):
                left, right = right, left
            self.parent[right] = left


class Parser:
    def __init__(self, tokens, path):
        self.tokens = list(tokens)
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}' but found '{token}'")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, token)
            elif token == "assign":
                self.assign(module)
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        bounds = None
        if self.peek() == "wire":
            self.take()
        if self.peek() == "[":
            bounds = self.range()
        while True:
            name = self.take()
            if bounds is not None:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            module.declarations.append((kind, name, bounds))
            if kind == "supply0":
                module.join(("'0", None), (name, None))
            elif kind == "supply1":
                module.join(("'1", None), (name, None))
            if self.take() == ";":
                return

    def expression(self, module):
        token = self.take()
        if token == "{":
            if self.tokens[self.position + 1] == "{":
                count = int(self.take())
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if token[0].isdigit():
            return constant_bits("'d" + token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [(token, index) for index in range(high, low + step, step)]
            self.take("]")
            return [(token, high)]
        return module.bits_of_name(token)

    def assign(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                right = ([("'0", None)] * len(left) + right)[-len(left):]
            module.assigns.append((left, right))
            for bit_left, bit_right in zip(left, right):
                module.join(bit_left, bit_right)
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        instance = Instance(master, self.take())
        self.take("(")
        while self.peek() != ")":
            if self.take() != ".":
                raise NetlistError(f"{self.path}: instance {instance.name} is connected by position")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        modules.update(Parser(tokens_of(text, path), path).modules())
    return modules


def plain_name(name):
    return name.lstrip("\\").replace("\\[", "[").replace("\\]", "]")


# ============================================================================
# Chain tracing
# ============================================================================
class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inverted = 0
        self.own_flops = []
        self.route = []
        self.order = []


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.sinks = {}
        self.cache = {}

    def sinks_of(self, module):
        if module.name not in self.sinks:
            sinks = {}
            for instance in module.instances:
                for pin, bits in instance.pins.items():
                    for position, bit in enumerate(bits):
                        sinks.setdefault(module.root(bit), []).append((instance, pin, position))
            self.sinks[module.name] = sinks
        return self.sinks[module.name]

    def output_net(self, module, instance, pin):
        bits = instance.pins.get(pin) or []
        if len(bits) != 1:
            raise NetlistError(f"{module.name}: {plain_name(instance.name)} has no {pin} connection")
        return module.root(bits[0])

    def next_steps(self, module, net, ends):
        """Scan inputs reached from net through buffers and inverters"""
        sinks = self.sinks_of(module)
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in ends:
                found.append(("end", ends[current], inverted))
            for instance, pin, position in sinks.get(current, []):
                master = instance.master
                if pin == SCAN_IN:
                    if master not in self.modules:
                        raise NetlistError(f"{module.name}: the scan path enters {plain_name(instance.name)}, "
                                           f"but no netlist of {master} is given")
                    index = self.modules[master].pin_index(SCAN_IN, position)
                    found.append(("segment", (instance, index), inverted))
                elif pin == "SI" and SCAN_FLOP.match(master):
                    found.append(("flop", instance, inverted))
                elif pin == "A" and BUFFER.match(master):
                    stack.append((self.output_net(module, instance, "Y"), inverted))
                elif pin == "A" and INVERTER.match(master):
                    stack.append((self.output_net(module, instance, "Y"), inverted ^ 1))
        return found

    def chains(self, module_name, count):
        if module_name in self.cache:
            return self.cache[module_name]
        module = self.modules.get(module_name)
        if module is None:
            raise NetlistError(f"no netlist of {module_name}")
        for port in (SCAN_IN, SCAN_OUT):
            if port not in module.directions:
                raise NetlistError(f"{module_name} has no port {port}")
        ends = {module.root(module.port_bit(SCAN_OUT, index)): index for index in range(count)}

        chains = []
        on_chain = set()
        for index in range(count):
            chain = Chain(index)
            net = module.root(module.port_bit(SCAN_IN, index))
            where = f"{SCAN_IN}[{index}]"
            while True:
                steps = self.next_steps(module, net, ends)
                if len(steps) != 1:
                    reached = ", ".join(f"{kind} {self.describe(item)}" for kind, item, _ in steps) or "nothing"
                    raise NetlistError(f"{module_name} chain {index}: after {where} the scan path reaches {reached}")
                kind, item, inverted = steps[0]
                chain.inverted ^= inverted
                if kind == "end":
                    if item != index:
                        raise NetlistError(f"{module_name} chain {index} ends at {SCAN_OUT}[{item}]")
                    break
                if kind == "flop":
                    if item.name in on_chain:
                        raise NetlistError(f"{module_name} chain {index}: {plain_name(item.name)} is reached twice")
                    on_chain.add(item.name)
                    if chain.route[-1:] != ["own"]:
                        chain.route.append("own")
                    chain.own_flops.append(item.name)
                    chain.order.append(("flop", item.name, chain.length + 1, chain.inverted))
                    chain.length += 1
                    chain.inverted ^= 1 if "QN" in item.pins else 0
                    net = self.output_net(module, item, "QN" if "QN" in item.pins else "Q")
                    where = plain_name(item.name)
                else:
                    instance, inner = item
                    if (instance.name, inner) in on_chain:
                        raise NetlistError(f"{module_name} chain {index}: {self.describe(item)} is reached twice")
                    on_chain.add((instance.name, inner))
                    inner_chain = self.chains(instance.master, self.port_count(instance.master))[inner]
                    chain.route.append(f"{plain_name(instance.name)}:{inner}")
                    chain.order.append(("enter", instance.name, inner, chain.length + 1, chain.inverted))
                    chain.length += inner_chain.length
                    chain.inverted ^= inner_chain.inverted
                    chain.order.append(("leave", instance.name, inner, chain.length, chain.inverted))
                    bits = instance.pins.get(SCAN_OUT) or []
                    position = self.modules[instance.master].pin_position(SCAN_OUT, inner)
                    if position >= len(bits):
                        raise NetlistError(f"{module_name}: {plain_name(instance.name)} {SCAN_OUT}[{inner}] is open")
                    net = module.root(bits[position])
                    where = f"{plain_name(instance.name)}.{SCAN_OUT}[{inner}]"
            chains.append(chain)

        stray = [instance.name for instance in module.instances
                 if SCAN_FLOP.match(instance.master) and instance.name not in on_chain]
        if stray:
            raise NetlistError(f"{module_name}: {len(stray)} scan flops are on no chain, "
                               f"for example {plain_name(stray[0])}")
        self.cache[module_name] = chains
        return chains

    def port_count(self, module_name):
        msb, lsb = self.modules[module_name].ranges.get(SCAN_IN) or (0, 0)
        return abs(msb - lsb) + 1

    @staticmethod
    def describe(item):
        if isinstance(item, tuple):
            return f"{plain_name(item[0].name)}.{SCAN_IN}[{item[1]}]"
        if isinstance(item, Instance):
            return plain_name(item.name)
        return f"{SCAN_OUT}[{item}]"


def compare_with_report(chains, report_path):
    """Own flop count, first and last flop of each chain against the stitch report"""
    problems = []
    rows = {}
    for line in Path(report_path).read_text().splitlines():
        match = re.match(r"^\s*(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$", line)
        if match:
            rows[int(match.group(1))] = (int(match.group(2)), plain_name(match.group(3)),
                                         plain_name(match.group(4)))
        elif line.strip() and not line.lstrip().startswith("chain"):
            problems.append(f"stitch report line not understood: {line.strip()}")
    for chain in chains:
        row = rows.get(chain.index)
        if row is None:
            problems.append(f"chain {chain.index} is missing from the stitch report")
            continue
        own = len(chain.own_flops)
        first = plain_name(chain.own_flops[0]) if own else "-"
        last = plain_name(chain.own_flops[-1]) if own else "-"
        if (own, first, last) != row:
            problems.append(f"chain {chain.index}: netlist has {own} flops from {first} to {last}, "
                            f"the stitch report {row[0]} from {row[1]} to {row[2]}")
    if len(rows) != len(chains):
        problems.append(f"the stitch report lists {len(rows)} chains, the netlist has {len(chains)}")
    return problems


# ============================================================================
# Chain lists
# ============================================================================
# A list gives each chain's flops in shift order with the inversion at
# their SI, as scripts/scan_chain_list.py writes it. A block's chains are
# passages in the level's list and are filled in from the block's own list.
PASSAGE_PIN = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")


class ChainList:
    def __init__(self, path):
        self.path = path
        self.level = None
        self.count = None
        self.rows = {}
        self.counts = {}


def list_bit(word, where):
    if word not in ("0", "1"):
        raise NetlistError(f"{where}: inversion '{word}' is neither 0 nor 1")
    return int(word)


def read_chain_list(path):
    if not Path(path).is_file():
        raise NetlistError(f"no chain list at {path}")
    chain_list = ChainList(path)
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        words = text.split()
        where = f"{path}:{number}"
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "level" and len(words) == 2:
                chain_list.level = words[1]
            elif words[0] == "chains" and len(words) == 2:
                chain_list.count = int(words[1])
            elif words[0] in ("source", "block"):
                continue
            elif words[0] == "count" and len(words) == 5:
                chain_list.counts[int(words[1])] = (int(words[2]), int(words[3]), list_bit(words[4], where))
            elif len(words) in (4, 5):
                pin = None
                if len(words) == 5:
                    match = PASSAGE_PIN.match(words[4])
                    if not match:
                        raise NetlistError(f"{where}: '{words[4]}' is not a scan_in or scan_out pin")
                    pin = (match.group(1), int(match.group(2)))
                chain_list.rows.setdefault(int(words[0]), []).append(
                    (int(words[1]), words[2], list_bit(words[3], where), pin, where))
            else:
                raise NetlistError(f"{where}: line not understood: {text.strip()}")
        except ValueError:
            raise NetlistError(f"{where}: line not understood: {text.strip()}")
    if chain_list.level is None or chain_list.count is None:
        raise NetlistError(f"{path} names no level or no chain count")
    return chain_list


def listed_flops(chain_list, block_lists, masters):
    """Each chain's flops in shift order as (path, inversion at SI), the
    inversion at scan_out, and the differences found on the way"""
    chains = {}
    problems = []
    label = chain_list.path
    for index in range(chain_list.count):
        flops = []
        own = 0
        passage = None
        for position, name, inverted, pin, where in chain_list.rows.get(index, []):
            expected_position = len(flops) if pin and pin[0] == "scan_out" else len(flops) + 1
            if position != expected_position:
                problems.append(f"{where}: position {position} where {expected_position} follows")
            if pin is None:
                if passage:
                    problems.append(f"{where}: {name} sits inside the passage through {passage[0]}")
                flops.append(((name,), inverted))
                own += 1
            elif pin[0] == "scan_in":
                master = masters.get(name)
                if master is None:
                    raise NetlistError(f"{where}: the level has no block instance {name}")
                if master not in block_lists:
                    raise NetlistError(f"{where}: no chain list of {master} was given")
                block_chains = block_lists[master]
                if pin[1] not in block_chains:
                    raise NetlistError(f"{where}: the list of {master} has no chain {pin[1]}")
                block_flops, block_inverted = block_chains[pin[1]]
                flops += [((name,) + path, inverted ^ flop_inverted) for path, flop_inverted in block_flops]
                passage = (name, pin[1], inverted ^ block_inverted)
            else:
                if passage is None or passage[:2] != (name, pin[1]):
                    problems.append(f"{where}: leaves {name} {SCAN_OUT}[{pin[1]}] without having entered it")
                elif inverted != passage[2]:
                    problems.append(f"{where}: inversion {inverted} at {name} {SCAN_OUT}[{pin[1]}], "
                                    f"the block's list gives {passage[2]}")
                passage = None
        if passage:
            problems.append(f"{label}: chain {index} does not leave {passage[0]}")
        count = chain_list.counts.get(index)
        if count is None:
            problems.append(f"{label}: no count line for chain {index}")
            count = (len(flops), own, 0)
        elif count[:2] != (len(flops), own):
            problems.append(f"{label}: chain {index} counts {count[0]} flops ({count[1]} own), "
                            f"its lines {len(flops)} ({own} own)")
        chains[index] = (flops, count[2])
    extra = sorted(index for index in set(chain_list.rows) | set(chain_list.counts) if index >= chain_list.count)
    if extra:
        problems.append(f"{label}: chain {extra[0]} is past the {chain_list.count} chains of the header")
    return chains, problems


def read_listed_chains(top, list_path, block_paths, modules):
    masters = {plain_name(instance.name): instance.master for instance in modules[top].instances}
    block_lists = {}
    problems = []
    for path in block_paths:
        block_list = read_chain_list(path)
        block_lists[block_list.level], found = listed_flops(block_list, {}, {})
        problems += found
    chain_list = read_chain_list(list_path)
    if chain_list.level != top:
        raise NetlistError(f"{list_path} lists the chains of {chain_list.level}, not of {top}")
    chains, found = listed_flops(chain_list, block_lists, masters)
    return chains, problems + found


def compare_with_list(modules, top, traced, listed):
    """Counts and names of the list against the netlist. The shift checks the order."""
    problems = []
    if len(listed) != len(traced):
        problems.append(f"the list has {len(listed)} chains, the netlist {len(traced)}")
    by_name = {}
    seen = set()
    pins = {}
    for chain in traced:
        flops, inverted = listed.get(chain.index, ([], 0))
        if (len(flops), inverted) != (chain.length, chain.inverted):
            problems.append(f"chain {chain.index}: the list has {len(flops)} flops and inversion {inverted} "
                            f"at {SCAN_OUT}, the netlist {chain.length} and {chain.inverted}")
        for path, _ in flops:
            if path in seen:
                problems.append(f"chain {chain.index}: the list names {'.'.join(path)} twice")
                continue
            seen.add(path)
            module = modules[top]
            instances = []
            for name in path:
                if module.name not in by_name:
                    by_name[module.name] = {plain_name(instance.name): instance for instance in module.instances}
                instance = by_name[module.name].get(name)
                if instance is None:
                    break
                instances.append(instance)
                module = modules.get(instance.master, module)
            if len(instances) != len(path) or not SCAN_FLOP.match(instances[-1].master):
                problems.append(f"chain {chain.index}: the netlist holds no scan flop {'.'.join(path)}")
                continue
            pins[path] = (instances, "QN" if "QN" in instances[-1].pins else "Q")
    return problems, pins


# ============================================================================
# Simulation
# ============================================================================
def simulation_copy(source, target):
    # The kit ships behavioural models for RVT cells only. The LVT and SLVT
    # cells are logically identical, so the copy names their RVT twins.
    target.write_text(THRESHOLD_SUFFIX.sub(r"\1R", Path(source).read_text()))
    return target


# The flop check wraps the level's bench. After every shift it holds each
# listed flop's output against a reference shift register fed from scan_in,
# with the list's inversion and the flop's output polarity folded in. Only
# the places that the pattern has reached are compared.
LIST_BENCH = "scan_list_tb"
BENCH_CLOCK = {"txr_slice": "clk", "txr_top": "core_clk"}


def verilog_name(name):
    return f"{name} " if name.startswith("\\") else name


def write_flop_check(path, top, listed, pins):
    clock = f"bench.{BENCH_CLOCK[top]}"
    lines = ["// " + "=" * 76,
             f"// {path.name}  Flop check of the {top} chain list",
             "// " + "=" * 76,
             "",
             "`timescale 1ns/1ps",
             "",
             f"module {LIST_BENCH};",
             "",
             f"  {top}_shift_tb bench ();",
             "",
             "  int shift = 0;",
             "",
             f"  always @(posedge {clock}) begin",
             "    shift <= shift + 1;",
             "  end"]
    for index, (flops, _) in sorted(listed.items()):
        width = len(flops)
        if width == 0:
            continue
        polarity = 0
        for position, (flop_path, inverted) in enumerate(flops):
            polarity |= (inverted ^ (pins[flop_path][1] == "QN")) << position
        lines += ["",
                  f"  // Chain {index}",
                  f"  localparam logic [{width - 1}:0] POLARITY_{index} = {width}'h{polarity:x};",
                  "",
                  f"  wire  [{width - 1}:0] observed_{index};",
                  f"  logic [{width - 1}:0] reference_{index};",
                  f"  logic [{width - 1}:0] known_{index} = '0;",
                  f"  logic [{width - 1}:0] difference_{index};",
                  f"  int checked_{index} = 0;",
                  f"  int wrong_{index} = 0;",
                  f"  int first_shift_{index} = -1;",
                  f"  int first_position_{index} = -1;",
                  "",
                  f"  always @(posedge {clock}) begin",
                  f"    reference_{index} <= (reference_{index} << 1) | {width}'(bench.scan_in[{index}]);",
                  f"    known_{index}     <= (known_{index} << 1) | {width}'(1);",
                  "  end",
                  "",
                  f"  always @(negedge {clock}) begin",
                  f"    difference_{index} = (observed_{index} ^ reference_{index} ^ POLARITY_{index}) & known_{index};",
                  f"    checked_{index}++;",
                  f"    if (difference_{index} !== '0) begin",
                  f"      wrong_{index}++;",
                  f"      if (first_shift_{index} < 0) begin",
                  f"        first_shift_{index} = shift;",
                  f"        for (int position = {width - 1}; position >= 0; position--) begin",
                  f"          if (difference_{index}[position] !== 1'b0) begin",
                  f"            first_position_{index} = position + 1;",
                  "          end",
                  "        end",
                  "      end",
                  "    end",
                  "  end",
                  "",
                  "  final begin",
                  f'    $display("SCAN flops chain {index}: %0d flops, %0d of %0d shifts checked, %0d wrong, '
                  f'first at shift %0d position %0d",',
                  f"             {width}, checked_{index}, bench.u_driver.total, wrong_{index}, "
                  f"first_shift_{index}, first_position_{index});",
                  "  end",
                  ""]
        for position, (flop_path, _) in enumerate(flops):
            instances, pin = pins[flop_path]
            reference = ".".join(verilog_name(instance.name) for instance in instances)
            lines.append(f"  assign observed_{index}[{position}] = bench.dut.{reference}.{pin};")
    lines += ["", "endmodule", ""]
    path.write_text("\n".join(lines))
    return path


def simulate(top, netlists, expected, out_dir, time_limit, flop_check=None):
    command_template = os.environ.get("CHECK_SIMULATE")
    if not command_template:
        raise NetlistError("CHECK_SIMULATE is not set; run the check through make")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    models = Path(os.environ.get("CELL_MODELS") or f"{flow_home}/platforms/asap7/verilog/stdcell")

    files = [simulation_copy(path, out_dir / f"{Path(path).stem}.sim.v") for path in netlists]
    files += [MACRO_MODEL] + [models / name for name in CELL_MODELS]
    files += [BENCH / "scan_shift_driver.sv", BENCH / f"{top}_shift_tb.sv"]
    files += [flop_check] if flop_check else []
    for path in files:
        if not Path(path).exists():
            raise NetlistError(f"missing simulation source {path}")
    file_list = out_dir / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))

    bench = LIST_BENCH if flop_check else f"{top}_shift_tb"
    command = [word.replace("{files}", str(file_list)).replace("{top}", bench)
               for word in shlex.split(command_template)]
    for index, length, inverted in expected:
        command += [f"+length{index}={length}", f"+invert{index}={inverted}"]
    (out_dir / "simulate.cmd").write_text(shlex.join(command) + "\n")

    log_path = out_dir / "simulate.log"
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=time_limit, cwd=REPOSITORY).returncode
    except subprocess.TimeoutExpired:
        raise NetlistError(f"simulation ran past {time_limit} s (log {log_path})")
    return status, log_path.read_text().splitlines(), log_path


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Trace and shift every scan chain of a netlist")
    parser.add_argument("netlist", help="stitched netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level (txr_slice or txr_top)")
    parser.add_argument("--chains", type=int, required=True, help="scan chains of the level")
    parser.add_argument("--block", action="append", default=[],
                        help="netlist of a block that the level instantiates, with its chains stitched")
    parser.add_argument("--stitch-report", help="chain report of the stitch step, checked when given")
    parser.add_argument("--route", help="expected order of own flops and block chains, such as "
                                        "'own u_block:0 u_block:1', with {chain} for the chain number")
    parser.add_argument("--chain-list", help="chain list of the level, whose order and inversion every "
                                             "flop must show in the shift")
    parser.add_argument("--block-list", action="append", default=[],
                        help="chain list of a block that the level instantiates")
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--time-limit", type=int, default=300, help="seconds the simulation may take")
    arguments = parser.parse_args()

    out_dir = Path(arguments.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    label = f"scan_shift {arguments.top}"
    netlists = [arguments.netlist] + arguments.block

    try:
        for path in netlists:
            if not Path(path).is_file():
                raise NetlistError(f"no netlist at {path}")
        modules = read_netlists(netlists)
        if arguments.top not in modules:
            raise NetlistError(f"{arguments.netlist} holds no module {arguments.top}")
        chains = Tracer(modules).chains(arguments.top, arguments.chains)

        problems = []
        if arguments.stitch_report:
            if not Path(arguments.stitch_report).is_file():
                raise NetlistError(f"no stitch report at {arguments.stitch_report}")
            problems = compare_with_report(chains, arguments.stitch_report)
        if arguments.route:
            for chain in chains:
                expected = arguments.route.replace("{chain}", str(chain.index))
                if " ".join(chain.route) != expected:
                    problems.append(f"chain {chain.index} runs through {' '.join(chain.route) or 'nothing'}, "
                                    f"not {expected}")

        with open(out_dir / "chains.txt", "w") as table:
            table.write(f"{'chain':<6} {'length':>7} {'own':>6} {'inverts':>8}  route\n")
            for chain in chains:
                table.write(f"{chain.index:<6} {chain.length:>7} {len(chain.own_flops):>6} "
                            f"{'yes' if chain.inverted else 'no':>8}  {' '.join(chain.route)}\n")
        for chain in chains:
            print(f"{label}: chain {chain.index} traced, {chain.length} flops "
                  f"({len(chain.own_flops)} own), {'inverting' if chain.inverted else 'not inverting'}, "
                  f"through {' '.join(chain.route) or 'nothing'}")
        for problem in problems:
            print(f"{label}: {problem}")

        expected = [(chain.index, chain.length, chain.inverted) for chain in chains]
        listed = {}
        list_problems = []
        flop_check = None
        if arguments.chain_list:
            listed, list_problems = read_listed_chains(arguments.top, arguments.chain_list,
                                                       arguments.block_list, modules)
            found, pins = compare_with_list(modules, arguments.top, chains, listed)
            list_problems += found
            for problem in list_problems:
                print(f"{label}: {problem}")
            expected = [(index, len(flops), inverted) for index, (flops, inverted) in sorted(listed.items())]
            if len(pins) == sum(len(flops) for flops, _ in listed.values()):
                flop_check = write_flop_check(out_dir / f"{LIST_BENCH}.sv", arguments.top, listed, pins)
            print(f"{label}: chain list {arguments.chain_list}, "
                  f"{'flops checked at every shift' if flop_check else 'flops cannot be checked'}")
        else:
            print(f"{label}: no chain list given, flops not checked one by one")

        status, lines, log_path = simulate(arguments.top, netlists, expected, out_dir,
                                           arguments.time_limit, flop_check)
    except (NetlistError, OSError, UnicodeDecodeError) as error:
        print(f"{label}: FAIL, cannot check: {error}")
        return 1
    except (ValueError, IndexError) as error:
        print(f"{label}: FAIL, cannot check: netlist not understood ({error})")
        return 1

    results = {}
    for line in lines:
        match = re.match(r"^SCAN chain (\d+): (.*)$", line)
        if match:
            results[int(match.group(1))] = match.group(2)
            print(f"{label}: chain {match.group(1)} shifted: {match.group(2)}")
    flop_results = {}
    for line in lines:
        match = re.match(r"^SCAN flops chain (\d+): (\d+) flops, (\d+) of (\d+) shifts checked, (\d+) wrong, "
                         r"first at shift (-?\d+) position (-?\d+)$", line)
        if match:
            index, width, checked, total, wrong, shift, position = map(int, match.groups())
            # The compare after the last shift can fall behind the bench's $finish
            ok = wrong == 0 and total > 0 and checked >= total - 1
            text = f"{width} flops at each of {checked} shifts, {wrong} shifts wrong"
            if wrong:
                path = listed[index][0][position - 1][0] if 0 < position <= len(listed[index][0]) else ("?",)
                text += f", first at shift {shift}, position {position} ({'.'.join(path)})"
            elif not ok:
                text += f", but {total} shifts were run"
            flop_results[index] = ok
            print(f"{label}: chain {index} flops: {text}, {'ok' if ok else 'FAILED'}")
    passed = [index for index, text in results.items()
              if text.endswith(" ok") and (flop_check is None or flop_results.get(index))]
    summary = [line for line in lines if line.startswith("SCAN RESULT")]

    lengths = "/".join(str(length) for _, length, _ in expected)
    figure = f"{len(passed)} of {len(chains)} chains shift (lengths {lengths})"
    if flop_check:
        figure += f", {sum(len(flops) for flops, _ in listed.values())} flops checked against the list"
    reasons = []
    if not summary:
        reasons.append(f"the simulation did not finish (log {log_path})")
    elif status != 0:
        reasons.append(f"the simulation exited with {status} (log {log_path})")
    if problems:
        reasons.append(f"{len(problems)} differences from the stitch report or route")
    if arguments.chain_list and not flop_check:
        reasons.append("the flops of the list were not checked")
    elif flop_check and len(flop_results) != len(listed):
        reasons.append(f"the flop check reported {len(flop_results)} of {len(listed)} chains")
    if list_problems:
        reasons.append(f"{len(list_problems)} differences between the chain list and the netlist")
    if not reasons and len(passed) == len(chains):
        print(f"{label}: PASS, {figure}")
        return 0
    print(f"{label}: FAIL, {', '.join([figure] + reasons)}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
