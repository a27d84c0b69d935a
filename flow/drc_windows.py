#!/usr/bin/env python3
# ===========================================================================
# drc_windows.py : DRC windows covered by sign-off's draws
# ===========================================================================
"""Counts the die's DRC windows that sign-off's draws have checked.

Each draw leaves its clipped windows as drc/windowN.gds. Long straps, rails
and the die's outline are kept whole in them, so a window is placed on the
die's grid of windows by the centre of its shapes on the first of the via
layers given that has any, which are cut at the window's edge. The grid must
be given as it is in sign-off's note (22 by 14 on this die).

Usage: drc_windows.py --die-width UM --die-height UM --columns N --rows M
                      --out FILE DRAW_DIR ...
"""

import argparse
import glob
import os
import sys

import klayout.db as kdb


def fail(message):
    sys.exit(f"drc_windows: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die-width", type=float, required=True)
    parser.add_argument("--die-height", type=float, required=True)
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layers", nargs="+", default=["21/0", "25/0", "35/0", "45/0"])
    parser.add_argument("draws", nargs="+")
    args = parser.parse_args()

    covered = {}
    lines = []
    for draw in args.draws:
        files = sorted(glob.glob(os.path.join(draw, "drc", "window*.gds")))
        if not files:
            fail(f"{draw} holds no drc/window*.gds")
        cells = set()
        for path in files:
            layout = kdb.Layout()
            layout.read(path)
            top = layout.top_cell()
            if top is None:
                fail(f"{path} has no top cell")
            box = None
            for name in args.layers:
                number, datatype = (int(value) for value in name.split("/"))
                index = layout.find_layer(number, datatype)
                if index is not None and not top.bbox_per_layer(index).empty():
                    box = top.bbox_per_layer(index).to_dtype(layout.dbu)
                    break
            if box is None:
                fail(f"{path} has no shape on {' '.join(args.layers)}")
            column = int(box.center().x / args.die_width * args.columns)
            row = int(box.center().y / args.die_height * args.rows)
            if not (0 <= column < args.columns and 0 <= row < args.rows):
                fail(f"{path} lies off the die at {box.center()}")
            cells.add((column, row))
        new = len(cells - set(covered))
        for cell in cells:
            covered.setdefault(cell, os.path.basename(os.path.normpath(draw)))
        lines.append(f"{draw}: {len(files)} windows, {new} not checked before, {len(covered)} in all")

    total = args.columns * args.rows
    missing = [(c, r) for r in range(args.rows) for c in range(args.columns) if (c, r) not in covered]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n\n")
        out.write(f"{len(covered)} of {total} windows checked, {len(missing)} never checked\n\n")
        out.write("Map, row 13 at the north edge: # checked, . never checked\n")
        for r in reversed(range(args.rows)):
            out.write("".join("#" if (c, r) in covered else "." for c in range(args.columns)) + "\n")
        out.write("\nNever checked (column, row from the south-west corner):\n")
        out.write(" ".join(f"({c},{r})" for c, r in missing) + "\n")
    print("\n".join(lines))
    print(f"{len(covered)} of {total} windows checked, {len(missing)} never checked")


if __name__ == "__main__":
    main()
