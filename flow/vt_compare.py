#!/usr/bin/env python3
# ===========================================================================
# vt_compare.py : layout unchanged but for the swapped cells' masters
# ===========================================================================
"""Fails unless two DEFs differ only in the masters of the listed swapped cells.

Usage: vt_compare.py BEFORE.def AFTER.def CELLS.tsv

Every line must match, but for the component lines of the cells that CELLS
lists as swapped, whose master may only change from an SLVT cell to its
LVT twin. Placement, orientation and every wire are then the same.
"""

import re
import sys
from itertools import zip_longest
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(\s.*)$")


def swapped_cells(path):
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    if not lines:
        raise ValueError(f"{path} is empty")
    head = lines[0].split("\t")
    column = {name: index for index, name in enumerate(head)}
    if "instance" not in column or "result" not in column:
        raise ValueError(f"{path} has the columns {head}")
    return {fields[column["instance"]] for fields in (line.split("\t") for line in lines[1:])
            if fields[column["result"]] == "swapped"}


def main():
    if len(sys.argv) != 4:
        print(__doc__.split("\n\n")[1])
        return 2
    before, after, cells = sys.argv[1:]
    try:
        swapped = swapped_cells(cells)
        seen = set()
        others = []
        lines = 0
        with open(before) as old, open(after) as new:
            for number, (left, right) in enumerate(zip_longest(old, new), 1):
                lines = number
                if left == right:
                    continue
                if left is None or right is None:
                    others.append(f"line {number}: one file ends first")
                    break
                match_left, match_right = COMPONENT.match(left), COMPONENT.match(right)
                if (match_left and match_right and match_left.group(1) == match_right.group(1)
                        and match_left.group(1) in swapped and match_left.group(3) == match_right.group(3)
                        and match_left.group(2).endswith("_ASAP7_75t_SL")
                        and match_right.group(2) == match_left.group(2)[:-len("SL")] + "L"):
                    seen.add(match_left.group(1))
                    continue
                others.append(f"line {number}: {left.strip()[:90]} | {right.strip()[:90]}")
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"vt_compare: ERROR {type(error).__name__}: {error}")
        return 2

    missing = swapped - seen
    for line in others[:10]:
        print(f"  {line}")
    for name in sorted(missing)[:10]:
        print(f"  {name} is listed as swapped but keeps its master")
    if others or missing or not swapped:
        print(f"vt_compare: FAIL {len(others)} other differences, {len(missing)} listed cells unchanged, "
              f"{len(seen)} cells swapped, {lines} lines")
        return 1
    print(f"vt_compare: PASS {len(seen)} cells changed from SLVT to LVT in place, "
          f"nothing else differs in {lines} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
