#!/usr/bin/env python3
# ===========================================================================
# spares_report.py : spare cells, their cost and their reach
# ===========================================================================

import argparse
import gzip
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from layout_views import Design, Library, LayoutError, nets  # noqa: E402

SPARE = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"spare_(\d+)_tie_low$")
TIE_KIND = "tie"
TIE_CELL = "TIELOx1"
REGION_COLUMNS = ["west", "centre", "east"]
REGION_ROWS = ["south", "north"]
HISTOGRAM_STEP = 2.5
POWER_UNITS = {"fW": 1e-6, "pW": 1e-3, "nW": 1.0, "uW": 1e3, "mW": 1e6, "W": 1e9}


class SpareError(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty leakage
# ---------------------------------------------------------------------------
def open_any(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def liberty_leakage(paths, wanted):
    """Leakage states in nW of each wanted cell, from the first file that holds it."""
    found = {}
    for path in paths:
        if len(found) == len(set(wanted)):
            break
        unit = None
        with open_any(path) as stream:
            lines = iter(stream)
            for line in lines:
                if unit is None:
                    match = re.search(r'leakage_power_unit\s*:\s*"?([0-9.]+)\s*([a-zA-Z]+)"?', line)
                    if match:
                        if match.group(2) not in POWER_UNITS:
                            raise SpareError(f"{path}: unknown leakage unit {match.group(2)}")
                        unit = float(match.group(1)) * POWER_UNITS[match.group(2)]
                        continue
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', line)
                if not match or match.group(1) not in wanted or match.group(1) in found:
                    continue
                if unit is None:
                    raise SpareError(f"{path}: cell {match.group(1)} comes before leakage_power_unit")
                depth = line.count("{") - line.count("}")
                body = [line]
                for inner in lines:
                    body.append(inner)
                    depth += inner.count("{") - inner.count("}")
                    if depth <= 0:
                        break
                found[match.group(1)] = (leakage_states("".join(body), path, match.group(1), unit), path)
    missing = sorted(set(wanted) - set(found))
    if missing:
        raise SpareError(f"no Liberty file of {', '.join(map(str, paths))} holds {', '.join(missing)}")
    return found


def leakage_states(text, path, cell, unit):
    states = defaultdict(float)
    for group in re.finditer(r"leakage_power\s*\(\s*\)\s*\{([^{}]*)\}", text):
        value = re.search(r"value\s*:\s*([-0-9.eE+]+)", group.group(1))
        if value is None:
            raise SpareError(f"{path}: a leakage group of {cell} has no value")
        when = re.search(r'when\s*:\s*"([^"]*)"', group.group(1))
        states[when.group(1).strip() if when else None] += float(value.group(1)) * unit
    if None not in states:
        raise SpareError(f"{path}: {cell} has no leakage without a condition")
    return dict(states)


def literals(expression, path, cell):
    """The literals of a product term, as {pin: level}."""
    inner = expression.strip()
    while inner.startswith("(") and inner.endswith(")"):
        inner = inner[1:-1].strip()
    terms = {}
    for word in inner.split("*"):
        word = word.strip()
        match = re.fullmatch(r"(!?)\s*([A-Za-z_][A-Za-z0-9_]*)", word)
        if not match:
            raise SpareError(f"{path}: unparsed leakage condition of {cell}: {expression}")
        terms[match.group(2)] = match.group(1) != "!"
    return terms


def tied_leakage(states, tied_pins, path, cell):
    """Mean leakage over the states whose tied inputs are low, and the count of such states."""
    matching = []
    for when, value in states.items():
        if when is None:
            continue
        terms = literals(when, path, cell)
        if all(not terms.get(pin, False) for pin in tied_pins):
            matching.append(value)
    if not matching:
        return states[None], 0
    return sum(matching) / len(matching), len(matching)


# ---------------------------------------------------------------------------
# Spares in the DEF
# ---------------------------------------------------------------------------
def parse_mix(text, suffix):
    mix = {TIE_KIND: (f"{TIE_CELL}_{suffix}", 1)}
    for entry in text.split():
        cell, _, count = entry.partition(":")
        if not count.isdigit() or not cell:
            raise SpareError(f"unparsed entry {entry!r} of the mix")
        mix[cell.lower()] = (f"{cell}_{suffix}", int(count))
    return mix


def cell_box(component, library):
    master = library.macros.get(component["master"])
    if master is None or master["size"] is None:
        raise SpareError(f"no LEF size for {component['master']}")
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return x, y, x + width, y + height


def read_spares(design, library, mix, dbu, cluster_count):
    clusters = {index: {"cells": [], "faults": []} for index in range(cluster_count)}
    strays = []
    for name, component in design.components.items():
        match = SPARE.match(name)
        if not match:
            continue
        index, kind, number = int(match.group(1)), match.group(2), int(match.group(3))
        if index not in clusters:
            strays.append(f"{name} names cluster {index}, beyond the grid's {cluster_count}")
            continue
        if component["location"] is None:
            clusters[index]["faults"].append(f"{name} is not placed")
            continue
        x1, y1, x2, y2 = (value / dbu for value in cell_box(component, library))
        clusters[index]["cells"].append({"name": name, "kind": kind, "number": number,
                                         "master": component["master"], "box": (x1, y1, x2, y2)})
    for index, cluster in clusters.items():
        present = Counter()
        for cell in cluster["cells"]:
            expected = mix.get(cell["kind"])
            if expected is None:
                cluster["faults"].append(f"{cell['name']} is of no kind in the mix")
            elif cell["master"] != expected[0]:
                cluster["faults"].append(f"{cell['name']} is a {cell['master']}, not a {expected[0]}")
            else:
                present[cell["kind"]] += 1
        cluster["missing"] = {kind: count - present[kind] for kind, (_, count) in mix.items()
                              if present[kind] < count}
        if cluster["cells"]:
            boxes = [cell["box"] for cell in cluster["cells"]]
            left, bottom = min(b[0] for b in boxes), min(b[1] for b in boxes)
            right, top = max(b[2] for b in boxes), max(b[3] for b in boxes)
            cluster["box"] = (left, bottom, right, top)
            cluster["centre"] = ((left + right) / 2, (bottom + top) / 2)
        else:
            cluster["box"] = cluster["centre"] = None
    return clusters, strays


def read_connections(path, spare_names):
    """Each spare pin's net, and the pins of every spare tie net."""
    pin_nets = {}
    tie_nets = {}
    absent = []
    for net, pins, _ in nets(path):
        if TIE_NET.match(net):
            tie_nets[net] = pins
        for component, pin in pins:
            if component.startswith("spare_"):
                if component not in spare_names:
                    absent.append(f"net {net} names {component}, which the DEF lacks")
                    continue
                pin_nets[(component, pin)] = net
    return pin_nets, tie_nets, absent


def spare_state(cell, master, pin_nets, cluster_index):
    """free, used or tie, the connections off the tie, faults and the clock net."""
    tie_net = f"spare_{cluster_index}_tie_low"
    if cell["kind"] == TIE_KIND:
        return TIE_KIND, "", [], None
    used = []
    faults = []
    clock_net = None
    for pin, info in master["pins"].items():
        if info["use"] in ("POWER", "GROUND"):
            continue
        net = pin_nets.get((cell["name"], pin))
        if info["direction"] == "OUTPUT":
            if net is not None:
                used.append(f"{pin} on {net}")
        elif info["use"] == "CLOCK":
            clock_net = net
            if net is None:
                faults.append(f"{cell['name']}/{pin} is on no net")
        elif net is None:
            faults.append(f"{cell['name']}/{pin} is on no net")
        elif net != tie_net:
            used.append(f"{pin} on {net}")
    state = "used" if used else "free"
    return state, "; ".join(used), faults, clock_net


# ---------------------------------------------------------------------------
# Reach of every site
# ---------------------------------------------------------------------------
def site_distances(design, library, centres, macro_boxes, dbu):
    """Per row, the Euclidean and Manhattan distance of each site centre to its nearest cluster."""
    cx = numpy.array([c[0] for c in centres])
    cy = numpy.array([c[1] for c in centres])
    results = []
    under_macros = 0
    for row in design.rows:
        size = library.sites.get(row["site"])
        if size is None:
            raise SpareError(f"no LEF SITE {row['site']} of row {row['name']}")
        width, height = size
        if row["count_y"] != 1:
            raise SpareError(f"row {row['name']} has {row['count_y']} rows in y")
        step = row["step_x"] / dbu if row["count_x"] > 1 else width
        xs = row["x"] / dbu + width / 2 + step * numpy.arange(row["count_x"])
        y = row["y"] / dbu + height / 2
        for left, bottom, right, top in macro_boxes:
            if bottom < y < top:
                under_macros += int(numpy.count_nonzero((xs > left) & (xs < right)))
        dx = numpy.abs(xs[:, None] - cx[None, :])
        dy = numpy.abs(y - cy)[None, :]
        euclid = numpy.sqrt(dx * dx + dy * dy)
        manhattan = dx + dy
        results.append((row, xs, y, euclid.min(axis=1), euclid.argmin(axis=1),
                        manhattan.min(axis=1), manhattan.argmin(axis=1)))
    return results, under_macros


def worst_site(results, column, cluster_ids):
    best = None
    for result in results:
        row, xs, y = result[:3]
        distances, nearest = result[column], result[column + 1]
        at = int(distances.argmax())
        if best is None or distances[at] > best[0]:
            best = (float(distances[at]), row["name"], at, float(xs[at]), y, cluster_ids[int(nearest[at])])
    return best


# ---------------------------------------------------------------------------
# Clock power from the timing session
# ---------------------------------------------------------------------------
NET_HEAD = re.compile(r"Net (\S+)$")
NUMBER = r"[0-9.]+(?:[eE][-+]?[0-9]+)?"
CAPACITANCE = re.compile(rf" (Pin|Wire|Total) capacitance: ({NUMBER})(?:-({NUMBER}))?$")
COUNT = re.compile(r" Number of (drivers|loads|pins): (\d+)$")
PIN_LINE = re.compile(rf" (\S+) (input|output|bidirect|tristate) (port|\((\S+)\))"
                      rf"(?: ({NUMBER})(?:-({NUMBER}))?)? \((-?[0-9.]+), (-?[0-9.]+)\)$")


def read_clock_nets(path):
    """Pin and wire capacitance, drivers and loads of each clock net, as the timing session reported them."""
    clock_nets = {}
    net = None
    part = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            head = NET_HEAD.match(line)
            if head:
                net = {"pin": None, "wire": None, "drivers": [], "loads": []}
                clock_nets[head.group(1).replace("\\", "")] = net
                part = None
                continue
            if not line.strip():
                continue
            if net is None:
                raise SpareError(f"{path}:{number}: unparsed line before the first net: {line}")
            capacitance = CAPACITANCE.match(line)
            if capacitance:
                high = capacitance.group(3) or capacitance.group(2)
                if capacitance.group(1) != "Total":
                    net[capacitance.group(1).lower()] = float(high)
                continue
            if COUNT.match(line):
                continue
            if line in ("Driver pins", "Load pins"):
                part = "drivers" if line == "Driver pins" else "loads"
                continue
            pin = PIN_LINE.match(line)
            if pin and part:
                name = pin.group(1).replace("\\", "")
                if pin.group(3) == "port":
                    instance, pin_name = None, name
                else:
                    instance, _, pin_name = name.rpartition("/")
                capacity = float(pin.group(6) or pin.group(5) or 0.0)
                net[part].append({"instance": instance, "pin": pin_name, "capacitance": capacity})
                continue
            raise SpareError(f"{path}:{number}: unparsed line: {line}")
    if not clock_nets:
        raise SpareError(f"{path} holds no clock net")
    for name, net in clock_nets.items():
        if net["pin"] is None or net["wire"] is None:
            raise SpareError(f"{path}: clock net {name} has no pin or wire capacitance")
        if net["loads"] and net["wire"] <= 0:
            raise SpareError(f"{path}: clock net {name} has no wire capacitance, so its SPEF does not hold it")
    return clock_nets


def read_power(path):
    with open(path) as stream:
        try:
            entries = json.load(stream)
        except json.JSONDecodeError as error:
            raise SpareError(f"{path}: unparsed power table ({error})") from None
    power = {}
    for entry in entries:
        try:
            power[entry["name"].replace("\\", "")] = {key: float(entry[key]) for key in
                                                     ("internal", "switching", "leakage", "total")}
        except (KeyError, TypeError, ValueError):
            raise SpareError(f"{path}: unparsed power entry {entry}") from None
    return power


def read_groups(path):
    """Total power in W of each group of the timer's report."""
    groups = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 5 and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
                try:
                    groups[words[0]] = float(words[4])
                except ValueError:
                    raise SpareError(f"{path}: unparsed line: {line.strip()}") from None
    if "Clock" not in groups or "Total" not in groups:
        raise SpareError(f"{path} has no Clock or Total group")
    return groups


def read_annotation(path):
    """Drivers without parasitics; a partly annotated driver means the SPEF is another layout's."""
    counts = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"Found (\d+) (unannotated|partially unannotated) drivers", line.strip())
            if match:
                counts[match.group(2)] = int(match.group(1))
    if len(counts) != 2:
        raise SpareError(f"{path} gives no count of unannotated drivers")
    if counts["partially unannotated"]:
        raise SpareError(f"{counts['partially unannotated']} drivers are partly annotated ({path}), "
                         f"so the SPEF is not the DEF's")
    return counts["unannotated"]


def read_session(path):
    session = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            key, _, value = line.strip().partition(" ")
            if key not in ("period", "def", "spef") or not value:
                raise SpareError(f"{path}:{number}: unparsed line: {line.strip()}")
            session[key] = float(value) if key == "period" else value
    for key in ("period", "def", "spef"):
        if key not in session:
            raise SpareError(f"{path} gives no {key}")
    return session


def clock_power(clock_nets, power, spare_flops):
    """The spare flops' internal power, their share of the clock nets and the buffers that serve them alone."""
    driven = defaultdict(list)
    for name, net in clock_nets.items():
        for driver in net["drivers"]:
            if driver["instance"] is not None:
                driven[driver["instance"]].append(name)
    for flop in spare_flops:
        if flop not in power:
            raise SpareError(f"the power table lacks the spare flop {flop}")

    alone = {}

    def serves_spares_alone(instance):
        if instance in alone:
            return alone[instance]
        alone[instance] = False
        if instance in spare_flops:
            alone[instance] = True
        elif driven.get(instance):
            alone[instance] = all(load["instance"] is not None and serves_spares_alone(load["instance"])
                                  for name in driven[instance] for load in clock_nets[name]["loads"])
        return alone[instance]

    shares = []
    for name, net in clock_nets.items():
        drivers = [d["instance"] for d in net["drivers"] if d["instance"] is not None]
        loads = net["loads"]
        ours = [load for load in loads if load["instance"] is not None and serves_spares_alone(load["instance"])]
        if not ours or not loads:
            continue
        if not drivers:
            shares.append({"net": name, "driver": "port", "loads": len(loads), "spares": len(ours),
                           "fraction": None, "power": None, "leaf": False})
            continue
        if drivers[0] not in power:
            raise SpareError(f"the power table lacks {drivers[0]}, the driver of clock net {name}")
        total = net["pin"] + net["wire"]
        fraction = sum(load["capacitance"] + net["wire"] / len(loads) for load in ours) / total
        shares.append({"net": name, "driver": drivers[0], "loads": len(loads), "spares": len(ours),
                       "fraction": fraction, "power": fraction * power[drivers[0]]["switching"],
                       "leaf": any(load["instance"] in spare_flops for load in ours)})
    buffers = sorted(instance for instance, value in alone.items() if value and instance not in spare_flops)
    for instance in buffers:
        if instance not in power:
            raise SpareError(f"the power table lacks {instance}, which serves spare flops alone")
    return shares, buffers


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def region_of(centre, core):
    x0, y0, x1, y1 = core
    column = min(len(REGION_COLUMNS) - 1, int(len(REGION_COLUMNS) * (centre[0] - x0) / (x1 - x0)))
    row = min(len(REGION_ROWS) - 1, int(len(REGION_ROWS) * (centre[1] - y0) / (y1 - y0)))
    return f"{REGION_ROWS[row]}-{REGION_COLUMNS[column]}"


def table(lines, header, rows, widths, left=(0,)):
    formats = [f"{{:<{w}}}" if i in left else f"{{:>{w}}}" for i, w in enumerate(widths)]
    lines.append("  ".join(f.format(h) for f, h in zip(formats, header)).rstrip())
    lines.append("  ".join("-" * w for w in widths))
    for row in rows:
        lines.append("  ".join(f.format(str(v)) for f, v in zip(formats, row)).rstrip())
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a DEF: state, cost, reach and inventory.")
    parser.add_argument("def_path")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty-tt", nargs="+", required=True)
    parser.add_argument("--liberty-ss", nargs="+", required=True)
    parser.add_argument("--mix", required=True)
    parser.add_argument("--suffix", required=True)
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--clock")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        return report(arguments)
    except (SpareError, LayoutError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"spares: ERROR {type(error).__name__}: {error}")
        return 2


def report(arguments):
    for path in [arguments.def_path] + arguments.lef + arguments.liberty_tt + arguments.liberty_ss:
        if not Path(path).is_file():
            raise SpareError(f"no file {path}")
    mix = parse_mix(arguments.mix, arguments.suffix)
    library = Library(arguments.lef)
    design = Design(arguments.def_path)
    dbu = design.dbu
    cluster_count = arguments.columns * arguments.rows

    # Core and macros
    boxes = []
    for row in design.rows:
        size = library.sites.get(row["site"])
        if size is None:
            raise SpareError(f"no LEF SITE {row['site']} of row {row['name']}")
        boxes.append((row["x"] / dbu, row["y"] / dbu,
                      row["x"] / dbu + row["count_x"] * max(row["step_x"] / dbu, size[0]), row["y"] / dbu + size[1]))
    if not boxes:
        raise SpareError(f"{arguments.def_path} has no rows")
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    macro_boxes = []
    area = Counter()
    for name, component in design.components.items():
        master = library.macros.get(component["master"])
        if master is None or master["size"] is None:
            raise SpareError(f"no LEF size for {component['master']} ({name})")
        if component["location"] is None:
            continue
        kind = master["class"]
        cell_area = master["size"][0] * master["size"][1]
        if kind.startswith("BLOCK"):
            macro_boxes.append(tuple(v / dbu for v in cell_box(component, library)))
            area["macros"] += cell_area
        elif "WELLTAP" in kind or "ENDCAP" in kind:
            area["taps"] += cell_area
        elif "SPACER" in kind:
            area["fill"] += cell_area
        else:
            area["cells"] += cell_area

    # Spares, their nets and states
    clusters, strays = read_spares(design, library, mix, dbu, cluster_count)
    spare_names = {cell["name"] for c in clusters.values() for cell in c["cells"]}
    pin_nets, tie_nets, absent = read_connections(arguments.def_path, spare_names)
    faults = list(strays) + list(absent)
    spares = []
    for index, cluster in clusters.items():
        faults.extend(f"cluster {index}: {fault}" for fault in cluster["faults"])
        for cell in sorted(cluster["cells"], key=lambda c: (c["box"][0], c["name"])):
            state, reason, cell_faults, clock_net = spare_state(cell, library.macros[cell["master"]], pin_nets, index)
            faults.extend(f"cluster {index}: {fault}" for fault in cell_faults)
            spares.append(dict(cell, cluster=index, state=state, reason=reason, clock_net=clock_net))
        tie_net = f"spare_{index}_tie_low"
        pins = tie_nets.get(tie_net, [])
        cluster["tied"] = sum(1 for component, _ in pins if component.startswith(f"spare_{index}_")
                              and not component.startswith(f"spare_{index}_{TIE_KIND}_"))
        cluster["foreign"] = [f"{c}/{p}" for c, p in pins if not c.startswith(f"spare_{index}_")]
        if cluster["cells"] and tie_net not in tie_nets:
            faults.append(f"cluster {index}: the DEF has no net {tie_net}")
    if not spares:
        raise SpareError(f"{arguments.def_path} holds no spare cell")

    # Area and leakage
    masters = sorted({cell["master"] for cell in spares})
    leakage = {}
    for corner, paths in (("TT", arguments.liberty_tt), ("SS", arguments.liberty_ss)):
        found = liberty_leakage(paths, masters)
        for master, (states, path) in found.items():
            pins = library.macros[master]["pins"]
            tied = [p for p, info in pins.items() if info["direction"] == "INPUT"
                    and info["use"] not in ("CLOCK", "POWER", "GROUND")]
            value, count = tied_leakage(states, tied, path, master)
            leakage[(master, corner)] = {"default": states[None], "tied": value, "states": count,
                                         "file": Path(path).name}
    for cell in spares:
        size = library.macros[cell["master"]]["size"]
        cell["area"] = size[0] * size[1]
        for corner in ("TT", "SS"):
            cell[f"leak_{corner}"] = leakage[(cell["master"], corner)]["tied"]
            cell[f"leak_{corner}_default"] = leakage[(cell["master"], corner)]["default"]

    # Reach
    complete = [index for index, c in clusters.items() if c["centre"] is not None]
    if not complete:
        raise SpareError("no cluster has a placed cell")
    centres = [clusters[index]["centre"] for index in complete]
    results, under_macros = site_distances(design, library, centres, macro_boxes, dbu)
    euclid = numpy.concatenate([r[3] for r in results])
    manhattan = numpy.concatenate([r[5] for r in results])
    worst_euclid = worst_site(results, 3, complete)
    worst_manhattan = worst_site(results, 5, complete)
    over = int(numpy.count_nonzero(euclid > arguments.limit))
    grid_points = [(core[0] + (i % arguments.columns + 0.5) * (core[2] - core[0]) / arguments.columns,
                    core[1] + (i // arguments.columns + 0.5) * (core[3] - core[1]) / arguments.rows)
                   for i in range(cluster_count)]
    grid_results, _ = site_distances(design, library, grid_points, [], dbu)
    grid_worst = worst_site(grid_results, 3, list(range(cluster_count)))

    # Reach of each kind's free spares
    reach = {}
    for kind in mix:
        if kind == TIE_KIND:
            continue
        holders = sorted({cell["cluster"] for cell in spares if cell["kind"] == kind and cell["state"] == "free"})
        if not holders:
            reach[kind] = None
            continue
        kind_results, _ = site_distances(design, library, [clusters[i]["centre"] for i in holders], [], dbu)
        distances = numpy.concatenate([r[3] for r in kind_results])
        reach[kind] = (len(holders), float(distances.max()), float(distances.mean()),
                       int(numpy.count_nonzero(distances > arguments.limit)))
    over_manhattan = int(numpy.count_nonzero(manhattan > arguments.limit))

    # Clock power
    clock = None
    if arguments.clock:
        folder = Path(arguments.clock)
        for name in ("clock_nets.txt", "power.json", "power_groups.txt", "session.txt", "annotation.txt"):
            if not (folder / name).is_file():
                raise SpareError(f"no file {folder / name}")
        session = read_session(folder / "session.txt")
        if Path(session["def"]).resolve() != Path(arguments.def_path).resolve():
            raise SpareError(f"the timing session read {session['def']}, not {arguments.def_path}")
        session["unannotated"] = read_annotation(folder / "annotation.txt")
        session["groups"] = read_groups(folder / "power_groups.txt")
        clock_nets = read_clock_nets(folder / "clock_nets.txt")
        power = read_power(folder / "power.json")
        flops = {load["instance"] for net in clock_nets.values() for load in net["loads"]
                 if load["instance"] in spare_names}
        flops_by_mix = {cell["name"] for cell in spares
                        if any(info["use"] == "CLOCK" for info in library.macros[cell["master"]]["pins"].values())}
        if flops != flops_by_mix:
            off = sorted(flops_by_mix - flops)
            raise SpareError(f"the timing session's clock nets miss {len(off)} spare flops of the DEF"
                             f" ({', '.join(off[:4])}), so it read another layout")
        shares, buffers = clock_power(clock_nets, power, flops)
        clock = {"flops": sorted(flops), "shares": shares, "buffers": buffers, "power": power, "session": session}

    # Verdict
    missing = {index: c["missing"] for index, c in clusters.items() if c["missing"]}
    failures = []
    if over:
        failures.append(f"{over} sites over {arguments.limit:g} um from a cluster")
    if missing:
        failures.append(f"{len(missing)} clusters lack cells of the mix")
    if faults:
        failures.append(f"{len(faults)} faults")

    lines, brief = write_report(arguments, design, core, area, mix, clusters, spares, leakage, results, euclid,
                         manhattan, worst_euclid, worst_manhattan, over, over_manhattan, under_macros,
                         missing, faults, clock, failures, grid_worst, reach)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    with open(out / "spares.tsv", "w") as stream:
        stream.write(f"# written by flow/spares_report.py from {arguments.def_path}\n")
        stream.write("cluster\tinstance\tmaster\tx_um\ty_um\tstate\treason\tarea_um2\t"
                     "leakage_tt_nw\tleakage_ss_nw\tclock_net\n")
        for cell in spares:
            stream.write(f"{cell['cluster']}\t{cell['name']}\t{cell['master']}\t{cell['box'][0]:.3f}\t"
                         f"{cell['box'][1]:.3f}\t{cell['state']}\t{cell['reason'] or '-'}\t{cell['area']:.5f}\t"
                         f"{cell['leak_TT']:.4f}\t{cell['leak_SS']:.4f}\t{cell['clock_net'] or '-'}\n")
    print("\n".join(brief))
    return 1 if failures else 0


def write_report(arguments, design, core, area, mix, clusters, spares, leakage, results, euclid, manhattan,
                 worst_euclid, worst_manhattan, over, over_manhattan, under_macros, missing, faults, clock,
                 failures, grid_worst, reach):
    lines = [f"# written by flow/spares_report.py from {arguments.def_path}", ""]
    gates = [cell for cell in spares if cell["state"] != TIE_KIND]
    free = [cell for cell in gates if cell["state"] == "free"]
    used = [cell for cell in gates if cell["state"] == "used"]
    width, height = core[2] - core[0], core[3] - core[1]

    # Summary
    lines.append("Spare cells")
    lines.append("===========")
    lines.append(f"DEF {arguments.def_path}, core {width:.3f} x {height:.3f} um at ({core[0]:.3f}, {core[1]:.3f}).")
    lines.append(f"{len(clusters)} clusters of the {arguments.columns} x {arguments.rows} grid expected, "
                 f"{sum(1 for c in clusters.values() if c['cells'])} found; {len(spares)} spare cells, "
                 f"{len(gates)} of them gates and flops ({len(free)} free, {len(used)} used) and "
                 f"{len(spares) - len(gates)} ties.")
    lines.append("A spare is used when an output is on a net or an input is on any net but its cluster's tie net.")
    lines.append("")

    # Clusters
    lines.append("Clusters")
    lines.append("--------")
    lines.append("Centre is the middle of the box of the cluster's cells; the grid point is the placement's aim.")
    rows = []
    for index, cluster in clusters.items():
        column, row = index % arguments.columns, index // arguments.columns
        grid_x = core[0] + (column + 0.5) * width / arguments.columns
        grid_y = core[1] + (row + 0.5) * height / arguments.rows
        cells = [cell for cell in spares if cell["cluster"] == index and cell["state"] != TIE_KIND]
        if cluster["centre"] is None:
            rows.append([index, column, row, "-", "-", "-", "-", "0/0", "no cells", "-"])
            continue
        x, y = cluster["centre"]
        free_count = sum(1 for cell in cells if cell["state"] == "free")
        used_names = ", ".join(f"{c['kind']}_{c['number']}" for c in cells if c["state"] == "used") or "-"
        lacking = ", ".join(f"{kind} x{count}" for kind, count in cluster["missing"].items()) or "-"
        rows.append([index, column, row, f"{x:.3f}", f"{y:.3f}", f"{math.hypot(x - grid_x, y - grid_y):.2f}",
                     cluster["tied"], f"{free_count}/{len(cells)}", lacking, used_names])
    table(lines, ["cluster", "column", "row", "x (um)", "y (um)", "off grid (um)", "tied pins", "free", "missing",
                  "used"], rows, [7, 6, 3, 8, 8, 13, 9, 5, 8, 4], left=(0, 8, 9))
    foreign = [(index, c["foreign"]) for index, c in clusters.items() if c["foreign"]]
    for index, pins in foreign:
        lines.append(f"cluster {index}: its tie net also holds {', '.join(pins)}")
    if foreign:
        lines.append("")

    # Every spare
    lines.append("Every spare")
    lines.append("-----------")
    start = len(lines)
    rows = [[cell["name"], cell["master"], f"{cell['box'][0]:.3f}", f"{cell['box'][1]:.3f}", cell["state"],
             cell["reason"] or "-"] for cell in spares]
    table(lines, ["instance", "master", "x (um)", "y (um)", "state", "connection off the tie"], rows,
          [22, 22, 8, 8, 5, 22], left=(0, 1, 4, 5))
    long_parts = [(start, len(lines))]

    # Area and leakage
    lines.append("Area and leakage")
    lines.append("----------------")
    lines.append("Area is the LEF size. Leakage is the Liberty's mean over the states with every data input low")
    lines.append("(the clock pin and outputs free), as the spares are held, and the number of such states is given.")
    lines.append("A cell with none takes the Liberty's unconditional figure, its mean over all states, which is")
    lines.append("given beside it for every cell.")
    by_master = Counter(cell["master"] for cell in spares)
    rows = []
    totals = Counter()
    for master in sorted(by_master, key=lambda m: list(v[0] for v in mix.values()).index(m)
                         if m in [v[0] for v in mix.values()] else 99):
        count = by_master[master]
        size = next(cell["area"] for cell in spares if cell["master"] == master)
        tt, ss = leakage[(master, "TT")], leakage[(master, "SS")]
        rows.append([master, count, f"{size:.5f}", f"{count * size:.3f}", f"{tt['tied']:.3f}", f"{tt['default']:.3f}",
                     f"{ss['tied']:.3f}", f"{ss['default']:.3f}", tt["states"]])
        totals["area"] += count * size
        for corner in ("TT", "SS"):
            for key in ("tied", "default"):
                totals[f"{corner}_{key}"] += count * leakage[(master, corner)][key]
    rows.append(["total", len(spares), "", f"{totals['area']:.3f}", f"{totals['TT_tied']:.2f}",
                 f"{totals['TT_default']:.2f}", f"{totals['SS_tied']:.2f}", f"{totals['SS_default']:.2f}", ""])
    table(lines, ["master", "cells", "um2 each", "um2", "TT tied (nW)", "TT mean", "SS tied (nW)", "SS mean",
                  "states"], rows, [20, 5, 8, 8, 12, 8, 12, 8, 6])
    files = sorted({(corner, leakage[key]["file"]) for key in leakage for corner in [key[1]]})
    lines.append("Liberty files: " + ", ".join(f"{name} ({corner})" for corner, name in files) + ".")
    standard = area["cells"]
    lines.append(f"Standard-cell area is every placed CORE cell but fill, decap and taps: {standard:.1f} um2 "
                 f"({area['taps']:.1f} um2 of taps, {area['fill']:.1f} um2 of fill and decap and "
                 f"{area['macros']:.1f} um2 of macros apart).")
    lines.append(f"The spares take {totals['area']:.1f} um2, {100 * totals['area'] / standard:.2f}% of it "
                 f"({100 * totals['area'] / (standard + area['taps']):.2f}% with the taps counted, "
                 f"{100 * totals['area'] / (width * height):.2f}% of the core).")
    lines.append(f"Free spares alone take {sum(c['area'] for c in free):.1f} um2 and leak "
                 f"{sum(c['leak_TT'] for c in free):.2f} nW at TT and {sum(c['leak_SS'] for c in free):.2f} nW at SS.")
    lines.append("")

    # Clock
    lines.append("Clock power of the spare flops")
    lines.append("------------------------------")
    if clock is None:
        lines.append("Not measured: no timing session's tables were given.")
    else:
        power = clock["power"]
        internal = sum(power[flop]["internal"] for flop in clock["flops"])
        shares = [s for s in clock["shares"] if s["power"] is not None]
        share = sum(s["power"] for s in shares)
        buffer_internal = sum(power[b]["internal"] for b in clock["buffers"])
        buffer_leakage = sum(power[b]["leakage"] for b in clock["buffers"])
        flop_leakage = sum(power[flop]["leakage"] for flop in clock["flops"])
        leaf_only = [s for s in shares if s["spares"] == s["loads"]]
        leaves = [s for s in shares if s["leaf"]]
        leaf_share = sum(s["power"] for s in leaves)
        session = clock["session"]
        lines.append(f"From the timer's power report at TT with a clock period of {session['period']:g} ps, on the")
        lines.append(f"parasitics {session['spef']}, with the timer's default activity. The SPEF annotates every")
        lines.append(f"driver but {session['unannotated']}, each on a pin without a net such as a free spare's output.")
        lines.append("A free spare flop's internal power is that of its clock pin, since its data inputs are tied.")
        lines.append("The switching power of a clock net is shared out by capacitance: each spare load takes its")
        lines.append("pin capacitance (the upper of rise and fall, as the timer sums it) and an even share of the wire.")
        lines.append("A clock cell whose every load is a spare flop, or is itself such a cell, is counted whole.")
        total = internal + share + buffer_internal
        rows = [["spare flops, free or used, internal power", len(clock["flops"]), f"{internal * 1e6:.3f}"],
                ["their share of the leaf nets that reach them", len(leaves), f"{leaf_share * 1e6:.3f}"],
                ["flops and leaf shares", "", f"{(internal + leaf_share) * 1e6:.3f}"],
                ["share of nets above, for cells that serve spares alone", len(shares) - len(leaves),
                 f"{(share - leaf_share) * 1e6:.3f}"],
                ["cells that serve spare flops alone, internal power", len(clock["buffers"]),
                 f"{buffer_internal * 1e6:.3f}"],
                ["total", "", f"{total * 1e6:.3f}"]]
        table(lines, ["part", "nets, cells", "uW"], rows, [56, 11, 8])
        groups = session["groups"]
        lines.append(f"{len(leaf_only)} clock nets carry spare loads alone. The total equals "
                     f"{100 * total / groups['Clock']:.2f}% of the report's Clock group")
        lines.append(f"({groups['Clock'] * 1e3:.3f} mW of clock buffers and gates, without the registers' clock pins) "
                     f"and {100 * total / groups['Total']:.3f}% of its total ({groups['Total'] * 1e3:.2f} mW).")
        lines.append(f"Leakage in the same session: {flop_leakage * 1e9:.3f} nW in the spare flops, "
                     f"{buffer_leakage * 1e9:.3f} nW in those buffers; all spares "
                     f"{sum(power[c['name']]['leakage'] for c in spares if c['name'] in power) * 1e9:.2f} nW "
                     f"({sum(1 for c in spares if c['name'] in power)} of {len(spares)} cells in the table).")
        ports = [s["net"] for s in clock["shares"] if s["power"] is None]
        if ports:
            lines.append(f"Nets driven by a port carry no switching power in the report: {', '.join(ports)}.")
        lines.append("")
        start = len(lines)
        rows = [[s["net"], s["driver"], s["loads"], s["spares"], f"{s['fraction']:.3f}", f"{s['power'] * 1e6:.4f}"]
                for s in sorted(shares, key=lambda s: -s["power"])]
        table(lines, ["clock net", "driver", "loads", "spare", "share", "uW"], rows, [24, 24, 5, 5, 5, 7])
        long_parts.append((start, len(lines)))
        if clock["buffers"]:
            lines.append("Buffers that serve spare flops alone: " + ", ".join(clock["buffers"]) + ".")
            lines.append("")

    # Reach
    lines.append("Distance of every site to its nearest cluster")
    lines.append("---------------------------------------------")
    lines.append(f"Every site of every row, {len(euclid)} sites, {under_macros} of them with the centre inside a macro.")
    lines.append("Distance runs from the site's centre to the cluster's centre. The limit is judged on the")
    lines.append("Euclidean distance; the Manhattan distance is given beside it and not judged.")
    rows = []
    for label, values, worst, count in (("Euclidean", euclid, worst_euclid, over),
                                        ("Manhattan", manhattan, worst_manhattan, over_manhattan)):
        distance, row_name, site, x, y, nearest = worst
        rows.append([label, f"{values.max():.3f}", f"{values.mean():.3f}", count,
                     f"{row_name} site {site} ({x:.3f}, {y:.3f})", nearest])
    table(lines, ["metric", "max (um)", "mean (um)", f"over {arguments.limit:g}", "worst site", "nearest"], rows,
          [9, 8, 9, 7, 40, 7])
    distance, row_name, site, x, y, nearest = grid_worst
    lines.append(f"Taken to the grid points instead of the clusters, the worst site lies {distance:.3f} um away")
    lines.append(f"({row_name} site {site}, nearest point {nearest}).")
    lines.append("")
    top = max(float(euclid.max()), float(manhattan.max()), arguments.limit)
    edges = numpy.arange(0.0, math.ceil(top / HISTOGRAM_STEP) * HISTOGRAM_STEP + HISTOGRAM_STEP, HISTOGRAM_STEP)
    euclid_counts, _ = numpy.histogram(euclid, bins=edges)
    manhattan_counts, _ = numpy.histogram(manhattan, bins=edges)
    rows = [[f"{low:5.1f} to {high:5.1f}", e, f"{100 * e / len(euclid):.2f}", m, f"{100 * m / len(manhattan):.2f}"]
            for low, high, e, m in zip(edges[:-1], edges[1:], euclid_counts, manhattan_counts)]
    table(lines, ["um", "Euclidean", "%", "Manhattan", "%"], rows, [14, 9, 6, 9, 6])

    lines.append("Reach of each kind's free spares, from every site to the nearest cluster that holds one (not judged):")
    rows = []
    for kind, figures in reach.items():
        if figures is None:
            rows.append([mix[kind][0], 0, "-", "-", "-"])
        else:
            rows.append([mix[kind][0], figures[0], f"{figures[1]:.3f}", f"{figures[2]:.3f}", figures[3]])
    table(lines, ["kind", "clusters", "max (um)", "mean (um)", f"over {arguments.limit:g}"], rows, [20, 8, 8, 9, 7])

    # Inventory
    lines.append("Free spares by kind and region")
    lines.append("------------------------------")
    lines.append("Regions split the core in three columns and two rows; a cluster belongs to the region of its centre.")
    regions = [f"{r}-{c}" for r in REGION_ROWS for c in REGION_COLUMNS]
    kinds = [kind for kind in mix if kind != TIE_KIND]
    counts = defaultdict(Counter)
    cluster_regions = {index: region_of(c["centre"], core) for index, c in clusters.items() if c["centre"]}
    for cell in free:
        counts[cell["kind"]][cluster_regions[cell["cluster"]]] += 1
    rows = []
    for kind in kinds:
        rows.append([mix[kind][0]] + [counts[kind][region] for region in regions]
                    + [sum(counts[kind].values()), sum(1 for c in gates if c["kind"] == kind)])
    rows.append(["clusters"] + [sum(1 for r in cluster_regions.values() if r == region) for region in regions]
                + [len(cluster_regions), ""])
    table(lines, ["kind"] + regions + ["free", "placed"], rows, [20] + [max(len(r), 5) for r in regions] + [5, 6])
    lines.append("Free spares by grid cell (column across, row up from the south):")
    grid = [[""] * arguments.columns for _ in range(arguments.rows)]
    for index, cluster in clusters.items():
        cells = [cell for cell in gates if cell["cluster"] == index]
        grid[index // arguments.columns][index % arguments.columns] = \
            f"{sum(1 for c in cells if c['state'] == 'free')}/{len(cells)}"
    rows = [[f"row {r}"] + grid[r] for r in reversed(range(arguments.rows))]
    table(lines, [""] + [f"col {c}" for c in range(arguments.columns)], rows, [6] + [6] * arguments.columns)

    # Faults
    if missing or faults:
        lines.append("Faults")
        lines.append("------")
        for index, kinds_missing in missing.items():
            lines.append(f"cluster {index} lacks " + ", ".join(f"{count} {mix[kind][0]}"
                                                              for kind, count in kinds_missing.items()))
        lines.extend(faults)
        lines.append("")

    verdict = "FAIL " + ", ".join(failures) if failures else "PASS"
    lines.append(f"spares: {verdict}; worst site {euclid.max():.3f} um from a cluster (limit {arguments.limit:g} um), "
                 f"mean {euclid.mean():.3f} um; {len(free)} of {len(gates)} spares free")
    brief = []
    for number, line in enumerate(lines):
        if any(start <= number < end for start, end in long_parts):
            if any(number == start for start, _ in long_parts):
                brief.append(f"(in {Path(arguments.out) / 'report.txt'})")
                brief.append("")
            continue
        brief.append(line)
    return lines, brief


if __name__ == "__main__":
    sys.exit(main())
