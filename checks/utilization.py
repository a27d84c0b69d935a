#!/usr/bin/env python3
# ===========================================================================
# utilization.py : core utilization at the floorplan and at the end
# ===========================================================================
"""Fails when the floorplan's utilization is off the plan's 52%.

Usage: utilization.py FLOORPLAN_DEF FINAL_DEF LEF... [--target 52] [--tolerance 1]

Utilization is the area of standard cells and macros over the core, the
box of the rows. Fill, decap and tap cells are left out; the figure with
taps is printed beside it, since sign-off counts them. The final figure is
printed and not judged.
"""

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_views import Design, Library, LayoutError  # noqa: E402


def areas(design, library):
    """Areas in um2 by kind: cells, macros, taps, fill, and the core's."""
    rows = design.core()
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    sums = Counter()
    counts = Counter()
    for name, component in design.components.items():
        master = library.macros.get(component["master"])
        if master is None or master["size"] is None:
            raise LayoutError(f"no LEF size for {component['master']} ({name})")
        kind = master["class"]
        if kind.startswith("BLOCK"):
            group = "macros"
        elif "WELLTAP" in kind or "ENDCAP" in kind:
            group = "taps"
        elif "SPACER" in kind:
            group = "fill"
        else:
            group = "cells"
        sums[group] += master["size"][0] * master["size"][1]
        counts[group] += 1
    width = (core[2] - core[0]) / design.dbu
    tall = (core[3] - core[1]) / design.dbu
    return sums, counts, width * tall, (width, tall)


def figures(label, path, library):
    design = Design(path)
    sums, counts, core_area, (width, tall) = areas(design, library)
    used = 100.0 * (sums["cells"] + sums["macros"]) / core_area
    with_taps = 100.0 * (sums["cells"] + sums["macros"] + sums["taps"]) / core_area
    print(f"  {label}: core {width:.3f} x {tall:.3f} um ({core_area:.1f} um2), {counts['cells']} cells "
          f"{sums['cells']:.1f} um2, {counts['macros']} macros {sums['macros']:.1f} um2, "
          f"{counts['taps']} taps {sums['taps']:.1f} um2, {counts['fill']} fill and decap left out; "
          f"utilization {used:.2f}% ({with_taps:.2f}% with taps)")
    return used, with_taps


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("floorplan_def")
    parser.add_argument("final_def")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--target", type=float, default=52.0)
    parser.add_argument("--tolerance", type=float, default=1.0)
    arguments = parser.parse_args()

    try:
        library = Library(arguments.lefs)
        start, _ = figures("floorplan", arguments.floorplan_def, library)
        end, end_taps = figures(f"end ({arguments.final_def})", arguments.final_def, library)
    except (LayoutError, OSError, ValueError, IndexError) as error:
        print(f"utilization: ERROR {type(error).__name__}: {error}")
        return 2

    verdict = "PASS" if abs(start - arguments.target) <= arguments.tolerance else "FAIL"
    print(f"utilization: {verdict} {start:.2f}% at the floorplan (plan {arguments.target:g} +/- "
          f"{arguments.tolerance:g}%), {end:.2f}% at the end ({end_taps:.2f}% with taps)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
