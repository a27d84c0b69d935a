#!/usr/bin/env python3
# ===========================================================================
# pins.py : pin edges, layers and bit order of the block
# ===========================================================================
"""Fails when a port's pin is off its edge or layer, a bus is out of order,
or another pin stands nearer to the clock pin than CLOCK_CLEARANCE_UM.

Usage: pins.py DEF
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_views import Design, LayoutError  # noqa: E402

# ---------------------------------------------------------------------------
# Plan
# ---------------------------------------------------------------------------
# prefix or name, edge, layers, buses that must run in bit order
RULES = [
    (re.compile(r"^prim_"),                 "west",  {"M4", "M6"}, True),
    (re.compile(r"^chunk_"),                "east",  {"M4", "M6"}, True),
    (re.compile(r"^(clk|rst_n|scan_.*)$"),  "south", {"M5"},       False),
]
BIT = re.compile(r"^(.*)\[(\d+)\]$")

# centre to centre along the edge; rst_n and scan_en stand at exactly this
CLOCK_PIN = "clk"
CLOCK_CLEARANCE_UM = 1.0


def edge_of(box, die):
    x1, y1, x2, y2 = box
    edges = []
    if x1 <= die[0]:
        edges.append("west")
    if x2 >= die[2]:
        edges.append("east")
    if y1 <= die[1]:
        edges.append("south")
    if y2 >= die[3]:
        edges.append("north")
    return edges


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    try:
        design = Design(arguments.def_file)
    except (LayoutError, OSError, ValueError, IndexError) as error:
        print(f"pins: ERROR {type(error).__name__}: {error}")
        return 2

    misses = []
    buses = defaultdict(list)
    sides = defaultdict(int)
    signal_pins = [name for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")]
    for name in sorted(signal_pins):
        rule = next((r for r in RULES if r[0].match(name)), None)
        if rule is None:
            misses.append(f"{name} is in no rule of the plan")
            continue
        _, edge, layers, ordered = rule
        shapes = design.pin_shapes(name)
        if not shapes:
            misses.append(f"{name} has no placed shape")
            continue
        for layer, box in shapes:
            edges = edge_of(box, design.die)
            if edge not in edges:
                misses.append(f"{name} on {layer} at ({box[0] / design.dbu:.3f} {box[1] / design.dbu:.3f}) "
                              f"is on {' and '.join(edges) or 'no'} edge, the plan has {edge}")
            if layer not in layers:
                misses.append(f"{name} is on {layer}, the plan has {' or '.join(sorted(layers))}")
        sides[edge] += 1
        bit = BIT.match(name)
        if bit and ordered:
            layer, box = shapes[0]
            along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
            buses[bit.group(1)].append((int(bit.group(2)), along))

    # clearance around the clock pin
    clock_shapes = design.pin_shapes(CLOCK_PIN)
    if not clock_shapes:
        misses.append(f"{CLOCK_PIN} has no placed shape")
    else:
        _, box = clock_shapes[0]
        clock_x = (box[0] + box[2]) / 2
        for name in sorted(signal_pins):
            if name == CLOCK_PIN or not design.pin_shapes(name):
                continue
            _, other = design.pin_shapes(name)[0]
            if "south" not in edge_of(other, design.die):
                continue
            gap = abs((other[0] + other[2]) / 2 - clock_x) / design.dbu
            if gap < CLOCK_CLEARANCE_UM - 1e-6:
                misses.append(f"{name} stands {gap:.3f} um from {CLOCK_PIN}, the plan keeps {CLOCK_CLEARANCE_UM} um")

    orders = []
    for bus, bits in sorted(buses.items()):
        bits.sort()
        steps = [b[1] - a[1] for a, b in zip(bits, bits[1:])]
        if all(step > 0 for step in steps):
            orders.append(f"{bus}[{bits[0][0]}:{bits[-1][0]}] rising")
        elif all(step < 0 for step in steps):
            orders.append(f"{bus}[{bits[0][0]}:{bits[-1][0]}] falling")
        else:
            swapped = [f"{a[0]}/{b[0]}" for a, b, step in zip(bits, bits[1:], steps)
                       if step * (bits[-1][1] - bits[0][1]) <= 0]
            misses.append(f"{bus} is out of bit order at bits {', '.join(swapped[:6])}")
        missing = sorted(set(range(bits[0][0], bits[-1][0] + 1)) - {b[0] for b in bits})
        if bits[0][0] != 0 or missing:
            misses.append(f"{bus} lacks bits {missing[:6] or [0]}")

    print(f"  {len(signal_pins)} signal pins: " + ", ".join(f"{sides[e]} {e}" for e in ("west", "east", "south")))
    print("  bit order: " + ("; ".join(orders) or "no bus"))
    for miss in misses[:20]:
        print(f"  miss: {miss}")
    verdict = "FAIL" if misses or not signal_pins else "PASS"
    print(f"pins: {verdict} {len(signal_pins)} pins on their edges and layers, {len(orders)} buses in bit order, "
          f"{CLOCK_CLEARANCE_UM} um clear of {CLOCK_PIN}, {len(misses)} misses")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
