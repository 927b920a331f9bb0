#!/usr/bin/env python3
# ============================================================================
# bump_sources.py  Bump feed points of the top for sign-off
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

PITCH = 50.0
FIRST = 25.0
RAIL_SHIFT = {"VDD": 0.0, "VSS": 25.0}
PAD = 16.0
LAYER = "M9"
BEGIN = "# --- bump feed points: begin ---"
END = "# --- bump feed points: end ---"


class BadLayout(Exception):
    pass


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    special = re.search(r"^\s*SPECIALNETS\s+\d+\s*;(.*?)^\s*END\s+SPECIALNETS", text, re.S | re.M)
    if not (units and die and special):
        raise BadLayout(f"{path}: no UNITS, DIEAREA or SPECIALNETS")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    straps = {}
    for net_text in re.split(r"^\s*-\s+", special.group(1), flags=re.M)[1:]:
        net = net_text.split()[0]
        if net not in RAIL_SHIFT:
            continue
        # ROUTED or NEW M9 WIDTH + SHAPE STRIPE ( x y ) ( x y )
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", net_text):
            if layer != LAYER:
                continue
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            low, high = sorted((int(y1) / scale, int(y2) / scale))
            straps.setdefault(net, []).append((int(x1) / scale, low, high))
    return die_box, straps


def feed_points(die_box, straps, net):
    x_low, y_low, x_high, y_high = die_box
    points = []
    pads = 0
    row = 0
    while FIRST + row * PITCH < y_high:
        y = y_low + FIRST + row * PITCH
        column = 0
        while True:
            x = x_low + FIRST + RAIL_SHIFT[net] + column * PITCH
            if x - PAD / 2 >= x_high:
                break
            under = sorted(sx for sx, low, high in straps.get(net, [])
                           if abs(sx - x) < PAD / 2 and low <= y - PAD / 4 and high >= y + PAD / 4)
            # A pad off the die's edge may cover a single strap: its four
            # points then lie along that one.
            if len(under) >= 2:
                spots = [(sx, y + dy) for sx in (under[0], under[-1]) for dy in (-PAD / 4, PAD / 4)]
            elif len(under) == 1:
                spots = [(under[0], y + dy) for dy in (-3 * PAD / 8, -PAD / 8, PAD / 8, 3 * PAD / 8)]
            else:
                spots = []
            if spots:
                pads += 1
                points.extend(spots)
            column += 1
        row += 1
    return pads, points


def toml_block(def_path, entries):
    lines = [BEGIN,
             f"# Written by scripts/bump_sources.py from {def_path},",
             f"# four points on the {LAYER} straps under each {PAD:g} um pad of the bump grid."]
    for net, points in entries:
        lines.append(f"sources.{net} = [")
        for index in range(0, len(points), 4):
            group = points[index:index + 4]
            lines.append("  " + ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in group) + ",")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the bump feed points into a sign-off configuration")
    parser.add_argument("def_file", help="DEF of the top with its supply straps")
    parser.add_argument("--toml", required=True, help="configuration whose marked block is replaced")
    parser.add_argument("--bumps", type=int, required=True, help="bumps expected on each rail")
    parser.add_argument("--check", action="store_true",
                        help="compare the points with the marked block and write nothing")
    arguments = parser.parse_args()

    try:
        die_box, straps = read_def(arguments.def_file)
        entries = []
        for net in RAIL_SHIFT:
            pads, points = feed_points(die_box, straps, net)
            print(f"bump_sources: {net} {pads} bumps, {len(points)} feed points")
            if pads != arguments.bumps:
                raise BadLayout(f"{net} has {pads} bumps on {LAYER} straps, {arguments.bumps} expected")
            entries.append((net, points))
    except (OSError, BadLayout) as error:
        print(f"bump_sources: {error}", file=sys.stderr)
        return 1

    path = Path(arguments.toml)
    text = path.read_text()
    if BEGIN not in text or END not in text:
        print(f"bump_sources: {path} has no marked block", file=sys.stderr)
        return 1
    head, rest = text.split(BEGIN, 1)
    block, tail = rest.split(END, 1)

    # Another layout of the same grid, such as a speed grade's, must give
    # the same points as the block holds. Comment lines name the DEF and are
    # not compared.
    if arguments.check:
        def points_of(lines):
            return [line for line in lines if line.strip() and not line.lstrip().startswith("#")]
        written = points_of(block.splitlines())
        found = points_of(toml_block(arguments.def_file, entries).splitlines())
        if written != found:
            print(f"bump_sources: {arguments.def_file} gives other feed points than {path}", file=sys.stderr)
            return 1
        print(f"bump_sources: {arguments.def_file} gives the feed points of {path}")
        return 0

    path.write_text(head + toml_block(arguments.def_file, entries) + tail.lstrip("\n"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
