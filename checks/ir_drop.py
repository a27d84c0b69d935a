#!/usr/bin/env python3
# ===========================================================================
# ir_drop.py : sign-off's static drop beside the flow's estimate
# ===========================================================================
"""Prints the static drop of each rail from sign-off and from the flow.

Usage: ir_drop.py REPORT_JSON FLOW_REPORTS LIMITS_TOML [--supply 0.63] [--rails VDD VSS]

REPORT_JSON is sign-off's report; its ir check must hold an item drop/RAIL
for each rail. FLOW_REPORTS holds the flow's ir_RAIL.csv voltage files. The
verdict follows sign-off's figure against the limit in LIMITS_TOML; the
flow's estimate is printed beside it and not judged.
"""

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

ITEM = re.compile(r"^([-+\d.eE]+) ?% \(at most ([-+\d.eE]+)\), ([-+\d.eE]+) mV at (\S+) \(([^)]*)\)")


def flow_drop(folder, rail, supply):
    """Worst drop in mV and percent, and its instance, from a voltage file of the flow."""
    path = Path(folder) / f"ir_{rail}.csv"
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        raise ValueError(f"{path} has no rows")
    ground = rail.upper().startswith(("VSS", "GND"))
    if ground:
        worst = max(rows, key=lambda row: float(row["Voltage"]))
        drop = float(worst["Voltage"])
    else:
        worst = min(rows, key=lambda row: float(row["Voltage"]))
        drop = supply - float(worst["Voltage"])
    return 1e3 * drop, 100.0 * drop / supply, worst["Instance"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("flow_reports")
    parser.add_argument("limits")
    parser.add_argument("--supply", type=float, default=0.63, help="supply of the flow's estimate, volts")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    arguments = parser.parse_args()

    misses = []
    rows = []
    try:
        with open(arguments.limits, "rb") as stream:
            limit = float(tomllib.load(stream)["limits"]["ir_drop_pct"])
        with open(arguments.report) as stream:
            report = json.load(stream)
        check = report.get("checks", {}).get("ir")
        if check is None:
            raise KeyError(f"{arguments.report} has no ir check (not run: {'ir' in report.get('not_run', [])})")
        items = {item["name"]: item for item in check.get("items", [])}
        for rail in arguments.rails:
            item = items.get(f"drop/{rail}")
            if item is None:
                raise KeyError(f"the ir check has no item drop/{rail}; items: {', '.join(items) or 'none'}")
            match = ITEM.match(item["text"])
            if item["status"] == "error" or not match:
                raise ValueError(f"drop/{rail} gave no figure: {item['status']}: {item['text']}")
            percent, _, millivolts, where = float(match.group(1)), match.group(2), float(match.group(3)), match.group(4)
            flow_mv, flow_percent, flow_where = flow_drop(arguments.flow_reports, rail, arguments.supply)
            rows.append((rail, percent, millivolts, where, flow_percent, flow_mv, flow_where))
            if percent > limit:
                misses.append(f"{rail} {percent:.2f}% over {limit:g}%")
    except (OSError, KeyError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"ir_drop: ERROR {type(error).__name__}: {error}")
        return 2

    print(f"  {'rail':6} {'sign-off %':>10} {'mV':>8}  {'flow %':>8} {'mV':>8}  worst instances (sign-off, flow)")
    for rail, percent, millivolts, where, flow_percent, flow_mv, flow_where in rows:
        print(f"  {rail:6} {percent:10.3f} {millivolts:8.2f}  {flow_percent:8.3f} {flow_mv:8.2f}  {where}, {flow_where}")
    print(f"  sign-off's verdict on ir: {check.get('status')}; the flow's estimate is at {arguments.supply:g} V")
    worst = max(rows, key=lambda row: row[1])
    verdict = "FAIL" if misses else "PASS"
    print(f"ir_drop: {verdict} worst {worst[1]:.3f}% on {worst[0]} at sign-off (at most {limit:g}%), "
          f"flow estimate {max(r[4] for r in rows):.3f}%" + (f"; {'; '.join(misses)}" if misses else ""))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
