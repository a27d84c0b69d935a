#!/usr/bin/env python3
# ===========================================================================
# vt_stages.py : SLVT cells stage by stage, by origin and type
# ===========================================================================
"""Counts SLVT cells in each saved stage of a build and tells which step made them.

Usage: vt_stages.py --lef LEF... --stage LABEL=DESIGN... [--report FILE]

Each DESIGN is a stage's DEF (or the synthesized Verilog), given in flow
order. Cells are counted as the Vt check counts them.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from layout_views import Library, LayoutError, statements  # noqa: E402
from vt_mix import FLAVOUR, SEQUENTIAL, read_verilog  # noqa: E402

# ---------------------------------------------------------------------------
# Origins by instance name
# ---------------------------------------------------------------------------
ORIGINS = [
    (re.compile(r"^(clkbuf|clkload|clkinv|delaybuf)"), "clock tree"),
    (re.compile(r"^hold\d"), "hold repair"),
    (re.compile(r"^rebuffer\d"), "setup repair, buffer"),
    (re.compile(r"^split\d"), "setup repair, split"),
    (re.compile(r"^clone\d"), "setup repair, clone"),
    (re.compile(r"^remap\d"), "setup repair, rebuilt logic"),
    (re.compile(r"^(input|output)\d"), "port buffer"),
    (re.compile(r"^(scan_en_buffer|scan_out_buffer)"), "scan stitch"),
    (re.compile(r"^(load_slew|wire|max_cap|max_length|fanout)\d"), "design repair"),
    (re.compile(r"^glitch_(copy|buf)"), "glitch repair"),
    (re.compile(r"^xtalk_buf"), "crosstalk buffer"),
    (re.compile(r"^spare_"), "spare cell"),
]


def origin(name, synthesized):
    if name in synthesized:
        return "synthesis"
    for pattern, label in ORIGINS:
        if pattern.search(name):
            return label
    return "other"


def base(master):
    return FLAVOUR.sub("", master)


def flavour(master):
    match = FLAVOUR.search(master)
    if not match:
        raise LayoutError(f"{master} has no Vt suffix")
    return match.group(1)


# ---------------------------------------------------------------------------
# Designs
# ---------------------------------------------------------------------------
def read_cells(path, library):
    """Counted cells of a DEF or netlist, by instance name."""
    if path.endswith(".v"):
        instances = read_verilog(path)[0]
    else:
        instances = {}
        for section, tokens in statements(path, {"COMPONENTS"}):
            if section == "COMPONENTS":
                instances[tokens[1]] = tokens[2]
    cells = {}
    for name, master in instances.items():
        macro = library.macros.get(master)
        if macro is None:
            raise LayoutError(f"no LEF for {master} ({name})")
        kind = macro["class"]
        if kind.startswith("BLOCK") or "SPACER" in kind or "WELLTAP" in kind or "ENDCAP" in kind:
            continue
        flavour(master)
        cells[name] = master
    if not cells:
        raise LayoutError(f"{path} holds no counted cells")
    return cells


# ---------------------------------------------------------------------------
# Changes between stages
# ---------------------------------------------------------------------------
def loads_by_driver(path, cells, library):
    """For each cell of a DEF, the kinds of pin that its outputs drive."""
    kinds = defaultdict(set)
    for section, tokens in statements(path, {"NETS"}):
        if section != "NETS":
            continue
        pins = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            pins.append((tokens[index + 1], tokens[index + 2]))
            index += 4 if tokens[index + 3] == ")" else 5
        drivers, loads = [], []
        for instance, pin in pins:
            if instance == "PIN":
                loads.append("output port")
                continue
            master = cells.get(instance)
            macro = library.macros.get(master) if master else None
            direction = macro["pins"].get(pin, {}).get("direction") if macro else None
            if direction == "OUTPUT":
                drivers.append(instance)
            elif master is None:
                loads.append("memory pin")
            elif master.startswith("ICG"):
                loads.append("clock gate enable")
            elif SEQUENTIAL.match(master):
                loads.append({"SI": "scan input", "SE": "scan enable"}.get(pin, "register data"))
            else:
                loads.append("logic")
        for driver in drivers:
            kinds[driver].update(loads)
    return kinds


def role(kinds):
    for kind in ("scan input", "register data", "memory pin", "clock gate enable", "output port", "scan enable"):
        if kind in kinds:
            return f"drives {kind}" + (" and more" if len(kinds) > 1 else "")
    return "drives logic only" if kinds else "drives nothing"


def how_made(name, master, before, synthesized):
    """How a cell that is SLVT now came to be so since the stage before."""
    if name not in before:
        return f"new, {origin(name, synthesized)}"
    old = before[name]
    if flavour(old) == "SL":
        return "kept SLVT" if old == master else "kept SLVT, resized"
    if base(old) == base(master):
        return "LVT to SLVT, same size"
    return "LVT to SLVT, resized"


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = [title, ""]
    lines.append("  ".join(f"{cell:<{width}}" if index == 0 else f"{cell:>{width}}"
                           for index, (cell, width) in enumerate(zip(header, widths))))
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" if index == 0 else f"{cell:>{width}}"
                               for index, (cell, width) in enumerate(zip(row, widths))))
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", nargs="+", required=True, help="LABEL=DESIGN, in flow order")
    parser.add_argument("--report")
    parser.add_argument("--types", type=int, default=25, help="cell types listed for the last stage")
    arguments = parser.parse_args()

    try:
        library = Library(arguments.lef)
        stages = []
        for item in arguments.stage:
            label, _, path = item.partition("=")
            if not path or not Path(path).is_file():
                raise LayoutError(f"stage {item}: no such design")
            stages.append((label, path, read_cells(path, library)))
    except (LayoutError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"vt_stages: ERROR {type(error).__name__}: {error}")
        return 2

    synthesized = set(stages[0][2]) if stages[0][1].endswith(".v") else set()
    lines = [f"SLVT cells by stage; generated by flow/vt_stages.py from {len(stages)} stages", ""]

    # totals
    rows = []
    for label, path, cells in stages:
        slvt = sum(1 for master in cells.values() if flavour(master) == "SL")
        rows.append([label, len(cells), slvt, f"{100.0 * slvt / len(cells):.2f}%", path])
    lines += table("Cells and SLVT share", ["stage", "cells", "SLVT", "share", "design"], rows)

    # gains and losses at each step
    made = {}
    steps = []
    for (_, _, before), (label, _, after) in zip(stages, stages[1:]):
        gained = Counter()
        for name, master in after.items():
            if flavour(master) != "SL":
                continue
            how = how_made(name, master, before, synthesized)
            if not how.startswith("kept"):
                gained[how] += 1
                made[name] = (label, how)
        to_lvt = sum(1 for name, master in before.items()
                     if flavour(master) == "SL" and name in after and flavour(after[name]) != "SL")
        removed = sum(1 for name, master in before.items() if flavour(master) == "SL" and name not in after)
        steps.append((label, gained, to_lvt, removed))
    kinds = sorted({how for _, gained, _, _ in steps for how in gained})
    rows = [[label] + [gained[how] for how in kinds] + [to_lvt, removed]
            for label, gained, to_lvt, removed in steps]
    lines += table("SLVT cells gained and lost at each stage, against the stage before",
                   ["stage"] + kinds + ["SLVT to LVT", "SLVT removed"], rows)

    # the last stage's SLVT cells by the step that made them
    last_label, _, last = stages[-1]
    first_label = stages[0][0]
    slvt = {name: master for name, master in last.items() if flavour(master) == "SL"}
    by_step = Counter(made.get(name, (first_label, "present from the first stage")) for name in slvt)
    rows = [[f"{stage}: {how}", count] for (stage, how), count in
            sorted(by_step.items(), key=lambda item: -item[1])]
    lines += table(f"SLVT cells of {last_label} by the stage and step that made them SLVT",
                   ["stage and step", "cells"], rows)

    by_origin = Counter(origin(name, synthesized) for name in slvt)
    rows = [[label, count] for label, count in by_origin.most_common()]
    lines += table(f"SLVT cells of {last_label} by the origin of the instance", ["origin", "cells"], rows)

    by_type = Counter(base(master) for master in slvt.values())
    lvt_type = Counter(base(master) for master in last.values() if flavour(master) != "SL")
    rows = [[kind, count, lvt_type[kind]] for kind, count in by_type.most_common(arguments.types)]
    rows.append([f"other {len(by_type) - min(len(by_type), arguments.types)} types",
                 sum(count for _, count in by_type.most_common()[arguments.types:]), "-"])
    lines += table(f"SLVT cells of {last_label} by type", ["type", "SLVT", "LVT"], rows)

    kinds_by_step = defaultdict(Counter)
    for name, master in slvt.items():
        stage, how = made.get(name, (first_label, "present from the first stage"))
        kinds_by_step[stage][base(master)] += 1
    rows = [[stage, sum(counts.values()), ", ".join(f"{kind} {count}" for kind, count in counts.most_common(6))]
            for stage, counts in kinds_by_step.items()]
    lines += table(f"SLVT cells of {last_label} by the stage that made them, commonest types",
                   ["stage", "cells", "types"], rows)

    last_path = stages[-1][1]
    if not last_path.endswith(".v"):
        kinds = loads_by_driver(last_path, last, library)
        by_role = defaultdict(Counter)
        for name in slvt:
            stage, _ = made.get(name, (first_label, ""))
            by_role[role(kinds.get(name, set()))][stage] += 1
        labels = [label for label, _, _ in stages]
        used = [label for label in labels if any(counts[label] for counts in by_role.values())]
        rows = [[kind] + [counts[label] for label in used] + [sum(counts.values())]
                for kind, counts in sorted(by_role.items(), key=lambda item: -sum(item[1].values()))]
        lines += table(f"SLVT cells of {last_label} by what they drive and the stage that made them SLVT",
                       ["role"] + used + ["all"], rows)

    text = "\n".join(lines)
    if arguments.report:
        Path(arguments.report).write_text(text + "\n")
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
