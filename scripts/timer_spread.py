#!/usr/bin/env python3
# ============================================================================
# timer_spread.py  Flow slack against sign-off slack by endpoint class
# ============================================================================

import argparse
import re
import statistics
import sys
from pathlib import Path

# Classes of the top's endpoints and startpoints, first match wins
TOP_CLASSES = [
    ("refetch outputs", r"^refetch[01]_(valid|data\[\d+\])$"),
    ("csr_phase output", r"^csr_phase$"),
    ("miss_ready output", r"^miss_ready$"),
    ("inv_ready output", r"^inv_ready$"),
    ("AXI4-Lite outputs", r"^axil_"),
    ("scan outputs", r"^scan_out"),
]
START_CLASSES = [
    ("miss inputs", r"^miss_"),
    ("credit inputs", r"^refetch[01]_credit$"),
    ("completion inputs", r"^cpl_"),
    ("invalidation inputs", r"^inv_"),
    ("AXI4-Lite inputs", r"^axil_"),
    ("reset inputs", r"_rst_n$"),
    ("scan inputs", r"^scan_in"),
]


class BadInput(Exception):
    pass


def endpoint_class(end, start):
    for name, pattern in TOP_CLASSES:
        if re.search(pattern, end):
            return name
    for name, pattern in START_CLASSES:
        if re.search(pattern, start):
            return name
    if "/" not in end:
        return "other outputs"
    if "/" not in start:
        return "other inputs"
    return "register to register"


def read_flow(path, check):
    slacks = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("check\t"):
        raise BadInput(f"{path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 8:
            raise BadInput(f"{path}:{number}: {len(fields)} fields, 8 expected")
        if fields[0] == check:
            slacks[fields[3]] = (float(fields[2]), fields[4])
    if not slacks:
        raise BadInput(f"{path}: no {check} endpoint")
    return slacks


def read_signoff(path, check):
    # slack  max|min  setup|hold  group  slack_ns  endpoint  startpoint
    slacks = {}
    kind = "max" if check == "setup" else "min"
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) < 7:
            raise BadInput(f"{path}:{number}: a slack line with {len(fields)} fields")
        if fields[1] != kind:
            continue
        end = fields[5]
        value = float(fields[4]) * 1000.0
        if end not in slacks or value < slacks[end][0]:
            slacks[end] = (value, fields[6])
    if not slacks:
        raise BadInput(f"{path}: no {kind} slack line")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Compare endpoint slacks of the flow with those of sign-off")
    parser.add_argument("flow", help="endpoint table of flow/timer_spread.tcl")
    parser.add_argument("signoff", help="sta.tsv of the sign-off timing step of the same mode and corner")
    parser.add_argument("--check", choices=["setup", "hold"], default="setup")
    parser.add_argument("--window", type=float, default=150.0,
                        help="endpoints within this many ps of the worst sign-off slack of their class")
    parser.add_argument("--worst", type=int, default=3, help="endpoints listed for each class")
    parser.add_argument("--margin-window", type=float, default=100.0,
                        help="ends within this many ps of the worst sign-off slack of all, for the repair margin")
    arguments = parser.parse_args()

    try:
        flow = read_flow(arguments.flow, arguments.check)
        signoff = read_signoff(arguments.signoff, arguments.check)
    except (OSError, BadInput) as error:
        print(f"timer_spread: {error}", file=sys.stderr)
        return 1

    common = sorted(set(flow) & set(signoff))
    missing = len(signoff) - len(common)
    if len(common) < 0.95 * len(signoff):
        print(f"timer_spread: only {len(common)} of {len(signoff)} sign-off endpoints are in the flow's table",
              file=sys.stderr)
        return 1

    classes = {}
    for end in common:
        name = endpoint_class(end, signoff[end][1])
        classes.setdefault(name, []).append((signoff[end][0], flow[end][0], end))

    print(f"{arguments.check}: {len(common)} endpoints in both, {missing} of sign-off's not in the flow's table")
    print(f"{'class':24} {'ends':>6} {'worst sign-off':>15} {'worst flow':>11} "
          f"{'mean spread':>12} {'min':>8} {'max':>8}")
    rows = []
    for name, ends in sorted(classes.items()):
        worst = min(value for value, _, _ in ends)
        near = [(s, f, e) for s, f, e in ends if s <= worst + arguments.window]
        spreads = [s - f for s, f, _ in near]
        print(f"{name:24} {len(near):6d} {worst:15.1f} {min(f for _, f, _ in ends):11.1f} "
              f"{statistics.mean(spreads):12.1f} {min(spreads):8.1f} {max(spreads):8.1f}")
        rows.append((name, sorted(near)[:arguments.worst]))
    # The repair margin must cover the ends that the flow reads better than
    # sign-off among those that sign-off finds close to the worst.
    worst = min(signoff[end][0] for end in common)
    close = [signoff[end][0] - flow[end][0] for end in common if signoff[end][0] <= worst + arguments.margin_window]
    print(f"ends within {arguments.margin_window:g} ps of the worst sign-off slack ({worst:.1f} ps): {len(close)}, "
          f"mean spread {statistics.mean(close):.1f} ps, flow better than sign-off by up to {max(0.0, -min(close)):.1f} ps")
    print()
    print(f"{'endpoint':58} {'sign-off':>9} {'flow':>9} {'spread':>8}")
    for name, near in rows:
        for value, flow_value, end in near:
            print(f"{end[:58]:58} {value:9.1f} {flow_value:9.1f} {value - flow_value:8.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
