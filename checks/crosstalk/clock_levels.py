#!/usr/bin/env python3
# ===========================================================================
# clock_levels.py : clock tree capacitance, coupling and deltas by level
# ===========================================================================

import argparse
import collections
import csv
import gzip
import os
import pickle
import re
import sys

import numpy as np

NET_COLUMNS = ["level", "net", "parent", "driver", "driver_cell", "loads", "passes", "gates",
               "registers", "macros", "others", "arrival_ps", "slew_ps", "sink_slew_ps", "lengths", "widths"]
DELTA_COLUMNS = ["net", "kind", "driver_cell", "total_ff", "coupling_ff", "switching_ff", "hold_kohm",
                 "late_rise_ps", "late_fall_ps", "early_rise_ps", "early_fall_ps"]
SMALL_COUPLING_FF = 0.05


def fail(message):
    sys.exit(f"clock_levels: {message}")


def plain(name):
    return name.replace("\\", "")


def number(text, what):
    try:
        return float(text)
    except ValueError:
        fail(f"unparsed {what} '{text}'")


def pairs(text, what):
    # "M5:12.3,M6:4.5" or "M5/0.024:12.3"
    result = {}
    if text == "":
        return result
    for item in text.split(","):
        key, sep, value = item.rpartition(":")
        if not sep or not key:
            fail(f"unparsed {what} '{item}'")
        result[key] = result.get(key, 0.0) + number(value, what)
    return result


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
def read_nets(path):
    if not os.path.isfile(path):
        fail(f"no net table {path}")
    nets = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != NET_COLUMNS:
            fail(f"{path} has the header {header}, not {NET_COLUMNS}")
        for number_line, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(NET_COLUMNS):
                fail(f"unparsed line {number_line} of {path}: '{line.strip()}'")
            row = dict(zip(NET_COLUMNS, fields))
            for key in ("level", "loads", "passes", "gates", "registers", "macros", "others"):
                if not row[key].isdigit():
                    fail(f"unparsed {key} '{row[key]}' on line {number_line} of {path}")
                row[key] = int(row[key])
            row["arrival"] = None if row["arrival_ps"] == "-" else number(row["arrival_ps"], "arrival")
            row["slew"] = None if row["slew_ps"] == "-" else number(row["slew_ps"], "slew")
            row["sink_slew"] = None if row["sink_slew_ps"] == "-" else number(row["sink_slew_ps"], "sink slew")
            row["net"] = plain(row["net"])
            row["parent"] = plain(row["parent"])
            row["lengths"] = pairs(row["lengths"], "length")
            row["widths"] = pairs(row["widths"], "width")
            nets.append(row)
    if not nets or nets[0]["level"] != 0:
        fail(f"{path} has no net from the port clk")
    return nets


def read_capacitance(path, names, unloaded):
    if not os.path.isfile(path):
        fail(f"no extraction model {path}")
    with open(path, "rb") as handle:
        model = pickle.load(handle)
    index = {name: number for number, name in enumerate(model["net_names"])}
    count = len(model["net_names"])
    start = model["node_start"]
    ground_by_node = np.concatenate([[0.0], np.cumsum(model["node_ground"])])
    ground = ground_by_node[start[1:]] - ground_by_node[start[:-1]]
    net_a, net_b, value = model["net_a"], model["net_b"], model["value"]
    apart = net_a != net_b
    small = apart & (np.abs(value) < SMALL_COUPLING_FF)
    coupling = (np.bincount(net_a[apart], value[apart], count) + np.bincount(net_b[apart], value[apart], count))
    small_coupling = (np.bincount(net_a[small], value[small], count) + np.bincount(net_b[small], value[small], count))
    own = np.bincount(net_a[~apart], value[~apart], count)
    result = {}
    for name in names:
        if name not in index and name in unloaded:
            result[name] = (0.0, 0.0, 0.0)
            continue
        if name not in index:
            fail(f"the clock net {name} is not in the extraction model {path}")
        number = index[name]
        result[name] = (ground[number] + own[number] + coupling[number], coupling[number], small_coupling[number])
    return result


def read_deltas(path, names, unloaded):
    if not os.path.isfile(path):
        fail(f"no delta table {path}")
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != DELTA_COLUMNS:
            fail(f"{path} has the header {header}, not {DELTA_COLUMNS}")
        for fields in reader:
            if len(fields) != len(DELTA_COLUMNS):
                fail(f"unparsed line {reader.line_num} of {path}: {fields}")
            row = dict(zip(DELTA_COLUMNS, fields))
            name = plain(row["net"])
            if name in names:
                rows[name] = {key: number(row[key], f"{key} of {name}") for key in DELTA_COLUMNS[3:]}
    missing = [name for name in names if name not in rows and name not in unloaded]
    if missing:
        fail(f"{len(missing)} clock nets have no row in {path}, {missing[0]} first")
    return rows


# ---------------------------------------------------------------------------
# Holding resistance
# ---------------------------------------------------------------------------
# The slope of the driver's rising output delay over load, between 11.5 and
# 46 fF at the input slew nearest 40 ps, stands for its holding resistance.
def drive_resistance(paths, cells):
    found = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no Liberty file {path}")
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        templates = {}
        for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
            templates[name] = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", body))
        for cell in cells:
            start = text.find(f"cell ({cell})")
            if start < 0 or cell in found:
                continue
            end = text.find("\n  cell (", start + 1)
            block = text[start:end if end > 0 else len(text)]
            table = re.search(r"cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);\s*"
                              r"index_2\s*\(\"([^\"]*)\"\);\s*values\s*\(([^)]*)\)", block)
            if not table:
                fail(f"no cell_rise table for {cell} in {path}")
            template, first, second, values = table.groups()
            variables = templates.get(template)
            if not variables:
                fail(f"no template {template} in {path}")
            rows = [[float(x) for x in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", values)]
            index_1 = [float(x) for x in first.split(",")]
            index_2 = [float(x) for x in second.split(",")]
            if variables.get("variable_1") == "input_net_transition" and \
               variables.get("variable_2") == "total_output_net_capacitance":
                slews, loads, delay = index_1, index_2, rows
            elif variables.get("variable_2") == "input_net_transition" and \
                 variables.get("variable_1") == "total_output_net_capacitance":
                slews, loads = index_2, index_1
                delay = [list(column) for column in zip(*rows)]
            else:
                fail(f"unparsed template {template} of {cell}: {variables}")
            row = delay[min(range(len(slews)), key=lambda number: abs(slews[number] - 40.0))]
            low = min(range(len(loads)), key=lambda number: abs(loads[number] - 11.5))
            high = min(range(len(loads)), key=lambda number: abs(loads[number] - 46.0))
            if high <= low:
                fail(f"the load index of {cell} has no span from 11.5 to 46 fF")
            found[cell] = (row[high] - row[low]) / (loads[high] - loads[low])
    missing = [cell for cell in cells if cell not in found]
    if missing:
        fail(f"no Liberty cell {missing[0]} among {' '.join(paths)}")
    return found


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def level_table(nets, capacitance):
    levels = collections.defaultdict(list)
    for row in nets:
        levels[row["level"]].append(row)
    lines = [f"{'level':>5} {'nets':>5} {'loads':>6} {'sinks':>6} {'wire_um':>9} {'total_pF':>9} "
             f"{'coupling':>8} {'under_0.05fF':>12} {'arrival_ps':>13} {'slew_ps':>7} {'at_sinks':>8}  drivers"]
    for level in sorted(levels):
        rows = levels[level]
        total = sum(capacitance[row["net"]][0] for row in rows)
        coupling = sum(capacitance[row["net"]][1] for row in rows)
        small = sum(capacitance[row["net"]][2] for row in rows)
        wire = sum(sum(row["lengths"].values()) for row in rows)
        loads = sum(row["loads"] for row in rows)
        sinks = sum(row["registers"] + row["macros"] for row in rows)
        drivers = collections.Counter(row["driver_cell"] for row in rows)
        arrivals = [row["arrival"] for row in rows if row["arrival"] is not None]
        arrival = f"{min(arrivals):.1f}-{max(arrivals):.1f}" if arrivals else "-"
        slews = [row["slew"] for row in rows if row["slew"] is not None]
        slew = f"{max(slews):.1f}" if slews else "-"
        sink_slews = [row["sink_slew"] for row in rows if row["sink_slew"] is not None]
        sink_slew = f"{max(sink_slews):.1f}" if sink_slews else "-"
        lines.append(f"{level:>5} {len(rows):>5} {loads:>6} {sinks:>6} {wire:>9.1f} {total / 1e3:>9.3f} "
                     f"{100 * coupling / total:>7.1f}% {100 * small / total:>11.1f}% {arrival:>13} {slew:>7} {sink_slew:>8}  "
                     + " ".join(f"{cell}:{count}" for cell, count in sorted(drivers.items())))
    lines.append("")
    lines.append("Wire length by layer and width (um), per level:")
    for level in sorted(levels):
        by_layer = collections.Counter()
        by_width = collections.Counter()
        for row in levels[level]:
            by_layer.update(row["lengths"])
            by_width.update(row["widths"])
        layers = " ".join(f"{layer}:{length:.1f}" for layer, length in sorted(by_layer.items()))
        widths = " ".join(f"{key}:{length:.1f}" for key, length in sorted(by_width.items()))
        lines.append(f"  level {level}  {layers}")
        lines.append(f"           widths {widths}")
    return lines


def resistance_table(nets, capacitance, resistance):
    levels = collections.defaultdict(list)
    for row in nets:
        levels[row["level"]].append(row)
    lines = ["Holding resistance (kOhm) and its product with the coupling (ps), by level:",
             f"{'level':>5} {'mean_kohm':>10} {'max_kohm':>9} {'rc_sum_ps':>10} {'rc_max_ps':>10}"]
    product = {}
    for row in nets:
        ohms = resistance.get(row["driver_cell"])
        product[row["net"]] = 0.0 if ohms is None else ohms * capacitance[row["net"]][1]
    for level in sorted(levels):
        ohms = [resistance[row["driver_cell"]] for row in levels[level] if row["driver_cell"] in resistance]
        if not ohms:
            lines.append(f"{level:>5} {'-':>10} {'-':>9} {'-':>10} {'-':>10}")
            continue
        values = [product[row["net"]] for row in levels[level]]
        lines.append(f"{level:>5} {np.mean(ohms):>10.3f} {max(ohms):>9.3f} {sum(values):>10.1f} {max(values):>10.2f}")
    parent = {row["net"]: row["parent"] for row in nets}
    path_sum = {}
    for row in nets:
        path_sum[row["net"]] = product[row["net"]] + path_sum.get(parent[row["net"]], 0.0)
    sink_nets = [row for row in nets if row["registers"] + row["macros"]]
    sums = np.array([path_sum[row["net"]] for row in sink_nets])
    lines.append(f"  port to sink, summed: mean {sums.mean():.1f} ps, largest {sums.max():.1f} ps over "
                 f"{len(sink_nets)} nets that clock sinks")
    return lines


def delta_table(session, nets, deltas):
    zero = {key: 0.0 for key in DELTA_COLUMNS[3:]}
    deltas = {row["net"]: deltas.get(row["net"], zero) for row in nets}
    levels = collections.defaultdict(list)
    for row in nets:
        levels[row["level"]].append(row)
    lines = [f"Deltas of the rising clock edge, {session}:",
             f"{'level':>5} {'late_sum':>9} {'late_max':>9} {'early_sum':>10} {'early_min':>10} {'hold_kohm':>10}"]
    for level in sorted(levels):
        late = [deltas[row["net"]]["late_rise_ps"] for row in levels[level]]
        early = [deltas[row["net"]]["early_rise_ps"] for row in levels[level]]
        hold = [deltas[row["net"]]["hold_kohm"] for row in levels[level]]
        lines.append(f"{level:>5} {sum(late):>9.1f} {max(late):>9.1f} {sum(early):>10.1f} {min(early):>10.1f} "
                     f"{np.mean(hold):>10.3f}")

    # Late minus early summed from the port to each net that clocks a sink.
    parent = {row["net"]: row["parent"] for row in nets}
    spread = {}
    for row in nets:
        own = deltas[row["net"]]["late_rise_ps"] - deltas[row["net"]]["early_rise_ps"]
        spread[row["net"]] = own + spread.get(parent[row["net"]], 0.0)
    sink_nets = [row for row in nets if row["registers"] + row["macros"]]
    if not sink_nets:
        fail("no clock net drives a register or memory clock pin")
    deepest = max(row["level"] for row in sink_nets)
    worst_deep = max((row for row in sink_nets if row["level"] == deepest), key=lambda row: spread[row["net"]])
    worst = max(sink_nets, key=lambda row: spread[row["net"]])
    for label, row in (("deepest sinks", worst_deep), ("all sinks", worst)):
        path = []
        name = row["net"]
        while name in parent:
            path.append(name)
            name = parent[name]
        lines.append(f"  late minus early, port to {label}: {spread[row['net']]:.1f} ps over "
                     f"{len(path)} nets (level {row['level']}, {row['net']})")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Clock tree figures by level.")
    parser.add_argument("--nets", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--deltas", action="append", default=[], metavar="SESSION=TSV")
    parser.add_argument("--no-deltas", action="store_true")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.no_deltas and not args.deltas:
        fail("no delta table named; give --deltas SESSION=TSV or --no-deltas")

    nets = read_nets(args.nets)
    names = [row["net"] for row in nets]
    unloaded = [row["net"] for row in nets if row["loads"] == 0]
    capacitance = read_capacitance(args.model, names, set(unloaded))

    lines = [f"Clock tree of clk by level{': ' + args.title if args.title else ''}", ""]
    lines += [f"net table {os.path.abspath(args.nets)}", f"extraction model {os.path.abspath(args.model)}", ""]
    lines += level_table(nets, capacitance)
    if unloaded:
        lines += ["", f"Clock nets without loads or wire: {' '.join(unloaded)}"]
    if args.liberty:
        cells = sorted({row["driver_cell"] for row in nets} - {"port"})
        resistance = drive_resistance(args.liberty, cells)
        lines += ["", "Liberty " + " ".join(os.path.abspath(path) for path in args.liberty)]
        lines += [" ".join(f"{cell}:{resistance[cell]:.3f}" for cell in cells)]
        lines += resistance_table(nets, capacitance, resistance)
    if args.no_deltas:
        lines += ["", "Deltas not read."]
    for item in args.deltas:
        session, sep, path = item.partition("=")
        if not sep:
            fail(f"unparsed delta table '{item}', not SESSION=TSV")
        lines += ["", f"delta table {os.path.abspath(path)}"]
        lines += delta_table(session, nets, read_deltas(path, set(names), set(unloaded)))

    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as out:
        out.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
