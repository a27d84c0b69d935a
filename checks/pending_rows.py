#!/usr/bin/env python3
# ===========================================================================
# pending_rows.py : figures of the project's rows in signoff/pending
# ===========================================================================
"""Reads the bounds that the project's own rows of signoff/pending carry.

A project row is a key without a colon, then its figures and its cause:

  KEY  ENTRY, ENTRY, ...: cause

and each entry is a design, the place that it measures and a figure with
its unit, as 'frb SS 39.9 ps', 'frb func_FF net3279 -71.6 mV' or
'frb case03 2.86 ps'. Rows with a colon in the key are sign-off's own and
are skipped. The checks judge each measurement against its entry, and a
row, or an entry, that names a miss that is no longer there fails too.

Usage: pending_rows.py bound --pending FILE --key KEY --design NAME --place PLACE...
prints the figure of one entry, or exits 1 when the row or entry is missing.
"""

import argparse
import re
import sys

KEYS = ("clock_tree", "crosstalk_setup", "crosstalk_glitch", "crosstalk_calibration")
UNITS = ("ps", "mV", "factor")
NUMBER = re.compile(r"^[-+]?[0-9]+(\.[0-9]+)?$")
# A measurement equal to its row within the row's rounding is no worse.
ROUNDING = {"ps": 0.05, "mV": 0.05, "factor": 0.005}


class RowError(Exception):
    pass


def read_rows(path):
    """KEY -> (figures text, cause) for the project's rows."""
    rows = {}
    try:
        text = open(path).read()
    except OSError as error:
        raise RowError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        if ":" in key:
            continue
        if key not in KEYS:
            raise RowError(f"{path}:{number}: unknown key '{key}', the project's keys are {', '.join(KEYS)}")
        if key in rows:
            raise RowError(f"{path}:{number}: a second row {key}")
        figures, colon, cause = reason.strip().partition(": ")
        if not colon or not cause.strip():
            raise RowError(f"{path}:{number}: row {key} wants 'ENTRY, ...: cause'")
        rows[key] = (figures, cause.strip())
    return rows


def entries(path, key):
    """(design, place, value, unit) of each entry of a row; [] without the row."""
    rows = read_rows(path)
    if key not in rows:
        return []
    out = []
    for text in rows[key][0].split(","):
        words = text.split()
        if len(words) < 4 or words[-1] not in UNITS or not NUMBER.match(words[-2]):
            raise RowError(f"{path}: row {key} has an entry '{text.strip()}' that is not "
                           f"'DESIGN PLACE... FIGURE UNIT' with a unit of {', '.join(UNITS)}")
        place = " ".join(words[1:-2])
        if any(entry[0] == words[0] and entry[1] == place for entry in out):
            raise RowError(f"{path}: row {key} names {words[0]} {place} twice")
        out.append((words[0], place, float(words[-2]), words[-1]))
    return out


def design_entries(path, key, design):
    """place -> (value, unit) for one design's entries of a row."""
    return {place: (value, unit) for name, place, value, unit in entries(path, key) if name == design}


def worse(measured, bound, unit, larger_is_worse):
    """Whether a measurement is worse than its row beyond the row's rounding."""
    if larger_is_worse:
        return measured > bound + ROUNDING[unit]
    return measured < bound - ROUNDING[unit]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("step", choices=["bound"])
    parser.add_argument("--pending", required=True)
    parser.add_argument("--key", required=True, choices=KEYS)
    parser.add_argument("--design", required=True)
    parser.add_argument("--place", required=True, nargs="+")
    args = parser.parse_args()
    place = " ".join(args.place)
    try:
        found = design_entries(args.pending, args.key, args.design)
    except RowError as error:
        print(f"pending_rows: ERROR {error}")
        return 2
    if place not in found:
        print(f"pending_rows: no entry {args.design} {place} in the row {args.key} of {args.pending}")
        return 1
    value, unit = found[place]
    print(f"{value} {unit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
