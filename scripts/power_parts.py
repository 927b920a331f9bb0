#!/usr/bin/env python3
# ============================================================================
# power_parts.py  Sign-off power of one level by part
# ============================================================================

import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path
from types import SimpleNamespace

TOLERANCE_MW = 0.05


class Unusable(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================
TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+|\n', re.S)


def tokens_of(text):
    line = 1
    for match in TOKEN.finditer(text):
        word = match.group()
        if word.startswith("/*") or word == "\\\n":
            line += word.count("\n")
            continue
        if word == "\n":
            line += 1
            continue
        yield word, line


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unusable(f"cannot read {path}: {error}")
    words = list(tokens_of(text))
    top = Group("file", [])
    stack = [top]
    index = 0
    while index < len(words):
        word, line = words[index]
        if word == "}":
            if len(stack) == 1:
                raise Unusable(f"{path}:{line}: unbalanced brace")
            stack.pop()
            index += 1
            continue
        if word == ";":
            index += 1
            continue
        following = words[index + 1][0] if index + 1 < len(words) else ""

        # name : value ;
        if following == ":":
            values = []
            index += 2
            while index < len(words) and words[index][0] not in (";", "}") and words[index][1] == line:
                values.append(unquote(words[index][0]))
                index += 1
            stack[-1].attributes[word] = " ".join(values)
            continue

        # name ( arguments ) followed by a group, a semicolon or nothing
        if following == "(":
            arguments = []
            index += 2
            while index < len(words) and words[index][0] != ")":
                if words[index][0] != ",":
                    arguments.append(unquote(words[index][0]))
                index += 1
            index += 1
            if index < len(words) and words[index][0] == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes[word] = arguments
            continue
        raise Unusable(f"{path}:{line}: cannot read '{word}'")
    if len(stack) != 1:
        raise Unusable(f"{path}: ends inside a group")
    libraries = top.children("library")
    if len(libraries) != 1:
        raise Unusable(f"{path} holds {len(libraries)} libraries, not one")
    return libraries[0]


UNIT_SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


def scaled(number, unit, base):
    unit = unit.strip()
    if not unit.lower().endswith(base.lower()):
        raise Unusable(f"unit '{unit}' is not in {base}")
    prefix = unit[: -len(base)].lower()
    if prefix not in UNIT_SCALE:
        raise Unusable(f"unit '{unit}' has an unknown prefix")
    return float(number) * UNIT_SCALE[prefix]


def energy_scale(library, path):
    """Joules per table unit, as the timer takes it: capacitance unit times voltage unit squared."""
    capacitance = library.attributes.get("capacitive_load_unit")
    voltage = library.attributes.get("voltage_unit")
    if not isinstance(capacitance, list) or len(capacitance) != 2 or not isinstance(voltage, str):
        raise Unusable(f"{path} states no capacitive_load_unit or voltage_unit")
    match = re.fullmatch(r"\s*([\d.eE+-]+)\s*([a-zA-Z]+)\s*", voltage)
    if not match:
        raise Unusable(f"{path}: cannot read voltage_unit '{voltage}'")
    volts = scaled(match.group(1), match.group(2), "V")
    return scaled(capacitance[0], capacitance[1], "F") * volts * volts


def table_energy(power, pin, path):
    values = power.attributes.get("values")
    if values is None:
        return 0.0
    numbers = [float(word) for value in values for word in value.replace(",", " ").split()]
    if not numbers:
        raise Unusable(f"{path}: empty {power.kind} on pin {pin}")

    # Without the pin's slew from the timer, only a flat table gives one energy
    if max(numbers) - min(numbers) > 1e-9 * max(1.0, abs(max(numbers))):
        raise Unusable(f"{path}: {power.kind} of pin {pin} varies with slew or load, which this script does not model")
    return numbers[0]


def clock_pin_energies(path):
    """Each macro cell's clock pins and their mean energy per transition in joules."""
    library = parse_liberty(path)
    scale = energy_scale(library, path)
    cells = {}
    for cell in library.children("cell"):
        pins = cell.children("pin")
        pins += [pin for bus in cell.children("bus") for pin in bus.children("pin")]
        energies = {}
        for pin in pins:
            if pin.attributes.get("clock", "false").lower() != "true":
                continue
            for name in pin.arguments:
                energy = 0.0
                for power in pin.children("internal_power"):
                    if "when" in power.attributes:
                        raise Unusable(f"{path}: internal power of clock pin {name} has a when condition")
                    rise = [table_energy(table, name, path) for table in power.children("rise_power")]
                    fall = [table_energy(table, name, path) for table in power.children("fall_power")]
                    energy += (sum(rise) + sum(fall)) / 2.0
                energies[name] = energy * scale
        cells[cell.arguments[0]] = energies
    return cells


# ============================================================================
# Sign-off run
# ============================================================================
def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
        raise Unusable(f"cannot read {path}: {error}")
    if not isinstance(report, dict):
        raise Unusable(f"{path} holds no report")
    power = (report.get("checks") or {}).get("power")
    if not isinstance(power, dict):
        raise Unusable(f"{path} has no power check")
    figures = {}
    for name, entry in (power.get("figures") or {}).items():
        value = entry.get("value") if isinstance(entry, dict) else entry
        if isinstance(value, (int, float)) and not isinstance(value, bool):
            figures[name] = float(value)
    needed = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
              "macro_power_mw", "pad_power_mw"]
    missing = [name for name in needed if name not in figures]
    if missing:
        raise Unusable(f"{path}: the power check lacks {', '.join(missing)}")
    return report, power, figures


def finished_log(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unusable(f"cannot read {path}: {error}")
    if "SCRIPT FINISHED" not in text:
        raise Unusable(f"{path} did not finish")
    return text


def tcl_setting(text, name, path):
    match = re.search(r"^set ::so::%s (.*)$" % re.escape(name), text, re.M)
    if not match:
        raise Unusable(f"{path} sets no ::so::{name}")
    return re.findall(r'"([^"]*)"', match.group(1))


def moved(path, old_run, run):
    """A file of the run in the folder given, wherever the run was written."""
    if old_run and path.startswith(old_run + "/"):
        return run / path[len(old_run) + 1:]
    return Path(path)


def read_instances(path):
    rows = []
    try:
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
            if header != expected:
                raise Unusable(f"{path}: header is not {' '.join(expected)}")
            for number, line in enumerate(table, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(expected):
                    raise Unusable(f"{path}:{number}: {len(fields)} of {len(expected)} fields")
                try:
                    values = [float(field) * 1e3 for field in fields[2:]]
                except ValueError:
                    raise Unusable(f"{path}:{number}: a power is not a number")
                rows.append((fields[0], fields[1], *values))
    except OSError as error:
        raise Unusable(f"cannot read {path}: {error}")
    if not rows:
        raise Unusable(f"{path} holds no instance")
    return rows


def read_groups(text):
    groups = defaultdict(set)
    for line in text.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "GROUP":
            groups[words[1]].add(words[2])
    return groups


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path, wanted):
    densities = {}
    try:
        with open(path) as script:
            for line in script:
                match = ACTIVITY.match(line)
                if not match:
                    continue
                name = match.group(1).replace("\\[", "[").replace("\\]", "]")
                if name in wanted:
                    densities[name] = float(match.group(2))
    except (OSError, UnicodeDecodeError) as error:
        raise Unusable(f"cannot read {path}: {error}")
    return densities


# ============================================================================
# Configuration
# ============================================================================
def read_config(path, seen=None):
    seen = seen if seen is not None else set()
    path = Path(path)
    if path.resolve() in seen:
        return {}, []
    seen.add(path.resolve())
    try:
        config = tomllib.loads(path.read_text())
    except (OSError, UnicodeDecodeError, tomllib.TOMLDecodeError) as error:
        raise Unusable(f"cannot read {path}: {error}")
    allowances = dict((config.get("power") or {}).get("macro_mw") or {})
    macros = list(config.get("macro") or [])
    includes = config.get("include") or []
    for include in [includes] if isinstance(includes, str) else includes:
        more_allowances, more_macros = read_config(include, seen)
        allowances.update(more_allowances)
        macros += more_macros
    return allowances, macros


def own_run_power(cell, given, macros, run):
    """The power of a hardened block's own sign-off run, which sign-off adds for each instance."""
    if cell in given:
        report = Path(given[cell]) / "report.json"
    else:
        entry = next((macro for macro in macros if macro.get("name") == cell), {})
        report = Path(entry["report"]) if entry.get("report") else run.parent / cell / "report.json"
    if not report.exists():
        return None, report
    _, _, figures = read_report(report)
    return figures["power_mw"], report


# ============================================================================
# Parts
# ============================================================================
def split(arguments):
    run = Path(arguments.run).resolve()
    report, power_check, figures = read_report(arguments.report or run / "report.json")
    name = report.get("name") or run.name
    power_dir = run / "power"

    # What the power tool read
    power_script = (power_dir / "power.tcl").read_text() if (power_dir / "power.tcl").exists() else ""
    if not power_script:
        raise Unusable(f"{power_dir / 'power.tcl'} is missing")
    old_power_dir = (tcl_setting(power_script, "here", power_dir / "power.tcl") or [""])[0]
    old_run = str(Path(old_power_dir).parent) if old_power_dir else ""
    libraries = [moved(path, old_run, run) for path in tcl_setting(power_script, "libs", power_dir / "power.tcl")]
    annotate = tcl_setting(power_script, "annotate", power_dir / "power.tcl")
    if not annotate:
        raise Unusable(f"{power_dir / 'power.tcl'} names no activity file")
    activity_path = moved(annotate[0], old_run, run)
    finished_log(power_dir / "power.log")
    groups = read_groups(finished_log(power_dir / "clocks.log"))
    if not groups.get("clock") or not groups.get("sequential"):
        raise Unusable(f"{power_dir / 'clocks.log'} lists no clock or no sequential group")

    # Macro cells are those of the Liberty files that sign-off wrote next to the run
    clock_pins = {}
    for path in libraries:
        if path.resolve().parent == power_dir and path.name.startswith("macro"):
            clock_pins.update(clock_pin_energies(path))
    if not clock_pins:
        raise Unusable(f"{power_dir / 'power.tcl'} reads no macro Liberty")

    instances = read_instances(power_dir / "instances.tsv")
    config = arguments.config or Path("signoff") / f"{name}.toml"
    allowances, macros = read_config(config)
    given = dict(item.split("=", 1) for item in arguments.block_run)

    # Sign-off's outputs hold each instance's internal power but not its
    # pins, so each macro clock pin is taken from the macro's Liberty at the
    # density (transitions per second) that the power tool was given.
    wanted = {f"{instance}.{pin}" for instance, cell, *_ in instances if cell in clock_pins
              for pin in clock_pins[cell]}
    densities = read_activity(activity_path, wanted)
    unset = sorted(wanted - densities.keys())
    if unset:
        raise Unusable(f"{activity_path} has no activity for {len(unset)} macro clock pins, {unset[0]} first")

    sums = defaultdict(float)
    checks = defaultdict(float)
    per_cell = defaultdict(lambda: defaultdict(float))
    per_instance = defaultdict(list)
    moved_gates = []
    for instance, cell, internal, switching, leakage, total in instances:
        if cell in clock_pins:
            pins = sum(densities[f"{instance}.{pin}"] * energy for pin, energy in clock_pins[cell].items()) * 1e3
            if pins > internal + 1e-6:
                raise Unusable(f"{instance}: clock pins {pins:.4f} mW exceed the internal power {internal:.4f} mW")
            parts = per_cell[cell]
            parts["count"] += 1
            parts["clock pins"] += pins
            parts["other pins"] += total - pins - leakage
            parts["leakage"] += leakage
            per_instance[cell].append((pins, total - pins - leakage, leakage))
            checks["macro"] += total
            continue
        if instance in groups["clock"]:
            checks["clock"] += total
            sums["clock tree"] += total
        elif instance in groups["sequential"]:
            checks["sequential"] += total

            # A clock gate belongs to the tree even where it was counted as a register
            if cell.startswith("ICG"):
                moved_gates.append((instance, total))
                sums["clock tree"] += total
            else:
                sums["registers"] += total
        else:
            checks["combinational"] += total
            sums["other"] += total

    # Sign-off's allowance per macro instance, or a hardened block's own run
    adders = {}
    for cell, parts in per_cell.items():
        count = int(parts["count"])
        if cell in allowances:
            value = float(allowances[cell])
            adders[cell] = {"mw": value, "kind": "allowance", "label": f"sign-off allowance ({count} x {value:.2f} mW)"}
            continue
        value, source = own_run_power(cell, given, macros, run)
        if value is None:
            raise Unusable(f"{config} gives no power.macro_mw.{cell}, and {source} is missing")
        for note in power_check.get("notes") or []:
            match = re.search(r"each (\S+) counts with the ([\d.]+) mW of its own run", note)
            if match and match.group(1) == cell and abs(float(match.group(2)) - value) > 0.006:
                raise Unusable(f"sign-off counted {cell} at {match.group(2)} mW, but {source} gives {value:.2f} mW")
        adders[cell] = {"mw": value, "kind": "own run", "source": source,
                        "label": f"{cell} own run ({count} x {value:.2f} mW)"}
    for cell, adder in adders.items():
        checks["macro"] += adder["mw"] * per_cell[cell]["count"]

    return SimpleNamespace(name=name, power_check=power_check, figures=figures, per_cell=per_cell,
                           per_instance=per_instance, adders=adders, sums=sums, checks=checks,
                           moved_gates=moved_gates, activity_path=activity_path)


def main():
    parser = argparse.ArgumentParser(description="Split a sign-off run's power into macro, clock tree, register and other parts")
    parser.add_argument("run", help="sign-off run folder of one level (build/signoff/NAME)")
    parser.add_argument("--config", help="sign-off configuration of the level (default signoff/NAME.toml)")
    parser.add_argument("--report", help="report to read instead of the run's report.json")
    parser.add_argument("--block-run", action="append", default=[], metavar="CELL=DIR",
                        help="own sign-off run of a hardened block (default: beside RUN)")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_MW, help="largest mismatch in mW")
    arguments = parser.parse_args()
    if any("=" not in item for item in arguments.block_run):
        parser.error("--block-run takes CELL=DIR")

    try:
        result = split(arguments)
    except Unusable as error:
        print(f"power_parts: FAIL, {error}")
        return 1

    # Parts in print order
    rows = []
    for cell in sorted(result.per_cell):
        parts = result.per_cell[cell]
        count = int(parts["count"])
        for part in ("clock pins", "other pins", "leakage"):
            if abs(parts[part]) > 5e-4:
                rows.append((f"{cell} {part} ({count})", parts[part]))
        rows.append((result.adders[cell]["label"], result.adders[cell]["mw"] * count))
    for part in ("clock tree", "registers", "other"):
        rows.append((part, result.sums[part]))
    total = sum(value for _, value in rows)

    # Table
    width = max(len(label) for label, _ in rows + [("total", 0)])
    rule = f"{'-' * width}  {'-' * 8}  {'-' * 7}"
    text = next((item.get("text", "") for item in result.power_check.get("items") or [] if item.get("name") == "total"), "")
    print(f"{result.name} power by part, run {Path(arguments.run).resolve()}" + (f" ({text})" if text else ""))
    print()
    print(f"{'part':<{width}}  {'mW':>8}  {'share':>7}")
    print(rule)
    for label, value in rows:
        print(f"{label:<{width}}  {value:8.2f}  {100 * value / total:6.1f} %")
    print(rule)
    print(f"{'total':<{width}}  {total:8.2f}  {100.0:6.1f} %")
    print()

    for cell in sorted(result.per_instance):
        value = result.adders[cell]["mw"]
        shares = result.per_instance[cell]
        each = [sum(share) + value for share in shares]
        pins, others, leakage = (sum(column) / len(shares) for column in zip(*shares))
        spread = f" ({min(each):.2f} to {max(each):.2f})" if max(each) - min(each) > 0.005 else ""
        if result.adders[cell]["kind"] == "allowance":
            print(f"each {cell}: {sum(each) / len(each):.2f} mW{spread} = {pins:.2f} clock pins + "
                  f"{others:.2f} other pins + {leakage:.2f} leakage + {value:.2f} allowance")
        else:
            print(f"each {cell}: {sum(each) / len(each):.2f} mW{spread}, from {result.adders[cell]['source']}")
    own = result.sums["clock tree"] + result.sums["registers"] + result.sums["other"]
    print(f"own logic (clock tree, registers, other): {own:.2f} mW")
    if any(parts["clock pins"] for parts in result.per_cell.values()):
        print(f"macro clock pins: Liberty internal power of each clock pin at its density in {result.activity_path}")
    if result.moved_gates:
        print(f"clock gates in sign-off's sequential group, counted as clock tree: {len(result.moved_gates)}, "
              f"{sum(value for _, value in result.moved_gates):.3f} mW ({result.moved_gates[0][0]} first)")
    print()

    # Against sign-off's figures
    failures = []
    against = [("total", total, result.figures["power_mw"]),
               ("macros", result.checks["macro"], result.figures["macro_power_mw"]),
               ("clock group", result.checks["clock"], result.figures["clock_power_mw"]),
               ("sequential group", result.checks["sequential"], result.figures["sequential_power_mw"]),
               ("combinational group", result.checks["combinational"], result.figures["combinational_power_mw"]),
               ("pads", 0.0, result.figures["pad_power_mw"])]
    for label, ours, theirs in against:
        verdict = "ok" if math.isclose(ours, theirs, abs_tol=arguments.tolerance) else "MISMATCH"
        print(f"{label:<20} {ours:9.3f} mW, sign-off {theirs:9.3f} mW  {verdict}")
        if verdict != "ok":
            failures.append(f"{label} {ours:.2f} mW against sign-off's {theirs:.2f} mW")
    if failures:
        print(f"power_parts: FAIL, {'; '.join(failures)} (tolerance {arguments.tolerance:.2f} mW)")
        return 1
    print(f"power_parts: PASS, parts add up to sign-off's {result.figures['power_mw']:.2f} mW within {arguments.tolerance:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
