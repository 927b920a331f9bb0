#!/usr/bin/env python3
# ============================================================================
# check_slvt.py  SLVT share of a netlist or DEF
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PERCENT = 32.0

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
KEYWORDS = {"module", "macromodule", "input", "output", "inout", "wire", "reg", "tri", "assign",
            "supply0", "supply1", "parameter", "localparam", "defparam", "timescale"}

VERILOG_INSTANCE = re.compile(r"""
    ^\s*(?P<master>[A-Za-z_][A-Za-z0-9_$]*)
    \s*(?:\#\s*\(.*?\)\s*)?
    (?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
    \s*(?:\[[^\]]*\]\s*)?\(
""", re.S | re.X)


class UnreadableFile(Exception):
    pass


def verilog_masters(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    if not re.search(r"\bmodule\b", text):
        raise UnreadableFile("no module found")
    masters = []
    for statement in re.split(r";|\bendmodule\b", text):
        match = VERILOG_INSTANCE.match(statement)
        if match and match.group("master") not in KEYWORDS:
            masters.append(match.group("master"))
    return masters


def def_masters(text):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if section is None:
        raise UnreadableFile("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise UnreadableFile(f"COMPONENTS declares {section.group(1)} cells, {len(masters)} were read")
    return masters


def main():
    parser = argparse.ArgumentParser(description=f"Fail when over {LIMIT_PERCENT:g}% of standard cells are SLVT")
    parser.add_argument("files", nargs="+", help="Verilog netlists or DEF files")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="largest share in percent")
    arguments = parser.parse_args()

    failed = False
    for path in arguments.files:
        label = f"check_slvt {path}"
        try:
            text = Path(path).read_text()
            if re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M):
                masters = def_masters(text)
            else:
                masters = verilog_masters(text)
        except (OSError, UnicodeDecodeError, UnreadableFile) as error:
            print(f"{label}: FAIL, cannot read: {error}")
            failed = True
            continue

        flavours = Counter()
        physical = 0
        other = 0
        for master in masters:
            match = STANDARD_CELL.search(master)
            if match is None:
                other += 1
            elif PHYSICAL_ONLY.match(master):
                physical += 1
            else:
                flavours[match.group(1)] += 1
        cells = sum(flavours.values())
        if cells == 0:
            print(f"{label}: FAIL, cannot read: no standard cells found")
            failed = True
            continue

        share = 100.0 * flavours["SL"] / cells
        print(f"{label}: {flavours['L']} LVT, {flavours['R']} RVT, {flavours['SL']} SLVT; "
              f"{physical} fill, tap and decap cells and {other} other instances left out")
        figure = f"{flavours['SL']} of {cells} standard cells SLVT ({share:.1f}%, limit {arguments.limit:g}%)"
        if share > arguments.limit:
            print(f"{label}: FAIL, {figure}")
            failed = True
        else:
            print(f"{label}: PASS, {figure}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
