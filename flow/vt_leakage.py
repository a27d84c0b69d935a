#!/usr/bin/env python3
# ===========================================================================
# vt_leakage.py : cell leakage by Vt from the Liberty files
# ===========================================================================
"""Sums the Liberty leakage of a layout's cells at each corner, with the SLVT part.

Usage: vt_leakage.py --lib-dir DIR --corners TT SS --design LABEL=DEF... [--report FILE]
"""

import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from layout_views import LayoutError, statements  # noqa: E402

GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
VTS = {"LVT": "L", "SLVT": "SL"}
MACROS = ("fakeram_256x64", "fakeregfile_128x64")
UNITS = {"1pW": 1e-6, "10pW": 1e-5, "100pW": 1e-4, "1nW": 1e-3, "1uW": 1.0, "1mW": 1e3}
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L)$")


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
def read_leakage(path):
    """Leakage of each cell in uW: the groups without a condition, else the mean of the conditional ones, else
    cell_leakage_power."""
    opener = gzip.open if str(path).endswith(".gz") else open
    unit = None
    cells = {}
    cell = None
    depth = 0
    cell_depth = None
    group = None
    plain = defaultdict(float)
    conditional = defaultdict(lambda: defaultdict(float))
    whole = {}
    with opener(path, "rt") as stream:
        for line in stream:
            text = line.strip()
            if unit is None:
                match = re.match(r'leakage_power_unit\s*:\s*"?([0-9a-zA-Z]+)"?\s*;', text)
                if match:
                    if match.group(1) not in UNITS:
                        raise LayoutError(f"{path}: leakage unit {match.group(1)} not known")
                    unit = UNITS[match.group(1)]
            match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text)
            if match and cell is None:
                cell, cell_depth = match.group(1), depth
            elif cell is not None and re.match(r"leakage_power\s*\(\s*\)\s*\{", text):
                group = {"value": None, "when": None, "depth": depth}
            elif cell is not None and group is None:
                match = re.match(r"cell_leakage_power\s*:\s*([-0-9.eE+]+)\s*;", text)
                if match:
                    whole[cell] = float(match.group(1))
            elif group is not None:
                match = re.match(r"value\s*:\s*([-0-9.eE+]+)\s*;", text)
                if match:
                    group["value"] = float(match.group(1))
                match = re.match(r'when\s*:\s*"([^"]*)"\s*;', text)
                if match:
                    group["when"] = match.group(1)
            depth += text.count("{") - text.count("}")
            if group is not None and depth <= group["depth"]:
                if group["value"] is None:
                    raise LayoutError(f"{path}: a leakage group of {cell} has no value")
                if group["when"] is None:
                    plain[cell] += group["value"]
                else:
                    conditional[cell][group["when"]] += group["value"]
                group = None
            if cell is not None and depth <= cell_depth:
                if cell in plain:
                    cells[cell] = plain[cell]
                elif conditional[cell]:
                    states = conditional[cell]
                    cells[cell] = sum(states.values()) / len(states)
                elif cell in whole:
                    cells[cell] = whole[cell]
                cell = None
    if unit is None:
        raise LayoutError(f"{path}: no leakage_power_unit")
    return {name: value * unit for name, value in cells.items()}


def corner_files(lib_dir, corner):
    files = []
    for vt in VTS:
        for group in GROUPS:
            found = sorted(Path(lib_dir).glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*"))
            if not found:
                raise LayoutError(f"no {group} {vt} library at {corner} in {lib_dir}")
            files.append(found[0])
    return files + [Path(lib_dir) / f"{macro}.lib" for macro in MACROS]


# ---------------------------------------------------------------------------
# Sums
# ---------------------------------------------------------------------------
def read_masters(path):
    masters = []
    for section, tokens in statements(path, {"COMPONENTS"}):
        if section == "COMPONENTS":
            masters.append(tokens[2])
    if not masters:
        raise LayoutError(f"{path} holds no components")
    return masters


def sums(masters, leakage):
    total = defaultdict(float)
    count = defaultdict(int)
    for master in masters:
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        if master not in leakage:
            raise LayoutError(f"no leakage for {master}")
        if master in MACROS:
            kind = "macro"
        else:
            match = FLAVOUR.search(master)
            if not match:
                raise LayoutError(f"{master} has no Vt suffix")
            kind = {"L": "LVT", "SL": "SLVT"}[match.group(1)]
        total[kind] += leakage[master]
        count[kind] += 1
    return total, count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--corners", nargs="+", default=["TT", "SS"])
    parser.add_argument("--design", nargs="+", required=True, help="LABEL=DEF")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    try:
        designs = []
        for item in arguments.design:
            label, _, path = item.partition("=")
            if not path or not Path(path).is_file():
                raise LayoutError(f"design {item}: no such DEF")
            designs.append((label, read_masters(path)))
        rows = []
        for corner in arguments.corners:
            leakage = {}
            for path in corner_files(arguments.lib_dir, corner):
                leakage.update(read_leakage(path))
            for label, masters in designs:
                total, count = sums(masters, leakage)
                cells = total["LVT"] + total["SLVT"]
                rows.append((corner, label, count["LVT"] + count["SLVT"], count["SLVT"], cells, total["SLVT"],
                             100.0 * total["SLVT"] / cells, total["macro"]))
    except (LayoutError, OSError, ValueError) as error:
        print(f"vt_leakage: ERROR {type(error).__name__}: {error}")
        return 2

    lines = [f"Cell leakage from the Liberty files; generated by flow/vt_leakage.py", "",
             f"{'corner':<7}{'design':<10}{'cells':>8}{'SLVT':>8}{'cells_uW':>12}{'SLVT_uW':>12}"
             f"{'SLVT_part':>11}{'macros_uW':>12}"]
    for corner, label, cells, slvt, power, slvt_power, part, macros in rows:
        lines.append(f"{corner:<7}{label:<10}{cells:>8}{slvt:>8}{power:>12.2f}{slvt_power:>12.2f}"
                     f"{part:>10.1f}%{macros:>12.2f}")
    for corner in arguments.corners:
        chosen = [row for row in rows if row[0] == corner]
        if len(chosen) == 2:
            change = chosen[1][4] - chosen[0][4]
            lines.append(f"{corner}: cell leakage of {chosen[1][1]} against {chosen[0][1]} {change:+.2f} uW"
                         f" ({100.0 * change / chosen[0][4]:+.1f}%)")
    text = "\n".join(lines)
    if arguments.report:
        Path(arguments.report).write_text(text + "\n")
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
