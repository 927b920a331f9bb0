#!/usr/bin/env python3
# ============================================================================
# make_test_netlist.py  Test netlists for the scan shift check
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_shift import NetlistError, Tracer, plain_name, read_netlists  # noqa: E402

PLAIN_FLOP = re.compile(r"^DFFHQNx(\d+)_ASAP7_75t_(\w+)$")


# ============================================================================
# Netlist writing
# ============================================================================
def name_text(name):
    return name + " " if name.startswith("\\") else name


def bit_text(bit):
    name, index = bit
    if name.startswith("'"):
        return "1'b" + name[1:]
    return name_text(name) if index is None else f"{name_text(name)}[{index}]"


def expression_text(bits):
    if len(bits) == 1:
        return bit_text(bits[0])
    return "{" + ", ".join(bit_text(bit) for bit in bits) + "}"


def write_module(module):
    lines = [f"module {module.name} ({', '.join(module.ports)});"]
    for kind, name, bounds in module.declarations:
        width = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
        lines.append(f"  {kind}{width} {name_text(name)};")
    for left, right in module.assigns:
        for bit_left, bit_right in zip(left, right):
            lines.append(f"  assign {bit_text(bit_left)} = {bit_text(bit_right)};")
    for instance in module.instances:
        pins = ", ".join(f".{pin}({expression_text(bits) if bits else ''})"
                         for pin, bits in instance.pins.items())
        lines.append(f"  {instance.master} {name_text(instance.name)} ({pins});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def new_wire(module, name):
    module.declarations.append(("wire", name, None))
    return (name, None)


# ============================================================================
# Stitching
# ============================================================================
# Flops are swapped and chained in name order, not by location. A chain whose
# scan_in already feeds something (a block's chains at the top) is inserted
# in front of it. Otherwise it ends at scan_out, whose old driver is cut off.
def stitch(module, chain_count, report_path):
    scan_enable = ("scan_en", None)
    flops = []
    for instance in module.instances:
        match = PLAIN_FLOP.match(instance.master)
        if match and "stage1_q" not in instance.name:
            instance.master = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
            instance.pins["SE"] = [scan_enable]
            flops.append(instance)
    flops.sort(key=lambda instance: instance.name)
    if len(flops) < chain_count:
        raise NetlistError(f"{len(flops)} flops for {chain_count} chains")

    rows = []
    for chain in range(chain_count):
        group = flops[len(flops) * chain // chain_count:len(flops) * (chain + 1) // chain_count]
        start = module.root(("scan_in", chain))
        end = module.root(("scan_out", chain))
        sinks = [(instance, pin, position) for instance in module.instances
                 for pin, bits in instance.pins.items()
                 for position, bit in enumerate(bits) if module.root(bit) == start]

        previous = ("scan_in", chain)
        for flop in group:
            flop.pins["SI"] = [previous]
            if not flop.pins.get("QN"):
                flop.pins["QN"] = [new_wire(module, f"scan_link_{len(module.declarations)}")]
            previous = flop.pins["QN"][0]

        if sinks:
            for instance, pin, position in sinks:
                instance.pins[pin][position] = previous
        else:
            for instance in module.instances:
                for pin, bits in instance.pins.items():
                    for position, bit in enumerate(bits):
                        if module.root(bit) == end:
                            bits[position] = new_wire(module, f"scan_stub_{chain}_{position}")
            module.assigns.append(([("scan_out", chain)], [previous]))
        rows.append((chain, len(group), plain_name(group[0].name), plain_name(group[-1].name)))

    with open(report_path, "w") as report:
        report.write(f"{'chain':<6} {'length':>8}  {'first':<40} last\n")
        for chain, length, first, last in rows:
            report.write(f"{chain:<6d} {length:8d}  {first:<40} {last}\n")


# ============================================================================
# Faults
# ============================================================================
def cut_scan_enable(modules, module, chain_count, chain):
    """Ties the scan enable of the middle flop of a chain low"""
    flops = Tracer(modules).chains(module.name, chain_count)[chain].own_flops
    if not flops:
        raise NetlistError(f"chain {chain} of {module.name} has no flop of its own")
    target = flops[len(flops) // 2]
    for instance in module.instances:
        if instance.name == target:
            instance.pins["SE"] = [("'0", None)]
            return plain_name(target)
    raise NetlistError(f"{plain_name(target)} not found")


def main():
    parser = argparse.ArgumentParser(description="Stitch a netlist for testing, or break a chain")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of an instantiated block")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", help="chain report written when stitching")
    parser.add_argument("--cut-scan-enable", type=int, metavar="CHAIN",
                        help="leave the netlist's chains and tie one flop of CHAIN out of shift")
    arguments = parser.parse_args()

    try:
        modules = read_netlists([arguments.netlist] + arguments.block)
        module = modules[arguments.top]
        if arguments.cut_scan_enable is not None:
            name = cut_scan_enable(modules, module, arguments.chains, arguments.cut_scan_enable)
            print(f"make_test_netlist: scan enable of {name} tied low")
        else:
            stitch(module, arguments.chains, arguments.report or arguments.output + ".chains.txt")
            print(f"make_test_netlist: {arguments.top} stitched into {arguments.chains} chains")
    except (NetlistError, KeyError) as error:
        print(f"make_test_netlist: {error}")
        return 1
    Path(arguments.output).write_text(write_module(module))
    return 0


if __name__ == "__main__":
    sys.exit(main())
