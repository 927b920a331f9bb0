#!/usr/bin/env python3
# ============================================================================
# spare_flop_links.py  Clock leaf, tie and scan link of spare flops
# ============================================================================
"""Spare flops behind a clock gate, with their scan links."""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}
PASSING = re.compile(r"^(BUF|INV|HB|CKINV)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"spare_flop_links: FAIL, cannot read {path}: {error}")
    start = text.find("module txr_top")
    if start < 0:
        sys.exit(f"spare_flop_links: FAIL, no module txr_top in {path}")
    body = text[start:text.find("endmodule", start)]

    cells = {}
    drivers = {}
    loads = defaultdict(list)
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = plain(name)
        connections = {pin: plain(net) for pin, net in CONNECTION.findall(pins) if net.strip()}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, drivers, loads


def clock_root(net, cells, drivers):
    """Walk back through clock buffers to the gate or port that starts the net."""
    hops = 0
    while net in drivers:
        name, pin = drivers[net]
        master, connections = cells[name]
        if not PASSING.match(master):
            return f"{name}/{pin}", hops
        net = connections.get("A", "")
        hops += 1
    return f"port {net}", hops


def scan_reach(net, cells, loads):
    """Sinks of a net past buffers and inverters, with the cells passed."""
    reached = []
    stack = [(net, 0)]
    while stack:
        net, passed = stack.pop()
        for name, pin in loads.get(net, []):
            master, connections = cells[name]
            if PASSING.match(master):
                outputs = [n for p, n in connections.items() if p in OUTPUT_PINS]
                stack.extend((n, passed + 1) for n in outputs)
            else:
                reached.append((name, pin, master, passed))
    return reached


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed netlist of the top")
    parser.add_argument("--gate", default="u_csr_clock_gate.u_icg",
                        help="clock gate whose flops are listed")
    parser.add_argument("--points", help="points.txt of the sign-off equivalence check")
    args = parser.parse_args()

    cells, drivers, loads = read_netlist(args.netlist)
    undecided = set()
    if args.points:
        try:
            for line in open(args.points):
                words = line.split()
                if words[:2] == ["undecided", "registers"]:
                    undecided.add(words[2])
        except OSError as error:
            sys.exit(f"spare_flop_links: FAIL, cannot read {args.points}: {error}")

    rows = []
    for name in sorted(cells):
        master, connections = cells[name]
        if not (name.startswith("spare_") and master.startswith("SDF")):
            continue
        root, _ = clock_root(connections.get("CLK", ""), cells, drivers)
        if not root.startswith(args.gate + "/"):
            continue
        tie_net = connections.get("D", "")
        tie = drivers.get(tie_net, ("none", ""))[0]
        sinks = scan_reach(connections.get("QN", ""), cells, loads)
        if len(sinks) == 1:
            sink, pin, sink_master, passed = sinks[0]
            kind = "spare" if sink.startswith("spare_") else ("slice" if sink_master == "txr_slice" else "functional")
            reach = f"{sink}/{pin}"
        else:
            kind, reach, passed = f"{len(sinks)} sinks", ", ".join(f"{s}/{p}" for s, p, _, _ in sinks) or "-", 0
        verdict = "-" if not args.points else ("undecided" if name in undecided else "decided")
        rows.append((name, verdict, connections.get("CLK", ""), tie, kind, passed, reach))

    if not rows:
        sys.exit(f"spare_flop_links: FAIL, no spare flop behind {args.gate}")
    missing = undecided - {row[0] for row in rows}
    if missing:
        sys.exit(f"spare_flop_links: FAIL, undecided flops not found behind the gate: {', '.join(sorted(missing))}")

    header = ("flop", "equiv", "clock leaf", "D tie", "QN drives", "buffers", "scan input reached")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())

    print()
    groups = defaultdict(lambda: defaultdict(int))
    for row in rows:
        groups[row[1]][row[4]] += 1
    for verdict in sorted(groups):
        counts = ", ".join(f"{count} {kind}" for kind, count in sorted(groups[verdict].items()))
        print(f"{verdict}: {sum(groups[verdict].values())} flops, QN to {counts}")
    leaves = sorted({row[2] for row in rows})
    ties = sorted({row[3] for row in rows})
    print(f"clock leaves: {', '.join(leaves)}")
    print(f"tie cells: {len(ties)}, own island's for {sum(1 for r in rows if r[3].rsplit('_', 1)[0] == r[0].rsplit('_', 1)[0])} of {len(rows)} flops")


if __name__ == "__main__":
    main()
