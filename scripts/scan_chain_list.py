#!/usr/bin/env python3
# ============================================================================
# scan_chain_list.py  Scan chains of a routed netlist, flop by flop
# ============================================================================

import argparse
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import NetlistError, Tracer, plain_name, read_netlists  # noqa: E402

HEADER = """\
# Scan chains of {level} in shift order, traced from scan_in to scan_out
#
# Flop line:     chain position instance inverted
# Passage line:  chain position instance inverted pin
# Count line:    count chain flops own inverted
#
# position  place on the chain from scan_in, starting at 1. A passage line
#           through a block's chain gives the place of the block's first
#           flop (pin scan_in) or last flop (pin scan_out); the block's own
#           list gives the flops in between.
# inverted  1 where the value at the flop's SI, or at the block pin, is the
#           complement of the value applied at scan_in. In a count line, the
#           same at scan_out.
# own       flops of this level, without those inside blocks
"""


def chain_lines(chain):
    lines = []
    for step in chain.order:
        if step[0] == "flop":
            _, name, position, inverted = step
            lines.append(f"{chain.index:<7} {position:>8}  {plain_name(name):<72} {inverted}")
        else:
            kind, name, inner, position, inverted = step
            pin = f"{'scan_in' if kind == 'enter' else 'scan_out'}[{inner}]"
            lines.append(f"{chain.index:<7} {position:>8}  {plain_name(name):<72} {inverted:<8} {pin}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the scan chains of a routed netlist in shift order")
    parser.add_argument("netlist", help="routed netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level (txr_slice or txr_top)")
    parser.add_argument("--chains", type=int, required=True, help="scan chains of the level")
    parser.add_argument("--block", action="append", default=[],
                        help="routed netlist of a block that the level instantiates")
    parser.add_argument("--output", required=True, help="chain list to write")
    arguments = parser.parse_args()

    label = f"scan_chain_list {arguments.top}"
    output = Path(arguments.output)
    try:
        for path in [arguments.netlist] + arguments.block:
            if not Path(path).is_file():
                raise NetlistError(f"no netlist at {path}")
        modules = read_netlists([arguments.netlist])
        blocks = {}
        for path in arguments.block:
            found = read_netlists([path])
            blocks.update({name: path for name in found if name not in modules})
            modules.update(found)
        if arguments.top not in modules:
            raise NetlistError(f"{arguments.netlist} holds no module {arguments.top}")
        chains = Tracer(modules).chains(arguments.top, arguments.chains)
    except (NetlistError, OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        print(f"{label}: FAIL, cannot list: {error}")
        return 1

    used = sorted({step[1] for chain in chains for step in chain.order if step[0] != "flop"})
    masters = {instance.name: instance.master for instance in modules[arguments.top].instances}

    lines = [HEADER.format(level=arguments.top).rstrip("\n"), ""]
    lines.append(f"level    {arguments.top}")
    lines.append(f"source   {arguments.netlist}")
    for master in sorted({masters[name] for name in used}):
        lines.append(f"block    {master} {blocks.get(master, '-')}")
    lines.append(f"chains   {len(chains)}")
    lines.append("")
    lines.append(f"# chain  position  {'instance':<72} inverted pin")
    for chain in chains:
        lines += chain_lines(chain)
    lines.append("")
    lines.append("#     chain    flops     own  inverted")
    for chain in chains:
        lines.append(f"count {chain.index:<5} {chain.length:>8} {len(chain.own_flops):>7}  {chain.inverted}")

    output.parent.mkdir(parents=True, exist_ok=True)
    partial = output.with_name(output.name + ".partial")
    partial.write_text("\n".join(lines) + "\n")
    os.replace(partial, output)
    counts = ", ".join(f"{chain.index}: {chain.length}" for chain in chains)
    print(f"{label}: {output}, flops per chain {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
