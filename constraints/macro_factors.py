#!/usr/bin/env python3
"""Derive the memories' corner factors from the kit's own cells.

The two memory macros have a typical view only (0.7 V, 25 C). Their timing at
the slow and fast corners is estimated by scaling that view as the kit's own
cells scale between corners. This script reads every delay table (cell_rise
and cell_fall) of the kit's INVBUF, SIMPLE, AO, OA and SEQ libraries of the
flip-flops' threshold voltage at TT, SS and FF, takes the ratio at each inner
table point (the first and last index of each axis left out), and writes:

  late at SS  = 95th percentile of SS/TT, times 1.05 (the cells' own OCV)
  early at FF = 5th percentile of FF/TT, times 0.95
  hold at SS  = the late SS factor, or the median SS/TT ratio of the
                rising-edge captures' hold constraints above 5 ps times 1.05,
                whichever is larger

rounded outwards to 0.01. The late SS factor scales the memories' delays and
their setup checks; the early FF factor scales their delays. Each bound that
the kit does not set keeps the 10% that sign-off asks of a typical-only view,
the hold checks at TT and FF included.

Usage:
  macro_factors.py --lib-dir DIR [--vt LVT] --out FILE      write the SDC
  macro_factors.py --lib-dir DIR [--vt LVT] --check FILE    fail if FILE differs
  macro_factors.py --lib-dir DIR [--vt LVT] --report FILE   also write the figures
"""

import argparse
import gzip
import math
import os
import re
import sys

FAMILIES = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
DELAY_TABLES = ("cell_rise", "cell_fall")
CHECK_TABLES = ("rise_constraint", "fall_constraint")
HOLD_TYPES = ("hold_rising",)   # captures on the rising edge, as the memories'
HOLD_FLOOR_PS = 5.0   # smaller hold constraints give no stable ratio
TIME_UNITS_PS = {"1ps": 1.0, "1ns": 1000.0}
MACROS = ["fakeram_256x64", "fakeregfile_128x64"]
CELL_OCV = 0.05       # the cells' own on-chip variation (the SDC's 5% derate)
TYPICAL_ONLY = 0.10   # sign-off's least derate on a typical-only view


def fail(msg):
    print("macro_factors: FAIL: " + msg, file=sys.stderr)
    sys.exit(1)


def find_lib(lib_dir, family, vt, corner):
    pat = re.compile(r"^asap7sc7p5t_%s_%s_%s_nldm_\d+\.lib(\.gz)?$" % (family, vt, corner))
    hits = sorted(f for f in os.listdir(lib_dir) if pat.match(f))
    if not hits:
        fail("no %s %s %s library in %s" % (family, vt, corner, lib_dir))
    # The oldest release of each library is the one the flow reads.
    return os.path.join(lib_dir, hits[0])


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as f:
        return f.read()


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tables(path, kinds=DELAY_TABLES):
    """Yield (key, index_1, index_2, values) for each table of the kinds."""
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    text = text.replace("\\\n", " ")
    toks = TOKEN.findall(text)
    stack = []          # (group name, argument)
    counters = [{}]     # per-level count of groups of each kind, for keys
    i = 0
    n = len(toks)
    attrs = None
    found = 0
    while i < n:
        t = toks[i]
        if t == "}":
            name, arg, body = stack.pop()
            counters.pop()
            if name in kinds:
                cell = next((a for (g, a, _) in stack if g == "cell"), None)
                pin = next((a for (g, a, _) in reversed(stack) if g == "pin"), None)
                tim = next((b for (g, a, b) in reversed(stack) if g == "timing"), None)
                if cell is None or pin is None or tim is None:
                    fail("%s: a %s table outside cell/pin/timing" % (path, name))
                if "values" not in body:
                    fail("%s: %s/%s has a table without values" % (path, cell, pin))
                key = (cell, pin, tim.get("#"), tim.get("related_pin", ""),
                       tim.get("timing_type", ""), tim.get("when", ""), name)
                found += 1
                yield key, body.get("index_1"), body.get("index_2"), body["values"]
            i += 1
            continue
        # group: NAME ( args ) {
        if i + 1 < n and toks[i + 1] == "(":
            j = i + 2
            args = []
            while j < n and toks[j] != ")":
                if toks[j] != ",":
                    args.append(toks[j].strip('"'))
                j += 1
            if j + 1 < n and toks[j + 1] == "{":
                count = counters[-1].get(t, 0)
                counters[-1][t] = count + 1
                body = {"#": count}
                stack.append((t, args[0] if args else "", body))
                counters.append({})
                i = j + 2
                continue
            # complex attribute: NAME ( args ) ;
            if stack:
                stack[-1][2][t] = args
            i = j + 1
            if i < n and toks[i] == ";":
                i += 1
            continue
        # simple attribute: NAME : value ;
        if i + 2 < n and toks[i + 1] == ":":
            if stack:
                stack[-1][2][t] = toks[i + 2].strip('"')
            i += 3
            if i < n and toks[i] == ";":
                i += 1
            continue
        i += 1
    if stack:
        fail("%s: unbalanced braces" % path)
    if found == 0:
        fail("%s: no %s tables" % (path, " or ".join(kinds)))


def numbers(strings):
    out = []
    for s in strings:
        for x in s.split(","):
            x = x.strip()
            if x:
                try:
                    out.append(float(x))
                except ValueError:
                    fail("not a number in a table: %r" % x)
    return out


def inner_points(index_1, index_2, values):
    i1 = numbers(index_1) if index_1 else [0.0]
    i2 = numbers(index_2) if index_2 else [0.0]
    v = numbers(values)
    if len(v) != len(i1) * len(i2):
        fail("table of %d values for %dx%d indices" % (len(v), len(i1), len(i2)))
    rows = range(1, len(i1) - 1) if len(i1) > 2 else range(len(i1))
    cols = range(1, len(i2) - 1) if len(i2) > 2 else range(len(i2))
    return {(r, c): v[r * len(i2) + c] for r in rows for c in cols}


def ratios(lib_dir, vt, corner):
    out = []
    points = 0
    tables_used = 0
    cells = set()
    for fam in FAMILIES:
        tt = {k: (a, b, v) for k, a, b, v in tables(find_lib(lib_dir, fam, vt, "TT"))}
        other = {k: (a, b, v) for k, a, b, v in tables(find_lib(lib_dir, fam, vt, corner))}
        # The cell names carry the Vt suffix, which is the same at each corner.
        if set(tt) != set(other):
            fail("%s %s: the %s library's delay tables differ from TT's (%d against %d)"
                 % (fam, vt, corner, len(other), len(tt)))
        for k in sorted(tt):
            a, b, v = tt[k]
            a2, b2, v2 = other[k]
            if (a, b) != (a2, b2):
                fail("%s: %s indices differ from TT's" % (corner, "/".join(map(str, k))))
            p = inner_points(a, b, v)
            q = inner_points(a2, b2, v2)
            tables_used += 1
            cells.add(k[0])
            for xy, t in p.items():
                if t <= 0 or q[xy] <= 0:
                    continue   # a non-positive delay has no ratio
                out.append(q[xy] / t)
                points += 1
    if not out:
        fail("no ratios for %s" % corner)
    return sorted(out), points, tables_used, len(cells)


def hold_ratios(lib_dir, vt, corner):
    """SS/TT ratios of the sequential cells' hold constraints above the floor."""
    def holds(path):
        return {k: (a, b, v) for k, a, b, v in tables(path, CHECK_TABLES) if k[4] in HOLD_TYPES}
    tt_path = find_lib(lib_dir, "SEQ", vt, "TT")
    unit = re.search(r'time_unit\s*:\s*"?(\w+)"?', read_text(tt_path))
    if not unit or unit.group(1) not in TIME_UNITS_PS:
        fail("%s: no time unit of %s" % (tt_path, " or ".join(TIME_UNITS_PS)))
    floor = HOLD_FLOOR_PS / TIME_UNITS_PS[unit.group(1)]
    tt = holds(tt_path)
    other = holds(find_lib(lib_dir, "SEQ", vt, corner))
    if not tt:
        fail("SEQ %s: no hold constraint tables at TT" % vt)
    if set(tt) != set(other):
        fail("SEQ %s: the %s library's hold tables differ from TT's (%d against %d)"
             % (vt, corner, len(other), len(tt)))
    out = []
    for k in sorted(tt):
        a, b, v = tt[k]
        a2, b2, v2 = other[k]
        if (a, b) != (a2, b2):
            fail("%s: %s indices differ from TT's" % (corner, "/".join(map(str, k))))
        p = numbers(v)
        q = numbers(v2)
        if len(p) != len(q):
            fail("%s: %s has %d values against TT's %d" % (corner, "/".join(map(str, k)), len(q), len(p)))
        for t, u in zip(p, q):
            if t > floor and u > 0:
                out.append(u / t)
    if not out:
        fail("SEQ %s: no hold constraint above %.0f ps" % (vt, HOLD_FLOOR_PS))
    return sorted(out)


def percentile(sorted_values, pct):
    """Nearest-rank percentile."""
    k = max(1, math.ceil(pct / 100.0 * len(sorted_values)))
    return sorted_values[k - 1]


def factors(lib_dir, vt):
    ss, ss_pts, ss_tabs, ss_cells = ratios(lib_dir, vt, "SS")
    ff, ff_pts, ff_tabs, ff_cells = ratios(lib_dir, vt, "FF")
    hold = hold_ratios(lib_dir, vt, "SS")
    fig = {
        "ss_median": percentile(ss, 50), "ss_p95": percentile(ss, 95),
        "ff_median": percentile(ff, 50), "ff_p5": percentile(ff, 5),
        "ss_points": ss_pts, "ff_points": ff_pts,
        "tables": ss_tabs, "cells": ss_cells,
        "hold_median": percentile(hold, 50), "hold_p5": percentile(hold, 5),
        "hold_p95": percentile(hold, 95), "hold_points": len(hold),
    }
    late_ss = math.ceil(fig["ss_p95"] * (1 + CELL_OCV) * 100 - 1e-9) / 100
    early_ff = math.floor(fig["ff_p5"] * (1 - CELL_OCV) * 100 + 1e-9) / 100
    # A factor that would ease the typical-only bar keeps the bar.
    late_ss = max(late_ss, 1 + TYPICAL_ONLY)
    early_ff = min(early_ff, 1 - TYPICAL_ONLY)
    hold_ss = math.ceil(fig["hold_median"] * (1 + CELL_OCV) * 100 - 1e-9) / 100
    fig["late_ss"] = late_ss
    fig["early_ff"] = early_ff
    fig["hold_ss"] = max(late_ss, hold_ss)
    return fig


def corner_table(fig):
    """Per corner: early delay, late delay, setup check, hold check."""
    lo = 1 - TYPICAL_ONLY
    hi = 1 + TYPICAL_ONLY
    return {
        "SS": (lo, fig["late_ss"], fig["late_ss"], fig["hold_ss"]),
        "TT": (lo, hi, hi, hi),
        "FF": (fig["early_ff"], hi, hi, hi),
    }


def sdc_text(fig, vt):
    t = corner_table(fig)
    both = tuple((min if i == 0 else max)(t[c][i] for c in t) for i in range(4))
    lines = []
    w = lines.append
    w("# ===========================================================================")
    w("# frb_macros.sdc : corner factors of the memories' typical-only timing")
    w("# ===========================================================================")
    w("# GENERATED by constraints/macro_factors.py from the kit's %s Liberty;" % vt)
    w("# do not edit. 'make macro-factors' writes it, and 'make check-macro-factors'")
    w("# fails while it differs from the script's result.")
    w("#")
    w("# Kit cells (%d cells, %d delay tables, inner points only):" % (fig["cells"], fig["tables"]))
    w("#   SS/TT delay ratio: median %.3f, 95th percentile %.3f (%d points)"
      % (fig["ss_median"], fig["ss_p95"], fig["ss_points"]))
    w("#   FF/TT delay ratio: median %.3f, 5th percentile %.3f (%d points)"
      % (fig["ff_median"], fig["ff_p5"], fig["ff_points"]))
    w("#   late at SS  = %.3f x %.2f = %.2f (delays and setup checks)"
      % (fig["ss_p95"], 1 + CELL_OCV, fig["late_ss"]))
    w("#   early at FF = %.3f x %.2f = %.2f (delays)"
      % (fig["ff_p5"], 1 - CELL_OCV, fig["early_ff"]))
    w("#   SS/TT hold constraint of the rising-edge captures above %.0f ps: median %.3f,"
      % (HOLD_FLOOR_PS, fig["hold_median"]))
    w("#     5th percentile %.3f, 95th percentile %.3f (%d points)"
      % (fig["hold_p5"], fig["hold_p95"], fig["hold_points"]))
    w("#   hold at SS  = larger of %.2f and %.3f x %.2f = %.2f (hold checks)"
      % (fig["late_ss"], fig["hold_median"], 1 + CELL_OCV, fig["hold_ss"]))
    w("#   every other bound keeps 10%.")
    w("#")
    w("# Sign-off times one corner a session and names it in SIGNOFF_CORNER; the")
    w("# project's sessions name theirs in the environment's TIMING_CORNER (the")
    w("# timing views', and the layout's from the clock tree on, in each corner's")
    w("# mode). A session that names no corner (the placement stages' and the")
    w("# hand-off views') takes the stricter factor of each kind.")
    w("#")
    w("#   corner  early delay  late delay  setup check  hold check")
    for c in ("SS", "TT", "FF"):
        w("#   %-6s  %11.2f  %10.2f  %11.2f  %10.2f" % ((c,) + t[c]))
    w("#   none    %11.2f  %10.2f  %11.2f  %10.2f" % both)
    w("")
    w("set frb_macro_corner \"\"")
    w("if {[info exists ::SIGNOFF_CORNER]} {")
    w("    set frb_macro_corner $::SIGNOFF_CORNER")
    w("} elseif {[info exists ::env(TIMING_CORNER)]} {")
    w("    set frb_macro_corner $::env(TIMING_CORNER)")
    w("}")
    w("switch -- $frb_macro_corner {")
    for c in ("SS", "TT", "FF"):
        w("    %s { set frb_macro_factors {%.2f %.2f %.2f %.2f} }" % ((c,) + t[c]))
    w("    default { set frb_macro_factors {%.2f %.2f %.2f %.2f} }" % both)
    w("}")
    w("lassign $frb_macro_factors frb_early frb_late frb_setup frb_hold")
    w("")
    w("# Memory views are typical only: their delays and checks are scaled here in")
    w("# place of a slow and a fast view (specification, timing budget).")
    w("foreach frb_macro {%s} {" % " ".join(MACROS))
    w("    set_timing_derate -early $frb_early -cell_delay [get_lib_cells */$frb_macro]")
    w("    set_timing_derate -late  $frb_late  -cell_delay [get_lib_cells */$frb_macro]")
    w("    set_timing_derate -late  $frb_setup -cell_check [get_lib_cells */$frb_macro]")
    w("    set_timing_derate -early $frb_hold  -cell_check [get_lib_cells */$frb_macro]")
    w("}")
    w("unset frb_macro frb_macro_corner frb_macro_factors frb_early frb_late frb_setup frb_hold")
    return "\n".join(lines) + "\n"


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--lib-dir", required=True)
    ap.add_argument("--vt", default="LVT")
    g = ap.add_mutually_exclusive_group(required=True)
    g.add_argument("--out")
    g.add_argument("--check")
    ap.add_argument("--report")
    a = ap.parse_args()
    if not os.path.isdir(a.lib_dir):
        fail("no library folder %s" % a.lib_dir)
    fig = factors(a.lib_dir, a.vt)
    text = sdc_text(fig, a.vt)
    if a.report:
        with open(a.report, "w") as f:
            for k in sorted(fig):
                f.write("%s\t%s\n" % (k, fig[k]))
    if a.out:
        with open(a.out, "w") as f:
            f.write(text)
        print("macro_factors: wrote %s (late SS %.2f, early FF %.2f, hold SS %.2f)"
              % (a.out, fig["late_ss"], fig["early_ff"], fig["hold_ss"]))
        return
    if not os.path.exists(a.check):
        fail("no file %s" % a.check)
    with open(a.check) as f:
        have = f.read()
    if have != text:
        fail("%s differs from the factors of the kit's %s Liberty (late SS %.2f, early FF %.2f, hold SS %.2f)"
             % (a.check, a.vt, fig["late_ss"], fig["early_ff"], fig["hold_ss"]))
    print("macro_factors: PASS %s matches (late SS %.2f, early FF %.2f, hold SS %.2f)"
          % (a.check, fig["late_ss"], fig["early_ff"], fig["hold_ss"]))


if __name__ == "__main__":
    main()
