#!/usr/bin/env python3
"""Setup slack by class of path, from sign-off's own endpoint table.

Reads the sign-off run's timing table of one mode and corner (sta.tsv, one
'slack' row per endpoint with its worst path's start pin) and sums it up by
the class of the start point:

  (a) lane    a lane's descriptor SRAM (read data through the slot adder)
  (b) state   a bank's state macro (the one-cycle bin-state update)
  (c) other   every other start point

For each class: endpoints, the worst slack, endpoints that miss, their total
negative slack, and endpoints within NEAR ps. It judges nothing; it fails
only when the table is missing, unreadable or holds no setup rows.

Usage: path_classes.py SIGNOFF_OUT [--mode func] [--corner SS] [--near 50]
"""

import argparse
import os
import re
import sys

CLASSES = [
    ("(a) lane", re.compile(r"u_lane\.u_sram\.u_macro/")),
    ("(b) state", re.compile(r"u_bank\.u_state\.u_macro/")),
    ("(c) other", re.compile(r"")),
]


def fail(msg):
    print("path_classes: FAIL: " + msg, file=sys.stderr)
    sys.exit(1)


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("out", help="a sign-off run's output folder")
    ap.add_argument("--mode", default="func")
    ap.add_argument("--corner", default="SS")
    ap.add_argument("--near", type=float, default=50.0, help="ps")
    a = ap.parse_args()
    table = os.path.join(a.out, "timing", a.mode, a.corner, "sta.tsv")
    if not os.path.isfile(table):
        fail("no table %s" % table)
    figures = {name: [] for name, _ in CLASSES}
    rows = 0
    with open(table) as f:
        for number, line in enumerate(f, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1:3] != ["max", "setup"]:
                continue
            if len(fields) < 7:
                fail("%s:%d: a setup row of %d fields" % (table, number, len(fields)))
            try:
                slack_ps = float(fields[4]) * 1000.0
            except ValueError:
                fail("%s:%d: slack %r is not a number" % (table, number, fields[4]))
            start = fields[6]
            for name, pattern in CLASSES:
                if pattern.search(start):
                    figures[name].append(slack_ps)
                    break
            rows += 1
    if rows == 0:
        fail("no setup rows in %s" % table)
    print("path_classes: %s, mode %s at %s, %d endpoints" % (table, a.mode, a.corner, rows))
    print("%-10s %9s %10s %7s %12s %9s" % ("class", "endpoints", "worst ps", "missed", "total ps",
                                          "within %g" % a.near))
    for name, _ in CLASSES:
        v = figures[name]
        if not v:
            print("%-10s %9d %10s %7d %12.1f %9d" % (name, 0, "-", 0, 0.0, 0))
            continue
        missed = [x for x in v if x < 0]
        print("%-10s %9d %10.1f %7d %12.1f %9d" % (name, len(v), min(v), len(missed), sum(missed),
                                                   sum(1 for x in v if x < a.near)))


if __name__ == "__main__":
    main()
