#!/usr/bin/env python3
# ============================================================================
# ir_sum.py  Summed static IR drop of the slice and the top
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

LIMIT_PERCENT = 3.0
FIGURE = "ir_drop_pct"
DEFAULT_REPORTS = ["build/signoff/txr_slice/report.json", "build/signoff/txr_top/report.json"]


class MissingFigure(Exception):
    pass


def drop_of(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
        raise MissingFigure(f"cannot read {path}: {error}")
    if not isinstance(report, dict):
        raise MissingFigure(f"{path} holds no report")

    # The figure stands among the run's figures, and under its check
    value = (report.get("figures") or {}).get(FIGURE)
    if value is None:
        entry = ((report.get("checks") or {}).get("ir") or {}).get("figures", {}).get(FIGURE)
        value = entry.get("value") if isinstance(entry, dict) else entry
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise MissingFigure(f"{path} has no {FIGURE} figure")
    return report.get("name", Path(path).parent.name), float(value)


def main():
    parser = argparse.ArgumentParser(description=f"Fail when slice and top drop more than {LIMIT_PERCENT:g}% together")
    parser.add_argument("reports", nargs="*", default=DEFAULT_REPORTS, help="report.json of the slice, then of the top")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="largest sum in percent of the supply")
    arguments = parser.parse_args()
    if len(arguments.reports) != 2:
        parser.error("give the slice's report and the top's report")

    drops = []
    for path in arguments.reports:
        try:
            name, value = drop_of(path)
        except MissingFigure as error:
            print(f"ir_sum: FAIL, {error}")
            return 1
        print(f"ir_sum {name}: {value:.2f}% ({path})")
        drops.append(value)

    total = sum(drops)
    verdict = "PASS" if total <= arguments.limit else "FAIL"
    print(f"ir_sum: {verdict}, {drops[0]:.2f}% + {drops[1]:.2f}% = {total:.2f}% (limit {arguments.limit:.1f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
