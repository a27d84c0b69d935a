#!/usr/bin/env python3
# ===========================================================================
# xtalk.py : coupling, windows and Miller factors of the crosstalk check
# ===========================================================================
"""Steps of the crosstalk analysis that work on files.

  prepare  SPEF -> model      reads the coupled extraction once
  factors  model windows      writes the late and early SPEFs of one pass
  glitch   model windows      bounds the peak noise of quiet nets
  repair-cells  ECO logs      lists the cells that the glitch repair placed
  judge    sessions           gives the verdict
  cases    model windows      picks the coupled cases for SPICE
"""

import argparse
import json
import math
import os
import pickle
import re
import sys

import numpy as np

UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}


def fail(message):
    sys.exit(f"crosstalk: {message}")


def plain(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------------------
# Coupled extraction
# ---------------------------------------------------------------------------
# Every net keeps its connections and resistors as text. Ground capacitance
# is kept per node, and each coupling once, with both of its nodes and nets.
def prepare(args):
    bus_pattern = re.compile(args.bus_pattern)
    names = {}
    cap_unit = None
    header = []
    ports = []
    handle = open(args.spef)
    line = handle.readline()
    if not line.startswith("*SPEF"):
        fail(f"{args.spef} does not begin with *SPEF")
    section = "header"
    while line and not line.startswith("*D_NET"):
        fields = line.split()
        if fields and fields[0] == "*C_UNIT":
            if len(fields) != 3 or fields[2].upper() not in UNITS:
                fail(f"unknown capacitance unit '{line.strip()}'")
            cap_unit = float(fields[1]) * UNITS[fields[2].upper()]
        if fields and fields[0] in ("*NAME_MAP", "*PORTS"):
            section = fields[0]
            header.append(line)
        elif section == "*NAME_MAP" and len(fields) == 2 and fields[0].startswith("*"):
            names[fields[0]] = fields[1]
            header.append(line)
        elif section == "*PORTS" and fields:
            ports.append(line)
        else:
            header.append(line)
        line = handle.readline()
    if cap_unit is None:
        fail(f"{args.spef} has no *C_UNIT line")

    net_names = []
    net_tokens = []
    net_index = {}
    conn_text = []
    res_text = []
    ground = []
    node_net = {}
    raw_couplings = []
    while line:
        fields = line.split()
        if not fields:
            line = handle.readline()
            continue
        if fields[0] != "*D_NET" or len(fields) != 3:
            fail(f"unparsed line '{line.strip()}'")
        token = fields[1]
        index = len(net_names)
        net_index[token] = index
        net_tokens.append(token)
        net_names.append(plain(names.get(token, token)))
        conn, res, caps = [], [], []
        part = None
        line = handle.readline()
        while line and not line.startswith("*END"):
            words = line.split()
            if words and words[0] in ("*CONN", "*CAP", "*RES", "*INDUC"):
                part = words[0]
            elif part == "*CONN":
                conn.append(line)
                if len(words) >= 2 and words[0] in ("*I", "*P"):
                    node_net[words[1]] = index
            elif part == "*CAP" and words:
                if len(words) == 3:
                    caps.append((words[1], float(words[2]) * cap_unit))
                    node_net.setdefault(words[1], index)
                elif len(words) == 4:
                    raw_couplings.append((index, words[1], words[2], float(words[3]) * cap_unit))
                else:
                    fail(f"unparsed capacitor '{line.strip()}' in {net_names[index]}")
            elif part == "*RES" and words:
                if len(words) != 4:
                    fail(f"unparsed resistor '{line.strip()}' in {net_names[index]}")
                res.append(line)
            elif part is None or words:
                fail(f"unparsed line '{line.strip()}' in {net_names[index]}")
            line = handle.readline()
        if not line:
            fail(f"net {net_names[index]} has no *END")
        conn_text.append("".join(conn))
        res_text.append("".join(res))
        ground.append(caps)
        line = handle.readline()

    # Nodes of a net's own wires carry its token before the colon.
    def net_of(node):
        if node in node_net:
            return node_net[node]
        head = node.rsplit(":", 1)[0]
        if head in net_index:
            return net_index[head]
        return None

    # A coupling is listed under both of its nets, and one pair of nodes can
    # carry several (one a layer), so the couplings of a pair are taken from
    # the first net that lists them, and the other net's list must agree.
    owner_of = {}
    mirrored = {}
    net_a, net_b, node_a, node_b, value = [], [], [], [], []
    for owner, first, second, capacitance in raw_couplings:
        a = net_of(first)
        b = net_of(second)
        if a is None or b is None:
            fail(f"coupling {first} {second} names a node of no net")
        if a != owner and b != owner:
            fail(f"coupling {first} {second} listed under {net_names[owner]}, which owns neither node")
        key = (first, second) if first < second else (second, first)
        if owner_of.setdefault(key, owner) != owner:
            mirrored[key] = mirrored.get(key, 0.0) + capacitance
            continue
        net_a.append(a)
        net_b.append(b)
        node_a.append(first)
        node_b.append(second)
        value.append(capacitance)
    kept = {}
    for first, second, capacitance in zip(node_a, node_b, value):
        key = (first, second) if first < second else (second, first)
        kept[key] = kept.get(key, 0.0) + capacitance
    for key, capacitance in mirrored.items():
        if abs(kept[key] - capacitance) > 1e-6 + 1e-3 * capacitance:
            fail(f"coupling {key[0]} {key[1]} is {kept[key]:.6g} fF under one net and {capacitance:.6g} fF under the other")

    # Nodes are numbered net by net, so that a pass adds each coupling to its
    # two nodes with one sum and writes every net's capacitors in a row.
    node_lists = [dict() for _ in net_names]
    for index, caps in enumerate(ground):
        for node, capacitance in caps:
            node_lists[index][node] = node_lists[index].get(node, 0.0) + capacitance
    for net, node in zip(net_a + net_b, node_a + node_b):
        node_lists[net].setdefault(node, 0.0)
    node_names = []
    node_ground = []
    node_start = np.zeros(len(net_names) + 1, dtype=np.int64)
    node_number = {}
    for index, nodes in enumerate(node_lists):
        node_start[index] = len(node_names)
        for node, capacitance in nodes.items():
            node_number[(index, node)] = len(node_names)
            node_names.append(node)
            node_ground.append(capacitance)
    node_start[-1] = len(node_names)

    bus = np.array([bool(bus_pattern.match(name)) for name in net_names])
    model = {
        "spef": os.path.abspath(args.spef),
        "header": "".join(header),
        "ports": ports,
        "names": names,
        "net_names": net_names,
        "net_tokens": net_tokens,
        "conn": conn_text,
        "res": res_text,
        "bus": bus,
        "node_names": node_names,
        "node_ground": np.array(node_ground),
        "node_start": node_start,
        "net_a": np.array(net_a, dtype=np.int32),
        "net_b": np.array(net_b, dtype=np.int32),
        "index_a": np.array([node_number[(n, m)] for n, m in zip(net_a, node_a)], dtype=np.int64),
        "index_b": np.array([node_number[(n, m)] for n, m in zip(net_b, node_b)], dtype=np.int64),
        "value": np.array(value),
        "cap_unit": cap_unit,
    }
    model["node_reach"], model["driver_node"] = wire_reach(model)
    with open(args.out, "wb") as out:
        pickle.dump(model, out, protocol=pickle.HIGHEST_PROTOCOL)
    values = model["value"]
    on_a, on_b = bus[model["net_a"]], bus[model["net_b"]]
    print(f"crosstalk: {len(net_names)} nets ({int(bus.sum())} bus wires), {len(values)} couplings, "
          f"{values[~on_a & ~on_b].sum():.1f} fF among block nets, {values[on_a ^ on_b].sum():.1f} fF from "
          f"block nets to bus wires, {values[on_a & on_b].sum():.1f} fF among bus wires, "
          f"{model['node_ground'].sum():.1f} fF to ground")


# Wire resistance in kOhm from each net's driver to each of its nodes. A
# node that no resistor reaches from the driver takes the net's farthest.
def wire_reach(model):
    import heapq
    start = model["node_start"]
    number = {}
    reach = np.zeros(len(model["node_names"]))
    drivers = np.full(len(model["net_names"]), -1, dtype=np.int64)
    for net in range(len(model["net_names"])):
        first, last = start[net], start[net + 1]
        local = {model["node_names"][n]: n for n in range(first, last)}
        driver = None
        for line in model["conn"][net].splitlines():
            words = line.split()
            if len(words) >= 3 and ((words[0] == "*I" and words[2] == "O") or (words[0] == "*P" and words[2] == "I")):
                driver = words[1]
        graph = {}
        for line in model["res"][net].splitlines():
            words = line.split()
            ohms = float(words[3]) / 1000.0
            graph.setdefault(words[1], []).append((words[2], ohms))
            graph.setdefault(words[2], []).append((words[1], ohms))
        if driver is None:
            continue
        if driver in local:
            drivers[net] = local[driver]
        distance = {}
        heap = [(0.0, driver)]
        while heap:
            value, node = heapq.heappop(heap)
            if node in distance:
                continue
            distance[node] = value
            for other, ohms in graph.get(node, ()):
                if other not in distance:
                    heapq.heappush(heap, (value + ohms, other))
        far = max(distance.values()) if distance else 0.0
        for name, n in local.items():
            reach[n] = distance.get(name, far)
    return reach, drivers


def load_model(path):
    with open(path, "rb") as handle:
        return pickle.load(handle)


# ---------------------------------------------------------------------------
# Switching windows
# ---------------------------------------------------------------------------
# The timer's table gives, for each net, the earliest arrival of each edge at
# its driver, the latest at any of its pins and the largest transition. A
# window runs from the earliest arrival less the transition to the latest
# plus the transition, taken modulo the period. Windows are kept as bit
# masks of whole picoseconds, rounded outwards.
WINDOW_FIELDS = ["net", "driver", "kind", "min_rise", "max_rise", "min_fall", "max_fall",
                 "slew_rise", "slew_fall", "fast_slew_rise", "fast_slew_fall"]


def read_windows(path, model):
    index = {name: i for i, name in enumerate(model["net_names"])}
    count = len(model["net_names"])
    rows = [None] * count
    with open(path) as handle:
        head = handle.readline().rstrip("\n").split("\t")
        if head != WINDOW_FIELDS:
            fail(f"{path} has the columns {head}, not {WINDOW_FIELDS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(WINDOW_FIELDS):
                fail(f"{path}:{number}: unparsed line '{line.strip()}'")
            name = plain(fields[0])
            if name not in index:
                continue
            try:
                numbers = [float(value) for value in fields[3:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed number in '{line.strip()}'")
            rows[index[name]] = (fields[1], fields[2], numbers)
    return rows


def window_masks(model, rows, period):
    # A guard band on each side keeps small moves of the arrivals from one
    # pass to the next from changing the switching set.
    guard = float(os.environ.get("XTALK_WINDOW_GUARD", "0"))
    bins = int(math.ceil(period))
    words = (bins + 63) // 64
    count = len(model["net_names"])
    masks = np.zeros((count, words), dtype=np.uint64)
    bits = np.zeros(words * 64, dtype=bool)
    bits[:bins] = True
    full = pack(bits)
    kinds = {}
    missing = []
    for i in range(count):
        if model["bus"][i]:
            masks[i] = full
            kinds["bus"] = kinds.get("bus", 0) + 1
            continue
        row = rows[i]
        if row is None:
            missing.append(model["net_names"][i])
            continue
        driver, kind, numbers = row
        kinds[kind] = kinds.get(kind, 0) + 1
        if kind == "constant":
            continue
        if kind not in ("data", "clock", "port"):
            fail(f"net {model['net_names'][i]} has no window: {kind} at {driver}")
        min_rise, max_rise, min_fall, max_fall, slew_rise, slew_fall = numbers[:6]
        bits = np.zeros(words * 64, dtype=bool)
        for early, late, slew in ((min_rise, max_rise, slew_rise), (min_fall, max_fall, slew_fall)):
            if not (math.isfinite(early) and math.isfinite(late)):
                fail(f"net {model['net_names'][i]} has no arrival of one edge at {driver}")
            start = math.floor(early - slew - guard)
            end = math.ceil(late + slew + guard)
            if end - start >= bins:
                bits[:bins] = True
                continue
            first = start % bins
            span = end - start
            if first + span < bins:
                bits[first:first + span + 1] = True
            else:
                bits[first:bins] = True
                bits[:first + span - bins + 1] = True
        masks[i] = pack(bits)
    if missing:
        fail(f"{len(missing)} nets of the extraction have no row in the window table, "
             f"first {missing[0]}")
    return masks, kinds


def pack(bits):
    weights = (np.uint64(1) << np.arange(64, dtype=np.uint64))
    return (bits.reshape(-1, 64).astype(np.uint64) * weights).sum(axis=1).astype(np.uint64)


def overlapping(model, masks):
    net_a, net_b = model["net_a"], model["net_b"]
    result = np.zeros(len(net_a), dtype=bool)
    step = 200000
    for begin in range(0, len(net_a), step):
        a = masks[net_a[begin:begin + step]]
        b = masks[net_b[begin:begin + step]]
        result[begin:begin + step] = (a & b).any(axis=1)
    return result


# ---------------------------------------------------------------------------
# Late and early SPEFs
# ---------------------------------------------------------------------------
def write_spef(model, path, factors):
    """Each coupling becomes ground capacitance at both its nodes, times the
    factor of that coupling; bus wires are left out as nets."""
    scaled = model["value"] * factors
    count = len(model["node_names"])
    nodes = model["node_ground"] + np.bincount(model["index_a"], weights=scaled, minlength=count) \
        + np.bincount(model["index_b"], weights=scaled, minlength=count)
    # An early factor below 0 can leave a node below nothing. Such a net keeps
    # its total, spread over its nodes as their ground capacitance is, and a
    # net whose total falls below nothing is held at 0, which is reported.
    start = model["node_start"]
    net_of_node = np.repeat(np.arange(len(start) - 1), np.diff(start))
    totals = np.bincount(net_of_node, weights=nodes, minlength=len(start) - 1)
    negative = np.bincount(net_of_node, weights=(nodes < 0).astype(float), minlength=len(start) - 1) > 0
    clamped = float(-totals[totals < 0].sum())
    if negative.any():
        ground = model["node_ground"]
        ground_totals = np.bincount(net_of_node, weights=ground, minlength=len(start) - 1)
        scale = np.where(ground_totals > 0, np.maximum(totals, 0.0) / np.where(ground_totals > 0, ground_totals, 1.0), 0.0)
        spread = ground * scale[net_of_node]
        nodes = np.where(negative[net_of_node], spread, nodes)
    unit = model["cap_unit"]
    values = [f"{value / unit:.6g}" for value in nodes]
    names = model["node_names"]
    start = model["node_start"]
    bus = model["bus"]
    bus_tokens = {token for token, is_bus in zip(model["net_tokens"], bus) if is_bus}
    bus_names = {name for name, is_bus in zip(model["net_names"], bus) if is_bus}
    with open(path, "w") as out:
        for line in model["header"].splitlines(keepends=True):
            words = line.split()
            if len(words) == 2 and words[0] in bus_tokens:
                continue
            out.write(line)
        for line in model["ports"]:
            words = line.split()
            if words[0] in bus_tokens or plain(model["names"].get(words[0], words[0])) in bus_names:
                continue
            out.write(line)
        out.write("\n")
        for i, token in enumerate(model["net_tokens"]):
            if bus[i]:
                continue
            first, last = start[i], start[i + 1]
            total = nodes[first:last].sum()
            caps = "".join(f"{k} {names[n]} {values[n]}\n" for k, n in enumerate(range(first, last), 1))
            out.write(f"*D_NET {token} {total / unit:.6g}\n*CONN\n{model['conn'][i]}*CAP\n{caps}")
            if model["res"][i]:
                out.write(f"*RES\n{model['res'][i]}")
            out.write("*END\n\n")
    return clamped


def factors_step(args):
    model = load_model(args.model)
    kinds = {}
    net_kinds = None
    if args.blanket:
        overlap = np.ones(len(model["value"]), dtype=bool)
    elif args.windows:
        rows = read_windows(args.windows, model)
        masks, kinds = window_masks(model, rows, args.period)
        overlap = overlapping(model, masks)
        net_kinds = np.array([row[1] if row else "bus" for row in rows])
    else:
        fail("factors wants --windows or --blanket")
    small = model["value"] < args.lump
    switching = overlap | small
    if args.plain:
        switching[:] = False
    if args.bus_only:
        switching &= model["bus"][model["net_a"]] | model["bus"][model["net_b"]]
    # Couplings of nets of the kinds named stay at factor 1: the ECO's view,
    # and what-if figures for the run record.
    if args.shield:
        if net_kinds is None:
            fail("--shield wants --windows")
        shielded = np.isin(net_kinds, args.shield.split(","))
        switching &= ~(shielded[model["net_a"]] | shielded[model["net_b"]])
    # A coupling once found switching stays so in later passes. The set then
    # only grows, and the passes end.
    changed = -1
    if args.previous:
        previous = np.load(args.previous)
        if len(previous) != len(switching):
            fail(f"{args.previous} holds {len(previous)} couplings, not {len(switching)}")
        switching |= previous
        changed = int((previous != switching).sum())
    late = np.where(switching, args.late_factor, 1.0)
    early = np.where(switching, args.early_factor, 1.0)
    if args.shield and args.shield_factors:
        partly = overlap & (shielded[model["net_a"]] | shielded[model["net_b"]])
        scale_late, scale_early = (float(value) for value in args.shield_factors.split(","))
        late = np.where(partly, scale_late, late)
        early = np.where(partly, scale_early, early)
    write_spef(model, args.late_out, late)
    clamped = write_spef(model, args.early_out, early)
    np.save(args.state, switching)

    bus = model["bus"]
    block = ~(bus[model["net_a"]] | bus[model["net_b"]])
    to_bus = bus[model["net_a"]] ^ bus[model["net_b"]]
    value = model["value"]
    summary = {
        "couplings": int(len(value)),
        "switching": int(switching.sum()),
        "lumped": int(small.sum()),
        "lumped_ff": float(value[small].sum()),
        "block_ff": float(value[block].sum()),
        "block_switching_ff": float(value[block & switching].sum()),
        "bus_ff": float(value[to_bus].sum()),
        "bus_switching_ff": float(value[to_bus & switching].sum()),
        "changed": changed,
        "early_clamped_ff": clamped,
        "kinds": kinds,
    }
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"crosstalk: {summary['switching']} of {summary['couplings']} couplings switching "
          f"({summary['block_switching_ff']:.1f} of {summary['block_ff']:.1f} fF among block nets, "
          f"{summary['bus_switching_ff']:.1f} of {summary['bus_ff']:.1f} fF to bus wires), "
          f"{changed} changed")



# ---------------------------------------------------------------------------
# Delta delay per victim
# ---------------------------------------------------------------------------
# Each victim is one pole: its driver's holding resistance plus the wire's
# resistance to the coupled node, charging the net's whole capacitance. An
# aggressor ramp over its fastest transition T puts a pulse of peak
# A = Cc/C (tau/T)(1 - exp(-T/tau)) of the supply on the victim, and the
# pulses add, each aligned anywhere inside its aggressor's window. The
# victim's own edge, of its slowest transition S, is the lower of a ramp
# and an exponential through its 50 % point after it, and the ramp before
# it. The late delta is the latest 50 % crossing over every peak time
# whose aggressors are all inside their windows, with the pulse decaying
# on the victim's slowest time constant; the early delta is the earliest
# crossing, with the pulse rising on the driver's own time constant. An
# aggressor counts where its ramp overlaps the victim's edge; one wholly
# before or after it makes a glitch, which the glitch bound judges. Pulses
# that take the victim back across half the supply are kept.
SIDES = ("late_rise", "late_fall", "early_rise", "early_fall")


def unpack_masks(masks, bins):
    bits = np.unpackbits(masks.view(np.uint8), axis=1, bitorder="little")
    return bits[:, :bins].astype(bool)


def electrical(args, model, nets):
    """Holding resistance and total capacitance of every net, cached for the
    session's later passes."""
    if args.cache and os.path.exists(args.cache):
        with open(args.cache, "rb") as handle:
            return pickle.load(handle)
    names = model["net_names"]
    cells = {row[1] for row in nets.values() if row[1] != "-"}
    cells |= {TIE.sub("INVx1", cell) for cell in cells if TIE.match(cell)}
    cells |= {receiver.rpartition("/")[0] for row in nets.values() if row[3] != "-" for receiver in row[3].split(",")}
    holding, pin_caps = holding_resistance(args.liberty, cells)
    hold = np.zeros(len(names))
    pins = np.zeros(len(names))
    cell_of = [""] * len(names)
    missing = set()
    for i, name in enumerate(names):
        row = nets.get(name)
        if row is None or model["bus"][i]:
            continue
        driver, driver_cell, driver_pin, receivers, _ = row
        cell_of[i] = driver_cell
        if driver_cell != "-":
            value = holding.get((driver_cell, driver_pin), holding.get((driver_cell, driver_pin.split("[")[0])))
            if value is None and TIE.match(driver_cell):
                value = holding.get((TIE.sub("INVx1", driver_cell), "Y"))
            if value is None:
                missing.add(f"{driver_cell}/{driver_pin}")
            else:
                hold[i] = value
        for receiver in ([] if receivers == "-" else receivers.split(",")):
            cell, _, pin = receiver.rpartition("/")
            pins[i] += pin_caps.get((cell, pin), pin_caps.get((cell, pin.split("[")[0]), 0.0))
    if missing:
        fail(f"no holding resistance for {', '.join(sorted(missing))}")
    start = model["node_start"]
    net_of_node = np.repeat(np.arange(len(names)), np.diff(start))
    ground = np.bincount(net_of_node, weights=model["node_ground"], minlength=len(names))
    coupling = np.bincount(model["net_a"], weights=model["value"], minlength=len(names)) \
        + np.bincount(model["net_b"], weights=model["value"], minlength=len(names))
    far = np.zeros(len(names))
    np.maximum.at(far, net_of_node, model["node_reach"])
    share, beyond, first_below, last_below = wire_share(model, pin_caps)
    data = {"hold": hold, "total": ground + coupling + pins, "coupling": coupling, "far": far, "share": share,
            "beyond": beyond, "first_below": first_below, "last_below": last_below, "cells": cell_of}
    if args.cache:
        with open(args.cache, "wb") as out:
            pickle.dump(data, out, protocol=pickle.HIGHEST_PROTOCOL)
    return data


def wire_share(model, pin_caps):
    """Resistance in kOhm from each node to its net's capacitance as a whole,
    the capacitance in fF at and beyond the node, and the span of the net's
    nodes in depth-first order that lie beyond it.

    Charge that a coupling puts on a node flows towards the driver through
    the wire, and each resistor on the way carries the part of it that the
    capacitance on its driver side takes, so the node rises above the rest
    of the net by the sum of those resistors, each weighted by that part.
    """
    count = len(model["node_names"])
    caps = model["node_ground"] + np.bincount(model["index_a"], weights=model["value"], minlength=count) \
        + np.bincount(model["index_b"], weights=model["value"], minlength=count)
    start = model["node_start"]
    share = np.zeros(count)
    beyond = np.zeros(count)
    first_below = np.zeros(count, dtype=np.int64)
    last_below = np.full(count, -1, dtype=np.int64)
    for net in range(len(model["net_names"])):
        first, last = start[net], start[net + 1]
        driver = model["driver_node"][net]
        if not model["res"][net] or driver < 0:
            continue
        local = {model["node_names"][n]: n for n in range(first, last)}
        load = {}
        for line in model["conn"][net].splitlines():
            words = line.split()
            if len(words) >= 5 and words[0] == "*I" and words[2] == "I" and words[3] == "*D":
                pin = words[1].rpartition(":")[2]
                load[words[1]] = pin_caps.get((words[4], pin), pin_caps.get((words[4], pin.split("[")[0]), 0.0))
        graph = {}
        for line in model["res"][net].splitlines():
            words = line.split()
            ohms = float(words[3]) / 1000.0
            graph.setdefault(words[1], []).append((words[2], ohms))
            graph.setdefault(words[2], []).append((words[1], ohms))
        root = model["node_names"][driver]
        parent = {root: (None, 0.0)}
        order = []
        stack = [root]
        while stack:
            node = stack.pop()
            order.append(node)
            for other, ohms in graph.get(node, ()):
                if other not in parent:
                    parent[other] = (node, ohms)
                    stack.append(other)
        size = dict.fromkeys(order, 1)
        for node in reversed(order[1:]):
            size[parent[node][0]] += size[node]
        position = {node: k for k, node in enumerate(order)}
        below = {node: (caps[local[node]] if node in local else 0.0) + load.get(node, 0.0) for node in order}
        for node in reversed(order[1:]):
            below[parent[node][0]] += below[node]
        whole = below[root]
        if whole <= 0:
            continue
        weighted = {root: 0.0}
        for node in order[1:]:
            up, ohms = parent[node]
            weighted[node] = weighted[up] + ohms * (1.0 - below[node] / whole)
        for name, n in local.items():
            share[n] = weighted.get(name, max(weighted.values()))
            beyond[n] = below.get(name, caps[n])
            if name in position:
                first_below[n] = position[name]
                last_below[n] = position[name] + size[name] - 1
    return share, beyond, first_below, last_below


def late_crossings(x0, amplitude, decay, slew, excess=None, excess_decay=None):
    """Latest 50 % crossing of a rising edge with a falling pulse of the given
    peak at x0, decaying on `decay` after it, and an excess of the far wire
    on top decaying on `excess_decay`; -inf where the edge is already past
    the pulse."""
    a = 1.25 * slew
    tw = slew / 2.2
    if excess is None:
        excess = np.zeros_like(x0)
        excess_decay = np.ones_like(x0)
    excess_decay = np.maximum(excess_decay, 1e-3)
    level = np.minimum(x0 / a, 0.5 - 0.5 * np.exp(-x0 / tw))
    hit = (amplitude + excess > 0) & (level <= amplitude + excess)

    def pulse(z):
        return amplitude * np.exp(-z / decay) + excess * np.exp(-z / excess_decay)

    def fall(z):
        return amplitude / decay * np.exp(-z / decay) + excess / excess_decay * np.exp(-z / excess_decay)

    z_ramp = np.zeros_like(x0)
    z_exp = np.zeros_like(x0)
    for _ in range(30):
        f = (x0 + z_ramp) / a - pulse(z_ramp)
        z_ramp = np.maximum(z_ramp - np.minimum(f, 0.0) / (1.0 / a + fall(z_ramp)), z_ramp)
        g = 0.5 - 0.5 * np.exp(-(x0 + z_exp) / tw) - pulse(z_exp)
        z_exp = np.maximum(z_exp - np.minimum(g, 0.0) / (0.5 / tw * np.exp(-(x0 + z_exp) / tw) + fall(z_exp)), z_exp)
    return np.where(hit, x0 + np.maximum(z_ramp, z_exp), -np.inf)


def early_crossings(x0, amplitude, ramp, rise, slew):
    """Earliest 50 % crossing of a rising edge helped by a rising pulse that
    peaks at x0 after a ramp of `ramp`, rising on `rise`; +inf where the
    pulse never lifts it to half the supply."""
    a = 1.25 * slew
    norm = 1.0 - np.exp(-ramp / rise)

    def height(x):
        edge = np.clip(0.5 + x / a, 0.0, 1.0)
        u = np.clip(x - x0 + ramp, 0.0, ramp)
        return edge + amplitude * (1.0 - np.exp(-u / rise)) / norm

    low = x0 - ramp
    high = x0.copy()
    hit = (amplitude > 0) & (height(high) >= 0.5)
    for _ in range(30):
        middle = 0.5 * (low + high)
        above = height(middle) >= 0.5
        high = np.where(above, middle, high)
        low = np.where(above, low, middle)
    return np.where(hit, high, np.inf)


def read_base_sdf(path, driver_net):
    """INTERCONNECT rows of the plain session's SDF, by the net of their
    driver pin."""
    pattern = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) \((-?[0-9.]+)::(-?[0-9.]+)\)(?: \((-?[0-9.]+)::(-?[0-9.]+)\))?\)\s*$")
    rows = []
    unknown = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if "INTERCONNECT" not in line:
                continue
            match = pattern.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line '{line.strip()}'")
            source = plain(match.group(1))
            net = driver_net.get(source)
            if net is None:
                unknown.add(source)
                continue
            values = [float(match.group(k)) for k in range(3, 5)]
            values += [float(match.group(k)) for k in range(5, 7)] if match.group(5) is not None else values
            rows.append((net, match.group(1), match.group(2), *values))
    if unknown:
        fail(f"{len(unknown)} drivers of the SDF drive no net of the extraction, first {sorted(unknown)[0]}")
    return rows


_COMPUTE = None


def _compute_chunk(bounds):
    return _COMPUTE(*bounds)


def read_cell_arcs(path, driver_net, skip):
    """Input and output pins of every cell arc in the plain session's SDF
    whose output drives a net, by instance as the file names it."""
    cells = {}
    instance = None
    celltype = None
    condition = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "(CELLTYPE":
                celltype = words[1].rstrip(")")
            elif words[0] == "(INSTANCE":
                instance = words[1].rstrip(")") if len(words) > 1 else None
            elif words[0] == "(COND":
                condition = line.strip()[len("(COND "):]
            elif words[0] == "(IOPATH" and instance:
                # An arc without a condition takes every conditional one
                # of its pins as well.
                net = driver_net.get(plain(instance) + "/" + words[2])
                if net is not None and condition is None and net not in skip:
                    arcs = cells.setdefault(instance, (celltype, {}))[1]
                    arcs[(None, words[1], words[2])] = net
                condition = None
    return cells


def deltas_step(args):
    model = load_model(args.model)
    names = model["net_names"]
    count = len(names)
    rows = read_windows(args.windows, model)
    nets = read_nets(args.nets)
    data = electrical(args, model, nets)
    hold, total, far = data["hold"], data["total"], data["far"]
    period = args.period
    bins = int(math.ceil(period))

    masks, kinds = window_masks(model, rows, period)
    if args.union_in:
        previous = np.load(args.union_in)
        if previous.shape != masks.shape:
            fail(f"{args.union_in} holds masks of another shape")
        masks |= previous
    np.save(args.union_out, masks)
    active = unpack_masks(masks, bins)

    kind = np.array(["bus" if model["bus"][i] else (rows[i][1] if rows[i] else "none") for i in range(count)])
    numbers = np.array([rows[i][2] if rows[i] else [np.nan] * 8 for i in range(count)], dtype=float)
    min_rise, max_rise, min_fall, max_fall, slew_rise, slew_fall, fast_rise, fast_fall = numbers.T
    switching_kind = np.isin(kind, ("data", "clock", "port"))
    fastest = np.nanmin(np.where(switching_kind & (np.minimum(fast_rise, fast_fall) > 0),
                                 np.minimum(fast_rise, fast_fall), np.nan))
    bus = model["bus"]
    fast_rise = np.where(bus, fastest, np.where(fast_rise > 0, fast_rise, fastest))
    fast_fall = np.where(bus, fastest, np.where(fast_fall > 0, fast_fall, fastest))

    overlap = overlapping(model, masks)
    switching = overlap.copy()
    changed = -1
    if args.previous:
        before = np.load(args.previous)
        switching |= before
        changed = int((before != switching).sum())
    np.save(args.state, switching)

    # Directed couplings: victims that switch, aggressors that can.
    victim = np.concatenate([model["net_a"], model["net_b"]])
    aggressor = np.concatenate([model["net_b"], model["net_a"]])
    node = np.concatenate([model["index_a"], model["index_b"]])
    value = np.concatenate([model["value"], model["value"]])
    keep = switching_kind[victim] & (switching_kind[aggressor] | bus[aggressor]) & (total[victim] > 0)
    victim, aggressor, node, value = victim[keep], aggressor[keep], node[keep], value[keep]
    order = np.argsort(victim, kind="stable")
    victim, aggressor, node, value = victim[order], aggressor[order], node[order], value[order]
    tau = np.maximum((hold[victim] + model["node_reach"][node]) * total[victim], 1e-3)
    ramp_rise = fast_rise[aggressor] / 0.8
    ramp_fall = fast_fall[aggressor] / 0.8

    def peak(ramp):
        return args.noise_factor * value / total[victim] * (tau / ramp) * (1.0 - np.exp(-ramp / tau))

    amplitude = {"rise": peak(ramp_rise), "fall": peak(ramp_fall)}
    ramps = {"rise": ramp_rise, "fall": ramp_fall}
    # A branch of the wire whose couplings are denser than the net's as a
    # whole rises above the rest while the aggressors' ramps last, by its
    # extra current through the node's share of the wire, and the excess
    # dies away within about one ramp. The branch beyond each coupled node is
    # tried, and late deltas take the largest excess. Early deltas keep the
    # one pole.
    current = {"rise": args.noise_factor * value / ramp_rise, "fall": args.noise_factor * value / ramp_fall}
    place = data["first_below"][node]
    share, beyond, first_below, last_below = data["share"], data["beyond"], data["first_below"], data["last_below"]

    def branch_excess(v, first, last, inside, ramp, aggressor_edge):
        """Largest excess over the branches, at every offset, with the longest
        ramp inside that branch."""
        nodes = node[first:last]
        order = np.argsort(place[first:last], kind="stable")
        weights = current[aggressor_edge][first:last][order][:, None] * inside[order]
        sums = np.vstack([np.zeros((1, inside.shape[1])), np.cumsum(weights, axis=0)])
        spots = place[first:last][order]
        candidates = np.unique(nodes[share[nodes] > 0])
        if not len(candidates):
            return np.zeros(inside.shape[1]), np.zeros(inside.shape[1])
        low = np.searchsorted(spots, first_below[candidates], side="left")
        high = np.searchsorted(spots, last_below[candidates], side="right")
        part = sums[high] - sums[low]
        fraction = (beyond[candidates] / total[v])[:, None]
        drive = np.maximum(part - fraction * sums[-1][None, :], 0.0)
        # Branches whose excess stays under 0.01 % of the supply are dropped.
        keep = (drive * share[candidates][:, None]).max(axis=1) > 1e-4
        if not keep.any():
            return np.zeros(inside.shape[1]), np.zeros(inside.shape[1])
        candidates, low, high, drive = candidates[keep], low[keep], high[keep], drive[keep]
        ramps_sorted = ramp[order]
        inside_sorted = inside[order]
        longest = np.zeros((len(candidates), inside.shape[1]))
        for k in range(len(candidates)):
            if high[k] > low[k]:
                longest[k] = np.where(inside_sorted[low[k]:high[k]], ramps_sorted[low[k]:high[k], None], 0.0).max(axis=0)
        tau = np.maximum(share[candidates] * beyond[candidates], 1e-6)[:, None]
        lift = drive * share[candidates][:, None] * (1.0 - np.exp(-longest / tau))
        best = lift.argmax(axis=0)
        columns = np.arange(inside.shape[1])
        return lift[best, columns], longest[best, columns]

    bounds = np.searchsorted(victim, np.arange(count + 1))

    result = np.zeros((count, 4))
    # Each side: the victim's edge, the aggressors' edge, its reference time
    # and its slowest transition.
    plan = (("late_rise", "fall", max_rise, slew_rise), ("late_fall", "rise", max_fall, slew_fall),
            ("early_rise", "rise", min_rise, slew_rise), ("early_fall", "fall", min_fall, slew_fall))
    pending = {side: [] for side, _, _, _ in plan}

    def flush():
        for column, (side, _, _, _) in enumerate(plan):
            if not pending[side]:
                continue
            parts = [np.concatenate([piece[k] for piece in pending[side]]) for k in range(8)]
            owner, x0, amp, slow, fast, edge, extra, extra_decay = parts
            if side.startswith("late"):
                cross = late_crossings(x0, amp, slow, edge, extra, extra_decay)
                best = np.full(count, -np.inf)
                np.maximum.at(best, owner.astype(np.int64), cross)
                result[:, column] = np.maximum(result[:, column], np.where(np.isfinite(best), best, 0.0))
            else:
                cross = early_crossings(x0, amp, fast[:, 0], fast[:, 1], edge)
                best = np.full(count, np.inf)
                np.minimum.at(best, owner.astype(np.int64), cross)
                result[:, column] = np.minimum(result[:, column], np.where(np.isfinite(best), best, 0.0))
            pending[side] = []

    def compute(low, high):
        queued = 0
        for v in range(low, high):
            first, last = bounds[v], bounds[v + 1]
            if first == last:
                continue
            partners = aggressor[first:last]
            decay = max((hold[v] + far[v]) * total[v], 1e-3)
            rise_time = max(hold[v] * total[v], 1e-3)
            for side, aggressor_edge, reference, slew in plan:
                edge = slew[v]
                if not edge > 0 or not math.isfinite(reference[v]):
                    fail(f"net {names[v]} has no {side.split('_')[1]} transition or arrival")
                amp = amplitude[aggressor_edge][first:last]
                late = side.startswith("late")
                # Below half a picosecond a victim takes the bound of every pulse
                # at once on its edge's ramp, which the crossing never exceeds.
                reach_bound = float((current[aggressor_edge][first:last] * share[node[first:last]]).sum()) if late else 0.0
                bound = 1.25 * edge * (float(amp.sum()) + reach_bound)
                if bound < 0.5:
                    column = SIDES.index(side)
                    result[v, column] = bound if side.startswith("late") else -bound
                    continue
                ramp = ramps[aggressor_edge][first:last]
                longest = float(ramp.max())
                offsets = np.arange(math.floor(-0.625 * edge), math.ceil(0.625 * edge + longest) + 1)
                columns = np.floor(reference[v] + offsets).astype(np.int64) % bins
                inside = active[partners[:, None], columns[None, :]] & (offsets[None, :] <= 0.625 * edge + ramp[:, None])
                total_peak = amp @ inside
                if late:
                    extra_peak, extra_decay = branch_excess(v, first, last, inside, ramp, aggressor_edge)
                else:
                    extra_peak = extra_decay = np.zeros(len(offsets))
                # A later peak of the same height moves a late crossing later, and
                # an earlier one an early crossing earlier, so each run of equal
                # height keeps one peak time.
                ends = np.ones(len(offsets), dtype=bool)
                if late:
                    level = np.minimum(offsets / (1.25 * edge), 0.5 - 0.5 * np.exp(-offsets / (edge / 2.2)))
                    useful = (total_peak + extra_peak > 0) & (level <= total_peak + extra_peak)
                    ends[:-1] = (total_peak[1:] != total_peak[:-1]) | (extra_peak[1:] != extra_peak[:-1]) \
                        | (extra_decay[1:] != extra_decay[:-1]) | ~useful[1:]
                else:
                    useful = total_peak > 0
                    ends[1:] = (total_peak[1:] != total_peak[:-1]) | ~useful[:-1]
                useful &= ends
                if not useful.any():
                    continue
                x0 = offsets[useful].astype(float)
                fastest_ramp = np.where(inside[:, useful], ramp[:, None], np.inf).min(axis=0)
                pieces = (np.full(len(x0), v, dtype=float), x0, total_peak[useful], np.full(len(x0), decay),
                          np.stack([fastest_ramp, np.full(len(x0), rise_time)], axis=1), np.full(len(x0), edge),
                          extra_peak[useful], extra_decay[useful])
                pending[side].append(pieces)
                queued += len(x0)
            if queued > 2_000_000:
                flush()
                queued = 0
        flush()
        return result[low:high]

    global _COMPUTE
    _COMPUTE = compute
    chunks = [(low, min(low + 4000, count)) for low in range(0, count, 4000)]
    if args.workers > 1:
        import multiprocessing
        with multiprocessing.get_context("fork").Pool(args.workers) as pool:
            parts = pool.map(_compute_chunk, chunks)
    else:
        parts = [compute(low, high) for low, high in chunks]
    for (low, high), part in zip(chunks, parts):
        result[low:high] = part

    # A delta once found stays, as a switching coupling does, so that the
    # passes only grow and come to an end.
    change = float("inf")
    if args.previous_deltas:
        before = np.load(args.previous_deltas)
        if before.shape != result.shape:
            fail(f"{args.previous_deltas} holds deltas of another design")
        result[:, :2] = np.maximum(result[:, :2], before[:, :2])
        result[:, 2:] = np.minimum(result[:, 2:], before[:, 2:])
        change = float(np.abs(before - result).max())
    np.save(args.deltas_out, result)

    switching_ff = np.bincount(model["net_a"], weights=model["value"] * switching, minlength=count) \
        + np.bincount(model["net_b"], weights=model["value"] * switching, minlength=count)
    with open(args.table, "w") as out:
        out.write("\t".join(["net", "kind", "driver_cell", "total_ff", "coupling_ff", "switching_ff", "hold_kohm"]
                            + [f"{side}_ps" for side in SIDES]) + "\n")
        for i in range(count):
            if bus[i] or kind[i] in ("none", "undriven"):
                continue
            out.write(f"{names[i]}\t{kind[i]}\t{data['cells'][i] or '-'}\t{total[i]:.4f}\t{data['coupling'][i]:.4f}\t"
                      f"{switching_ff[i]:.4f}\t{hold[i]:.4f}\t" + "\t".join(f"{x:.3f}" for x in result[i]) + "\n")

    if args.base_sdf:
        driver_net = {}
        for i, name in enumerate(names):
            row = nets.get(name)
            if row is not None and row[0] != "-":
                driver_net[plain(row[0])] = i
        arcs = read_base_sdf(args.base_sdf, driver_net)
        # Clock nets keep their deltas on the wires, below the common pin of
        # a credit, and take no hold buffers.
        arcs_of_ports = [(net, source, sink) for net, source, sink, *_ in arcs
                         if "/" not in plain(source) or kind[net] == "clock"]
        with open(args.sdf_out, "w") as out:
            out.write('(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "frb_top")\n (DIVIDER /)\n (TIMESCALE 1ps)\n'
                      ' (CELL\n  (CELLTYPE "frb_top")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n')
            for net, source, sink, min_r, max_r, min_f, max_f in arcs:
                late_r, late_f, early_r, early_f = result[net]
                out.write(f"    (INTERCONNECT {source} {sink} ({min_r + early_r / args.early_derate:.4f}::"
                          f"{max_r + late_r:.4f}) ({min_f + early_f / args.early_derate:.4f}::{max_f + late_f:.4f}))\n")
            out.write("   )\n  )\n )\n)\n")

    # The ECO's view: the same deltas as increments on the drivers' cell
    # arcs, since the repair inserts no buffer before a pin whose wire delay
    # is annotated.
    if args.cell_sdf_out:
        cells = read_cell_arcs(args.base_sdf, driver_net, {net for net, _, _ in arcs_of_ports})
        with open(args.cell_sdf_out, "w") as out:
            out.write('(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "frb_top")\n (DIVIDER /)\n (TIMESCALE 1ps)\n')
            for instance, (celltype, arcs) in cells.items():
                out.write(f' (CELL\n  (CELLTYPE {celltype})\n  (INSTANCE {instance})\n  (DELAY\n   (INCREMENT\n')
                for (condition, source, sink), net in arcs.items():
                    late_r, late_f, early_r, early_f = result[net]
                    arc = (f"(IOPATH {source} {sink} ({early_r / args.early_derate:.4f}::{late_r:.4f}) "
                           f"({early_f / args.early_derate:.4f}::{late_f:.4f}))")
                    out.write(f"    (COND {condition} {arc})\n" if condition else f"    {arc}\n")
                out.write("   )\n  )\n )\n")
            ports = [arc for arc in arcs_of_ports]
            if ports:
                out.write(' (CELL\n  (CELLTYPE "frb_top")\n  (INSTANCE)\n  (DELAY\n   (INCREMENT\n')
                for net, source, sink in ports:
                    late_r, late_f, early_r, early_f = result[net]
                    out.write(f"    (INTERCONNECT {source} {sink} ({early_r / args.early_derate:.4f}::{late_r:.4f}) "
                              f"({early_f / args.early_derate:.4f}::{late_f:.4f}))\n")
                out.write("   )\n  )\n )\n")
            out.write(")\n")

    victims = (np.abs(result) > 0.05).any(axis=1)
    summary = {
        "couplings": int(len(model["value"])),
        "switching": int(switching.sum()),
        "changed": changed,
        "delta_change_ps": change if math.isfinite(change) else None,
        "victims": int(victims.sum()),
        "worst": {side: float(result[:, k].max() if side.startswith("late") else result[:, k].min())
                  for k, side in enumerate(SIDES)},
        "kinds": kinds,
    }
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"crosstalk: {summary['switching']} of {summary['couplings']} couplings switching, {changed} changed, "
          f"{summary['victims']} victims over 0.05 ps, largest late {max(summary['worst']['late_rise'], summary['worst']['late_fall']):.1f} ps, "
          f"early {min(summary['worst']['early_rise'], summary['worst']['early_fall']):.1f} ps, "
          f"moved {change:.2f} ps from the pass before")


# ---------------------------------------------------------------------------
# Holding resistance of drivers
# ---------------------------------------------------------------------------
# A quiet net is held by its driver. Its resistance is taken from the
# driver's Liberty tables at the corner, at the smallest input slew: the
# slope of delay over load divided by ln 2, or of transition over load
# divided by ln 9, whichever is larger, over every arc of the pin. Both
# describe a switching transistor, which is weaker than one that only
# holds its output, so the figure errs high.
LIBERTY_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_text(path):
    import gzip
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    return re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")


def liberty_units(text, path):
    time = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    load = re.search(r'capacitive_load_unit\s*\(\s*1\s*,\s*(ff|pf)\s*\)', text, re.I)
    if not time or not load:
        fail(f"{path} gives no time or load unit")
    return (1.0 if time.group(1) == "ps" else 1000.0), (1.0 if load.group(1).lower() == "ff" else 1000.0)


def liberty_numbers(strings, path):
    values = []
    for string in strings:
        for word in string.split(","):
            word = word.strip()
            if word:
                try:
                    values.append(float(word))
                except ValueError:
                    fail(f"{path}: '{word}' in a table is no number")
    return values


def holding_resistance(paths, cells):
    """kOhm by (cell, output pin) and fF by (cell, input pin) for the cells
    named, from the Liberty files."""
    result = {}
    pins = {}
    for path in paths:
        text = liberty_text(path)
        time_scale, load_scale = liberty_units(text, path)
        tokens = TOKEN.findall(text)
        stack = []
        index = 0
        count = len(tokens)
        while index < count:
            token = tokens[index]
            if token == "}":
                name, argument, body = stack.pop()
                if name in LIBERTY_TABLES:
                    cell = next((a for g, a, _ in stack if g == "cell"), None)
                    pin = next((a for g, a, _ in reversed(stack) if g in ("pin", "bus")), None)
                    if cell in cells and pin is not None:
                        loads = liberty_numbers(body.get("index_2" if "index_2" in body else "index_1", []), path)
                        values = liberty_numbers(body.get("values", []), path)
                        width = len(loads)
                        if width >= 2 and len(values) >= width:
                            first = values[:width] if "index_2" in body else values
                            slope = (first[1] - first[0]) * time_scale / ((loads[1] - loads[0]) * load_scale)
                            divisor = math.log(2) if name.startswith("cell_") else math.log(9)
                            key = (cell, pin)
                            result[key] = max(result.get(key, 0.0), slope / divisor)
                index += 1
                continue
            if index + 1 < count and tokens[index + 1] == "(":
                end = index + 2
                arguments = []
                while end < count and tokens[end] != ")":
                    if tokens[end] != ",":
                        arguments.append(tokens[end].strip('"'))
                    end += 1
                if end + 1 < count and tokens[end + 1] == "{":
                    stack.append((token, arguments[0] if arguments else "", {}))
                    index = end + 2
                    continue
                if stack:
                    stack[-1][2][token] = arguments
                index = end + 1
                if index < count and tokens[index] == ";":
                    index += 1
                continue
            if index + 2 < count and tokens[index + 1] == ":":
                if token == "capacitance" and stack and stack[-1][0] in ("pin", "bus"):
                    cell = next((a for g, a, _ in stack if g == "cell"), None)
                    if cell in cells:
                        try:
                            pins[(cell, stack[-1][1])] = float(tokens[index + 2].strip('"')) * load_scale
                        except ValueError:
                            fail(f"{path}: capacitance '{tokens[index + 2]}' of {cell} is no number")
                index += 3
                if index < count and tokens[index] == ";":
                    index += 1
                continue
            index += 1
        if stack:
            fail(f"{path}: unbalanced braces")
    return result, pins


# ---------------------------------------------------------------------------
# Noise thresholds
# ---------------------------------------------------------------------------
def read_thresholds(path, corner):
    table = {}
    with open(path) as handle:
        rows = [line for line in handle if line.strip() and not line.startswith("#")]
    if not rows:
        fail(f"{path} holds no thresholds")
    head = rows[0].strip().split(",")
    need = ["corner", "cell", "pin", "polarity", "width_ps", "threshold_v", "threshold_fraction", "estimate"]
    if head != need:
        fail(f"{path} has the columns {head}, not {need}")
    for number, line in enumerate(rows[1:], 2):
        fields = line.strip().split(",")
        if len(fields) != len(need):
            fail(f"{path}: unparsed line '{line.strip()}'")
        if fields[0] != corner:
            continue
        try:
            width, volts = float(fields[4]), float(fields[5])
        except ValueError:
            fail(f"{path}: unparsed number in '{line.strip()}'")
        table.setdefault((fields[1], fields[2]), []).append((width, volts, fields[3], fields[7]))
    if not table:
        fail(f"{path} has no thresholds at {corner}")
    return table


def threshold_at(table, cell, pin, width):
    """Lowest threshold of either polarity at the glitch's width. Beyond the
    widest width in the table the widest one's figure holds; below the
    narrowest the narrowest one's, which is lower than the truth."""
    rows = table.get((cell, pin))
    if not rows:
        return None
    best = None
    for polarity in {row[2] for row in rows}:
        points = sorted((w, v) for w, v, p, _ in rows if p == polarity)
        if width <= points[0][0]:
            volts = points[0][1]
        elif width >= points[-1][0]:
            volts = points[-1][1]
        else:
            for (w0, v0), (w1, v1) in zip(points, points[1:]):
                if w0 <= width <= w1:
                    volts = v0 + (v1 - v0) * (width - w0) / (w1 - w0)
                    break
        best = volts if best is None else min(best, volts)
    return best


# ---------------------------------------------------------------------------
# Glitch bound
# ---------------------------------------------------------------------------
# Every net that feeds a judged receiver is taken as quiet, and every
# coupling to a net that switches in the mode as switching, all at once and
# whatever the windows. Each aggressor is a full-swing ramp over its fastest
# transition (the 10-90 % slew over 0.8). The victim is one pole: its
# driver's holding resistance plus the wire's resistance from the driver to
# the coupled node, charging its whole capacitance (wire, couplings and
# receiver pins). The peak of that pole under a ramp of length t is
# Cc/C VDD (tau/t)(1 - exp(-t/tau)), which never exceeds Devgan's bound
# (Cc/C VDD tau/t) or the charge-sharing bound (Cc/C VDD); the peaks of the
# aggressors add. The SPICE cases check the sum against the kit's netlists,
# and the sum is raised by the factor that they ask for.
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)x1")
CLOCK_GATE = re.compile(r"^ICG")
MEMORY = re.compile(r"^fake(ram|regfile)")


def receiver_kind(cell, pin):
    if REGISTER.match(cell):
        return "register"
    if CLOCK_GATE.match(cell):
        return "clock gate"
    if MEMORY.match(cell):
        return "memory"
    return None


def read_nets(path):
    rows = {}
    with open(path) as handle:
        head = handle.readline().rstrip("\n").split("\t")
        need = ["net", "driver", "driver_cell", "driver_pin", "receivers", "output_ports"]
        if head != need:
            fail(f"{path} has the columns {head}, not {need}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(need):
                fail(f"{path}: unparsed line '{line.strip()}'")
            rows[plain(fields[0])] = fields[1:]
    return rows


def resistance_from_driver(model, net):
    """Wire resistance in kOhm from the driver's node to every node."""
    import heapq
    driver = None
    for line in model["conn"][net].splitlines():
        words = line.split()
        if words[0] == "*I" and len(words) >= 3 and words[2] == "O":
            driver = words[1]
        elif words[0] == "*P" and len(words) >= 3 and words[2] == "I":
            driver = words[1]
    graph = {}
    for line in model["res"][net].splitlines():
        words = line.split()
        ohms = float(words[3]) / 1000.0
        graph.setdefault(words[1], []).append((words[2], ohms))
        graph.setdefault(words[2], []).append((words[1], ohms))
    distance = {}
    if driver is None:
        return distance, None
    heap = [(0.0, driver)]
    while heap:
        reach, node = heapq.heappop(heap)
        if node in distance:
            continue
        distance[node] = reach
        for other, ohms in graph.get(node, ()):
            if other not in distance:
                heapq.heappush(heap, (reach + ohms, other))
    return distance, driver


# ---------------------------------------------------------------------------
# Cells of the glitch repair
# ---------------------------------------------------------------------------
# The ECO's glitch repair ends a long glitching net at a buffer or a copy of
# its driver beside the judged receivers, or moves the driver there. Its
# input then carries the long wire, so it is judged with its own threshold.
# The rounds' logs are the only record of which cells those are, because a
# moved driver keeps its name.
REPAIR_LINE = re.compile(r"^glitch repair: (\S+) \((\S+)\) reaches [0-9.]+ um: (.*)$")
REPAIR_ACTION = r"(\S+) (inserted|moved|copied from \S+) at \(-?[0-9.]+, -?[0-9.]+\) for [0-9]+ loads"
REPAIR_ACTIONS = re.compile(rf"^{REPAIR_ACTION}(, {REPAIR_ACTION})*$")
REPAIR_TOTAL = re.compile(r"^glitch repair: ([0-9]+) nets, ([0-9]+) drivers copied, moved or put at receivers$")
REPAIR_KEPT = "eco: the routed design meets timing and limits, and is kept as it is"


def read_repair_logs(paths):
    """(log, instance, action, glitching net) for every cell that a round placed or moved."""
    rows = []
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no ECO log {path}")
        found, total, kept = [], None, False
        with open(path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                line = line.rstrip("\n")
                if line == REPAIR_KEPT:
                    kept = True
                if not line.startswith("glitch repair: "):
                    continue
                match = REPAIR_TOTAL.match(line)
                if match:
                    total = int(match.group(2))
                    continue
                match = REPAIR_LINE.match(line)
                if not match:
                    continue
                if match.group(3) == "no judged load":
                    continue
                if not REPAIR_ACTIONS.match(match.group(3)):
                    fail(f"{path}:{number}: unparsed glitch repair actions '{match.group(3)}'")
                for placed in re.finditer(REPAIR_ACTION, match.group(3)):
                    found.append((path, placed.group(1), placed.group(2).split()[0], match.group(1)))
        if total is None and not kept:
            fail(f"{path} has no glitch repair total")
        if total is not None and total != len(found):
            fail(f"{path} gives {total} cells of the glitch repair, its lines {len(found)}")
        rows += found
    return rows


def repair_cells_step(args):
    rows = read_repair_logs(args.logs)
    with open(args.out, "w") as out:
        out.write("instance\taction\tnet\tlog\n")
        for path, instance, action, net in rows:
            out.write(f"{instance}\t{action}\t{net}\t{path}\n")
    print(f"crosstalk: {len(rows)} cells of the glitch repair in {len(args.logs)} ECO logs")


def read_repair_cells(path):
    if not os.path.isfile(path):
        fail(f"no list of the glitch repair's cells {path}")
    with open(path) as handle:
        head = handle.readline().rstrip("\n").split("\t")
        if head != ["instance", "action", "net", "log"]:
            fail(f"{path} has the columns {head}")
        rows = []
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0]:
                fail(f"{path}: unparsed line '{line.strip()}'")
            rows.append(fields)
    return rows


def repair_inputs(model, instances):
    """Input pins of the named instances by net, as (cell, pin, instance), and the names not found."""
    by_net = {}
    seen = set()
    wanted = set(instances)
    for i, conn in enumerate(model["conn"]):
        for line in conn.splitlines():
            words = line.split()
            if words[0] != "*I" or len(words) < 5 or words[2] != "I" or "*D" not in words:
                continue
            token, _, pin = words[1].rpartition(":")
            instance = plain(model["names"].get(token, token))
            if instance in wanted:
                seen.add(instance)
                by_net.setdefault(i, []).append((words[-1], pin, instance))
    return by_net, sorted(wanted - seen)


def glitch_step(args):
    model = load_model(args.model)
    rows = read_windows(args.windows, model)
    nets = read_nets(args.nets)
    thresholds = read_thresholds(args.thresholds, args.corner)
    names = model["net_names"]
    index = {name: i for i, name in enumerate(names)}

    cells = {row[1] for row in nets.values() if row[1] != "-"}
    cells |= {TIE.sub("INVx1", cell) for cell in cells if TIE.match(cell)}
    cells |= {receiver.rpartition("/")[0] for row in nets.values() if row[3] != "-" for receiver in row[3].split(",")}
    holding, pin_caps = holding_resistance(args.liberty, cells)
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", liberty_text(args.liberty[0]))
    if not voltage:
        fail(f"{args.liberty[0]} gives no nominal voltage")
    args.vdd = float(voltage.group(1))

    masks, _ = window_masks(model, rows, args.period)
    if args.union:
        masks |= np.load(args.union)
    active = unpack_masks(masks, int(math.ceil(args.period)))
    quiet = np.zeros(len(names), dtype=bool)
    slope = np.zeros(len(names))
    fastest = min(min(row[2][6], row[2][7]) for row in rows if row and row[1] in ("data", "clock", "port")
                  and min(row[2][6], row[2][7]) > 0)
    for i, row in enumerate(rows):
        if model["bus"][i]:
            slope[i] = 0.8 * args.vdd / (args.bus_slew if args.bus_slew > 0 else fastest)
            continue
        if row is None:
            fail(f"net {names[i]} has no row in the window table")
        if row[1] == "constant":
            quiet[i] = True
            continue
        transition = min(row[2][6], row[2][7])
        if not transition > 0:
            fail(f"net {names[i]} has no transition at its driver")
        slope[i] = 0.8 * args.vdd / transition

    # Couplings of each victim, with the other net's slope.
    by_net = [[] for _ in names]
    net_a, net_b = model["net_a"], model["net_b"]
    index_a, index_b, value = model["index_a"], model["index_b"], model["value"]
    for j in range(len(value)):
        by_net[net_a[j]].append((index_a[j], net_b[j], value[j]))
        by_net[net_b[j]].append((index_b[j], net_a[j], value[j]))

    repair_listed, repair_by_net, absent = 0, {}, []
    if args.repair_cells:
        listed = {row[0] for row in read_repair_cells(args.repair_cells)}
        repair_listed = len(listed)
        repair_by_net, absent = repair_inputs(model, listed)

    lines = []
    repair_lines = []
    judged = 0
    violations = []
    missing = set()
    for name, (driver, driver_cell, driver_pin, receivers, ports) in nets.items():
        if name not in index:
            continue
        i = index[name]
        judged_pins = []
        for receiver in ([] if receivers == "-" else receivers.split(",")):
            cell, _, pin = receiver.rpartition("/")
            kind = receiver_kind(cell, pin)
            if kind:
                judged_pins.append((kind, cell, pin))
        for port in ([] if ports == "-" else ports.split(",")):
            judged_pins.append(("output port", args.port_receiver, None))
        repair_pins = repair_by_net.get(i, [])
        judged_pins += [("repair cell", cell, pin) for cell, pin, _ in repair_pins]
        if not judged_pins:
            continue
        if driver_cell == "-":
            fail(f"net {name} feeds registers but has no driver")
        hold = holding.get((driver_cell, driver_pin))
        if hold is None and TIE.match(driver_cell):
            # Tie cells have no timing tables: they take the holding
            # resistance of the unit inverter of their library.
            hold = holding.get((TIE.sub("INVx1", driver_cell), "Y"))
        if hold is None:
            fail(f"no holding resistance for {driver_cell}/{driver_pin} of net {name}")
        distance, _ = resistance_from_driver(model, i)
        wire_far = max(distance.values()) if distance else 0.0
        first, last = model["node_start"][i], model["node_start"][i + 1]
        ground = model["node_ground"][first:last].sum()
        for receiver in ([] if receivers == "-" else receivers.split(",")):
            cell, _, pin = receiver.rpartition("/")
            ground += pin_caps.get((cell, pin), pin_caps.get((cell, pin.split("[")[0]), 0.0))
        total = ground + sum(c for _, _, c in by_net[i])
        peaks = []
        partners = []
        widest = 0.0
        switching = 0.0
        for node, other, capacitance in by_net[i]:
            if slope[other] == 0:
                continue
            switching += capacitance
            ramp = 0.8 * args.vdd / slope[other] / 0.8
            reach = distance.get(model["node_names"][node], wire_far)
            tau = (hold + reach) * total
            peaks.append(capacitance / total * args.vdd * (tau / ramp) * (1.0 - math.exp(-ramp / tau)))
            partners.append(other)
            widest = max(widest, ramp)
        width = widest + 2.0 * (hold + wire_far) * total
        # Pulses add only where their aggressors' windows overlap.
        every = sum(peaks) * args.factor
        peak = float((np.array(peaks) @ active[partners]).max()) * args.factor if peaks else 0.0
        judged += 1
        worst = None
        for kind, cell, pin in judged_pins:
            if kind in ("memory", "output port"):
                limit = threshold_at(thresholds, args.port_receiver, "*", width) if kind == "output port" \
                    else threshold_at(thresholds, cell, "*", width)
            else:
                limit = threshold_at(thresholds, cell, pin, width)
            if limit is None:
                missing.add(f"{cell}/{'*' if kind in ('memory', 'output port') else pin}")
                continue
            if worst is None or limit < worst[0]:
                worst = (limit, kind, cell, pin)
        if worst is None:
            continue
        margin = worst[0] - peak
        lines.append((margin, name, peak, worst[0], width, worst[1], f"{worst[2]}/{worst[3] or '-'}",
                      driver_cell, hold, switching, total, every))
        if margin < 0:
            violations.append((name, driver, driver_cell, margin))
        for cell, pin, instance in repair_pins:
            limit = threshold_at(thresholds, cell, pin, width)
            if limit is not None:
                repair_lines.append((limit - peak, name, peak, limit, width, f"{instance}/{pin}", cell, driver_cell))
    if missing:
        fail(f"no noise threshold at {args.corner} for {', '.join(sorted(missing))}")
    lines.sort()
    repair_lines.sort()
    repair_over = sum(1 for line in repair_lines if line[0] < 0)
    with open(args.out, "w") as out:
        out.write(f"Glitch bound at {args.corner}, VDD {args.vdd} V: {judged} nets judged, "
                  f"{len(violations)} over their threshold\n")
        if args.repair_cells:
            out.write(f"Inputs of the glitch repair's cells: {len(repair_lines)} judged, {repair_over} over their "
                      f"threshold; {repair_listed} cells listed, {len(absent)} no longer in the layout\n")
        out.write("\n")
        out.write(f"{'margin_mV':>9} {'peak_mV':>8} {'limit_mV':>8} {'width_ps':>8} {'hold_kohm':>9} "
                  f"{'switch_fF':>9} {'total_fF':>9} {'every_mV':>8}  {'receiver':<36} net (driver)\n")
        for margin, name, peak, limit, width, kind, receiver, cell, hold, switching, total, every in lines[:args.rows]:
            out.write(f"{1000 * margin:9.1f} {1000 * peak:8.1f} {1000 * limit:8.1f} {width:8.1f} {hold:9.3f} "
                      f"{switching:9.2f} {total:9.2f} {1000 * every:8.1f}  {receiver:<36} {name} ({cell})\n")
    if args.repair_out:
        with open(args.repair_out, "w") as out:
            out.write(f"Glitch bound at {args.corner} at the inputs of the glitch repair's cells: "
                      f"{len(repair_lines)} judged, {repair_over} over their threshold\n")
            out.write(f"Listed in {args.repair_cells}: {repair_listed}, no longer in the layout: "
                      f"{' '.join(absent) if absent else 'none'}\n\n")
            out.write(f"{'margin_mV':>9} {'peak_mV':>8} {'limit_mV':>8} {'width_ps':>8}  {'input':<28} "
                      f"{'cell':<22} net (driver)\n")
            for margin, name, peak, limit, width, pin, cell, driver_cell in repair_lines:
                out.write(f"{1000 * margin:9.1f} {1000 * peak:8.1f} {1000 * limit:8.1f} {width:8.1f}  {pin:<28} "
                          f"{cell:<22} {name} ({driver_cell})\n")
    every_over = sum(1 for line in lines if line[3] < line[11])
    with open(args.violations, "w") as out:
        for name, driver, driver_cell, _ in violations:
            out.write(f"{name}\t{driver}\t{driver_cell}\n")
    summary = {"judged": judged, "violations": len(violations), "violations_every_aggressor": every_over,
               "over": [[name, round(1000 * margin, 1)] for name, _, _, margin in violations],
               "worst_margin_mv": 1000 * lines[0][0] if lines else None,
               "worst_net": lines[0][1] if lines else None}
    if args.repair_cells:
        summary.update({"repair_cells": repair_listed, "repair_absent": len(absent),
                        "repair_judged": len(repair_lines), "repair_over": repair_over,
                        "repair_worst_margin_mv": 1000 * repair_lines[0][0] if repair_lines else None,
                        "repair_worst_net": repair_lines[0][1] if repair_lines else None})
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    worst = "no net" if not lines else f"worst margin {summary['worst_margin_mv']:.1f} mV on {summary['worst_net']}"
    print(f"crosstalk: glitch at {args.corner}: {judged} nets judged, {len(violations)} over their threshold, {worst}")



# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
# Setup is judged in the sessions at SS, hold in every session, and
# glitches everywhere.
def judge_step(args):
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir))
    import pending_rows
    try:
        setup_rows = pending_rows.design_entries(args.pending, "crosstalk_setup", args.design) if args.pending else {}
        glitch_rows = pending_rows.design_entries(args.pending, "crosstalk_glitch", args.design) if args.pending else {}
    except pending_rows.RowError as error:
        fail(str(error))
    repair_count = len({row[0] for row in read_repair_cells(args.repair_cells)}) if args.repair_cells else None
    lines = ["Crosstalk analysis of the final layout", ""]
    lines.append("Slack in ps per victim, beside couplings as ground and the uniform factors 4.0/-1.0 and 2/0.")
    lines.append(f"{'session':<10} {'analysis':<10} {'setup_ps':>9} {'setup_tns':>10} {'ends':>5} "
                 f"{'hold_ps':>8} {'hold_tns':>10} {'ends':>5}")
    misses = []
    glitch_lines = []
    for session in args.sessions.split():
        folder = os.path.join(args.dir, session)
        result = os.path.join(folder, "result.tsv")
        if not os.path.exists(result):
            fail(f"{session} left no result")
        with open(result) as handle:
            head = handle.readline().rstrip("\n").split("\t")
            if head != ["analysis", "setup", "setup_tns", "setup_ends", "hold", "hold_tns", "hold_ends"]:
                fail(f"{result} has the columns {head}")
            rows = {}
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                try:
                    rows[fields[0]] = [float(value) for value in fields[1:]]
                except (ValueError, IndexError):
                    fail(f"{result}: unparsed line '{line.strip()}'")
        for tag in ("plain", "per_victim"):
            if tag not in rows:
                fail(f"{result} has no {tag} row")
        for tag in ("plain", "per_victim", "uniform_4", "uniform_2"):
            if tag not in rows:
                continue
            setup, setup_tns, setup_ends, hold, hold_tns, hold_ends = rows[tag]
            lines.append(f"{session:<10} {tag:<10} {setup:9.1f} {setup_tns:10.1f} {int(setup_ends):5d} "
                         f"{hold:8.1f} {hold_tns:10.1f} {int(hold_ends):5d}")
        setup, _, _, hold, _, _ = rows["per_victim"]
        if session.endswith("_SS") and setup < 0:
            misses.append(("crosstalk_setup", session, setup, "ps", False, f"{session} setup {setup:.1f} ps"))
        if hold < 0:
            misses.append((None, session, hold, "ps", False, f"{session} hold {hold:.1f} ps"))
        glitch = os.path.join(folder, "glitch.json")
        if not os.path.exists(glitch):
            fail(f"{session} left no glitch result")
        with open(glitch) as handle:
            summary = json.load(handle)
        repair = "-"
        if args.repair_cells:
            if summary.get("repair_cells") != repair_count:
                fail(f"{session}'s glitch bound read {summary.get('repair_cells')} cells of the glitch repair, "
                     f"{args.repair_cells} lists {repair_count}")
            repair = f"{summary['repair_judged']}/{summary['repair_over']}"
        glitch_lines.append(f"{session:<10} {summary['judged']:7d} {summary['violations']:10d} "
                            f"{summary['worst_margin_mv']:10.1f} {repair:>12}  {summary['worst_net']}")
        if "over" not in summary or len(summary["over"]) != summary["violations"]:
            fail(f"{glitch} does not list the margin of each of its {summary['violations']} nets over threshold")
        for net, margin in summary["over"]:
            misses.append(("crosstalk_glitch", f"{session} {net}", margin, "mV", False,
                           f"{session} glitch on {net}, margin {margin:.1f} mV to its threshold"))
    lines += ["", f"{'session':<10} {'judged':>7} {'over':>10} {'margin_mV':>10} {'repair/over':>12}  worst net"] \
        + glitch_lines + [""]

    # A miss stands as pending only under its design's entry in the rows
    # crosstalk_setup and crosstalk_glitch, and only as far as the entry's
    # figure. Hold has no row. An entry that names no miss fails, as it
    # would hide the next one.
    open_misses = []
    named = set()
    for key, place, value, unit, larger_is_worse, text in misses:
        entries = {"crosstalk_setup": setup_rows, "crosstalk_glitch": glitch_rows}.get(key, {})
        if place not in entries:
            open_misses.append(text + ("" if key is None else f", with no entry {args.design} {place} in the row {key}"))
            continue
        named.add((key, place))
        bound, bound_unit = entries[place]
        if bound_unit != unit:
            fail(f"the entry {args.design} {place} of the row {key} is in {bound_unit}, not {unit}")
        if pending_rows.worse(value, bound, unit, larger_is_worse):
            open_misses.append(f"{text}, worse than the pending row's {bound:.1f} {unit}")
        else:
            lines.append(f"pending: {text}, within the row {key}'s {bound:.1f} {unit}")
    for key, entries in (("crosstalk_setup", setup_rows), ("crosstalk_glitch", glitch_rows)):
        for place, (bound, unit) in sorted(entries.items()):
            if (key, place) not in named:
                open_misses.append(f"the entry {args.design} {place} ({bound:.1f} {unit}) of the row {key} names no miss")
    if open_misses:
        lines.append("result: crosstalk misses: " + "; ".join(open_misses))
    elif misses:
        lines.append("result: crosstalk closes in every session but for the pending entries above")
    else:
        lines.append("result: crosstalk closes in every session")
    failures = open_misses
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures and not args.no_fail:
        sys.exit(1)



# ---------------------------------------------------------------------------
# SPICE cases
# ---------------------------------------------------------------------------
# Five coupled cases are taken from the layout: the worst setup delta on the
# worst setup path, a long crossbar or gather net, a clock net, a short net
# on the worst hold path at FF and the worst glitch. Each carries its
# driver, receivers and extracted RC, and its largest switching aggressors
# with theirs; the rest of its coupling goes to ground. Drivers are kept to
# buffers and inverters, whose one input needs no side values.
SIMPLE_DRIVER = re.compile(r"^(INV|BUF|HB)x")
AGGRESSORS_PER_CASE = 8


def read_stages(path):
    rows = {}
    with open(path) as handle:
        head = handle.readline().rstrip("\n").split("\t")
        if head != ["net", "in_max", "out_max", "in_min", "out_min", "in_slew"]:
            fail(f"{path} has the columns {head}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            try:
                rows[plain(fields[0])] = [float(value) for value in fields[1:]]
            except (ValueError, IndexError):
                fail(f"{path}: unparsed line '{line.strip()}'")
    return rows


def path_nets(report, drivers):
    """Nets driven along a timing report's data path, in order."""
    nets = []
    in_data = False
    with open(report) as handle:
        for line in handle:
            if "data arrival time" in line:
                break
            match = re.search(r"[\^v] (\S+) \(([A-Za-z0-9_]+)\)\s*$", line)
            if match and match.group(1) in drivers:
                in_data = True
                nets.append(drivers[match.group(1)])
    if not in_data:
        fail(f"{report} names no driver of a net")
    return nets


def net_record(model, i, stages, port_driver, edge, pin_caps):
    conn = model["conn"][i]
    driver_node, driver_cell, driver_pin = None, None, None
    receivers = []
    for line in conn.splitlines():
        words = line.split()
        if words[0] == "*I":
            node, direction = words[1], words[2]
            cell = words[-1] if "*D" in words else None
            pin = node.rsplit(":", 1)[1]
            if direction == "O":
                driver_node, driver_cell, driver_pin = node, cell, pin
            else:
                # Receivers are their pins' capacitance, which keeps the
                # decks small; only drivers are drawn as the kit's cells.
                load = pin_caps.get((cell, pin), pin_caps.get((cell, pin.split("[")[0])))
                if load is None:
                    fail(f"no capacitance for the receiver {cell}/{pin}")
                receivers.append({"node": node, "cell": None, "pin": None, "load_ff": round(load, 4)})
        elif words[0] == "*P":
            node, direction = words[1], words[2]
            if direction == "I":
                driver_node, driver_cell, driver_pin = node, port_driver, "Y"
            else:
                receivers.append({"node": node, "cell": None, "pin": None, "load_ff": 5.0})
    if driver_node is None:
        return None
    name = model["net_names"][i]
    stage = stages.get(name)
    first, last = model["node_start"][i], model["node_start"][i + 1]
    caps = [[model["node_names"][n], round(float(model["node_ground"][n]), 6)] for n in range(first, last)]
    res = []
    for line in model["res"][i].splitlines():
        words = line.split()
        res.append([words[1], words[2], float(words[3])])
    return {
        "net": name,
        "driver": {"cell": driver_cell, "input": "A", "output": driver_pin,
                   "input_slew_ps": round(stage[4], 2) if stage and math.isfinite(stage[4]) else 20.0,
                   "edge": edge},
        "driver_node": driver_node,
        "receivers": receivers,
        "rc": {"res": res, "cap": caps},
        "edge": edge,
    }


def report_paths(report, drivers):
    """Nets driven along every data path of a timing report, with the edge
    each one makes there."""
    found = []
    in_data = False
    with open(report) as handle:
        for line in handle:
            if line.startswith("Startpoint:"):
                in_data = True
            elif "data arrival time" in line:
                in_data = False
            elif in_data:
                match = re.search(r"([\^v]) (\S+) \(([A-Za-z0-9_]+)\)\s*$", line)
                if match and match.group(2) in drivers:
                    found.append((drivers[match.group(2)], "rise" if match.group(1) == "^" else "fall"))
    if not found:
        fail(f"{report} names no driver of a net")
    return found


def read_delta_table(path):
    rows = {}
    with open(path) as handle:
        head = handle.readline().rstrip("\n").split("\t")
        need = ["net", "kind", "driver_cell", "total_ff", "coupling_ff", "switching_ff", "hold_kohm"] \
            + [f"{side}_ps" for side in SIDES]
        if head != need:
            fail(f"{path} has the columns {head}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            try:
                rows[plain(fields[0])] = (fields[1], fields[2], [float(value) for value in fields[3:]])
            except (ValueError, IndexError):
                fail(f"{path}: unparsed line '{line.strip()}'")
    return rows


def clock_levels(model, windows):
    """Tree level of every clock net, from the net of the clk port."""
    output_of = {}
    loads = {}
    for i, conn in enumerate(model["conn"]):
        for line in conn.splitlines():
            words = line.split()
            if words[0] == "*I":
                inst = words[1].rsplit(":", 1)[0]
                if words[2] == "O":
                    output_of.setdefault(inst, []).append(i)
                else:
                    loads.setdefault(i, []).append(inst)
    names = model["net_names"]
    root = names.index("clk") if "clk" in names else None
    if root is None:
        fail("the extraction has no net clk")
    level = {root: 0}
    queue = [root]
    while queue:
        net = queue.pop(0)
        for inst in loads.get(net, []):
            for child in output_of.get(inst, []):
                row = windows[child]
                if child not in level and row is not None and row[1] == "clock":
                    level[child] = level[net] + 1
                    queue.append(child)
    return level


def window_intervals(active_row, reference, period, low, high):
    """Runs of a mask, relative to a reference time, within [low, high]."""
    bins = len(active_row)
    offsets = np.arange(math.floor(low), math.ceil(high) + 1)
    inside = active_row[np.floor(reference + offsets).astype(np.int64) % bins]
    runs = []
    start = None
    for offset, value in zip(offsets, inside):
        if value and start is None:
            start = offset
        if not value and start is not None:
            runs.append([float(start), float(offset - 1)])
            start = None
    if start is not None:
        runs.append([float(start), float(offsets[-1])])
    return runs


CASE_SEED = 17


def cases_step(args):
    model = load_model(args.model)
    names = model["net_names"]
    index = {name: i for i, name in enumerate(names)}
    os.makedirs(args.out, exist_ok=True)
    for stale in os.listdir(args.out):
        if stale.endswith(".json"):
            os.remove(os.path.join(args.out, stale))
    bins = int(math.ceil(args.period))
    sessions = {}
    for session in ("func_SS", "func_FF"):
        folder = os.path.join(args.dir, session)
        windows = read_windows(os.path.join(folder, "windows.tsv"), model)
        sessions[session] = {
            "folder": folder,
            "windows": windows,
            "nets": read_nets(os.path.join(folder, "nets.tsv")),
            "deltas": read_delta_table(os.path.join(folder, "deltas.tsv")),
            "plain": read_stages(os.path.join(folder, "stages_plain.tsv")),
            "final": read_stages(os.path.join(folder, "stages.tsv")),
            "uniform": {tag: read_stages(os.path.join(folder, f"stages_uniform_{tag}.tsv")) for tag in ("4", "2")},
            "active": unpack_masks(np.load(os.path.join(folder, "union.npy")), bins),
            "switching": np.load(os.path.join(folder, "switching.npy")),
        }
    cells = set()
    for session in sessions.values():
        for row in session["nets"].values():
            cells |= {receiver.rpartition("/")[0] for receiver in ([] if row[3] == "-" else row[3].split(","))}
    _, pin_caps = holding_resistance(args.liberty, cells)
    coupling = np.zeros(len(names))
    np.add.at(coupling, model["net_a"], model["value"])
    np.add.at(coupling, model["net_b"], model["value"])

    def simulable(name, session):
        row = sessions[session]["nets"].get(name)
        return row is not None and row[0] != "-" and not MEMORY.match(row[1]) and "/" in row[0]

    def delta_of(name, session, side):
        row = sessions[session]["deltas"].get(name)
        return row[2][4 + SIDES.index(side)] if row else 0.0

    def uniform_of(name, session, check, tag):
        before = sessions[session]["plain"].get(name)
        after = sessions[session]["uniform"][tag].get(name)
        if not before or not after:
            return None
        column = (0, 1) if check == "setup" else (2, 3)
        value = (after[column[1]] - after[column[0]]) - (before[column[1]] - before[column[0]])
        return round(value, 3) if math.isfinite(value) else None

    # Input pins of every instance, for the drivers' switching input.
    inputs_of = {}
    for conn in model["conn"]:
        for line in conn.splitlines():
            words = line.split()
            if words[0] == "*I" and words[2] == "I":
                inst, _, pin = words[1].rpartition(":")
                inputs_of.setdefault(inst, []).append(pin)

    def driver_input(record, cell):
        if REGISTER.match(cell) or CLOCK_GATE.match(cell):
            return "CLK"
        inst = record["driver_node"].rpartition(":")[0]
        pins = sorted(inputs_of.get(inst, []))
        return pins[0] if pins else "A"

    picks = []
    taken = set()

    def take(rule, kind, check, session, name, edge):
        key = (name, check, session)
        if key in taken or name not in index:
            return False
        taken.add(key)
        picks.append((rule, kind, check, session, name, edge))
        return True

    # 1: the largest late deltas on the 20 worst setup paths at SS.
    drivers = {plain(row[0]): name for name, row in sessions["func_SS"]["nets"].items()}
    found = {}
    for name, edge in report_paths(os.path.join(sessions["func_SS"]["folder"], "setup_paths_per_victim.rpt"), drivers):
        value = delta_of(name, "func_SS", f"late_{edge}")
        if simulable(name, "func_SS") and value > found.get(name, (0.0, edge))[0]:
            found[name] = (value, edge)
    for name, (value, edge) in sorted(found.items(), key=lambda item: -item[1][0])[:10]:
        take("setup path delta", "delay", "setup", "func_SS", name, edge)

    # 2: the largest speed-ups on the 20 worst hold paths, at FF and at SS.
    for session in ("func_FF", "func_SS"):
        drivers = {plain(row[0]): name for name, row in sessions[session]["nets"].items()}
        found = {}
        for name, edge in report_paths(os.path.join(sessions[session]["folder"], "hold_paths_per_victim.rpt"), drivers):
            value = delta_of(name, session, f"early_{edge}")
            if simulable(name, session) and value < found.get(name, (0.0, edge))[0]:
                found[name] = (value, edge)
        for name, (value, edge) in sorted(found.items(), key=lambda item: item[1][0])[:10]:
            take(f"hold path speed-up {session[-2:]}", "delay", "hold", session, name, edge)

    # 3: the clock net of each tree level with the largest late delta at SS.
    levels = clock_levels(model, sessions["func_SS"]["windows"])
    by_level = {}
    for net, level in levels.items():
        name = names[net]
        if not simulable(name, "func_SS"):
            continue
        value = delta_of(name, "func_SS", "late_rise")
        if value > by_level.get(level, (None, -1.0))[1]:
            by_level[level] = (name, value)
    for level in sorted(by_level):
        take(f"clock level {level}", "delay", "setup", "func_SS", by_level[level][0], "rise")

    # 4: ten switching nets, coupling over half their capacitance, drawn by a
    # fixed seed in turn from each driver size.
    generator = np.random.default_rng(CASE_SEED)
    pools = {}
    for name, (kind, cell, numbers) in sorted(sessions["func_SS"]["deltas"].items()):
        total, _, switching_ff = numbers[:3]
        if kind != "data" or not simulable(name, "func_SS") or total <= 0 or switching_ff <= 0.5 * total:
            continue
        size = re.search(r"x([0-9]+p?[0-9]*)", cell)
        pools.setdefault(size.group(1) if size else "-", []).append(name)
    drawn = 0
    order = sorted(pools)
    while drawn < 10 and any(pools.values()):
        for size in order:
            if drawn >= 10 or not pools[size]:
                continue
            name = pools[size].pop(int(generator.integers(len(pools[size]))))
            late_rise = delta_of(name, "func_SS", "late_rise")
            late_fall = delta_of(name, "func_SS", "late_fall")
            if take(f"drawn, x{size} driver", "delay", "setup", "func_SS", name,
                    "rise" if late_rise >= late_fall else "fall"):
                drawn += 1

    # 5: the three worst glitches at SS and the two worst at FF.
    for session, wanted in (("func_SS", 3), ("func_FF", 2)):
        count = 0
        with open(os.path.join(sessions[session]["folder"], "glitch.txt")) as handle:
            for line in handle:
                words = line.split()
                if count < wanted and len(words) >= 11 and re.match(r"-?[0-9.]+$", words[0]):
                    if simulable(words[9], session) and take(f"glitch {session[-2:]}", "glitch", "glitch", session,
                                                            words[9], "rise"):
                        count += 1

    # 6: release 1.2's five: the worst setup delta on the worst setup path,
    # the data net with the most coupling, the clock net with the largest
    # late delta, the short net on the worst hold path at FF, the worst
    # glitch at SS.
    drivers = {plain(row[0]): name for name, row in sessions["func_SS"]["nets"].items()}
    first_path = []
    for name, edge in report_paths(os.path.join(sessions["func_SS"]["folder"], "setup_path_per_victim.rpt"), drivers):
        first_path.append((delta_of(name, "func_SS", f"late_{edge}"), name, edge))
    best = max((item for item in first_path if simulable(item[1], "func_SS")), default=None)
    if best:
        take("release 1.2: worst setup delta", "delay", "setup", "func_SS", best[1], best[2])
    data_nets = [name for name, row in sessions["func_SS"]["deltas"].items() if row[0] == "data" and simulable(name, "func_SS")]
    if data_nets:
        take("release 1.2: most coupling", "delay", "setup", "func_SS", max(data_nets, key=lambda n: coupling[index[n]]), "rise")
    clocks = [name for name, row in sessions["func_SS"]["deltas"].items() if row[0] == "clock" and simulable(name, "func_SS")]
    if clocks:
        take("release 1.2: clock net", "delay", "setup", "func_SS", max(clocks, key=lambda n: delta_of(n, "func_SS", "late_rise")), "rise")
    drivers = {plain(row[0]): name for name, row in sessions["func_FF"]["nets"].items()}
    hold_first = [(delta_of(name, "func_FF", f"early_{edge}"), name, edge)
                  for name, edge in report_paths(os.path.join(sessions["func_FF"]["folder"], "hold_path_per_victim.rpt"), drivers)]
    best = min((item for item in hold_first if simulable(item[1], "func_FF")), default=None)
    if best:
        take("release 1.2: hold path net", "delay", "hold", "func_FF", best[1], best[2])

    if len(picks) < 40:
        fail(f"the rule found only {len(picks)} cases, not 40")

    summary = []
    for number, (rule, kind, check, session, name, edge) in enumerate(picks, 1):
        label = f"case{number:02d}"
        data = sessions[session]
        i = index[name]
        row = data["windows"][i]
        numbers = row[2]
        victim_edge = edge
        if check == "setup":
            aggressor_edge = "fall" if edge == "rise" else "rise"
            reference = numbers[1] if edge == "rise" else numbers[3]
            side = f"late_{edge}"
        elif check == "hold":
            aggressor_edge = edge
            reference = numbers[0] if edge == "rise" else numbers[2]
            side = f"early_{edge}"
        else:
            aggressor_edge = "rise"
            reference = None
            side = None
        slew = numbers[4] if edge == "rise" else numbers[5]
        victim = net_record(model, i, data["final"], args.port_driver, victim_edge, pin_caps)
        if victim is None:
            continue
        nets_row = data["nets"][name]
        victim["driver"]["cell"] = nets_row[1]
        victim["driver"]["output"] = nets_row[2]
        victim["driver"]["input"] = driver_input(victim, nets_row[1])
        partners = {}
        for j in np.nonzero((model["net_a"] == i) | (model["net_b"] == i))[0]:
            other = model["net_b"][j] if model["net_a"][j] == i else model["net_a"][j]
            own = model["index_a"][j] if model["net_a"][j] == i else model["index_b"][j]
            far = model["index_b"][j] if model["net_a"][j] == i else model["index_a"][j]
            other_row = data["windows"][other]
            if not model["bus"][other] and (other_row is None or other_row[1] not in ("data", "clock", "port")):
                continue
            partners.setdefault(other, []).append((model["node_names"][own], model["node_names"][far], float(model["value"][j])))
        if reference is None:
            # A glitch case is aligned at the time of the model's largest sum.
            peaks = np.zeros(bins)
            for other, links in partners.items():
                peaks += sum(c for _, _, c in links) * data["active"][other]
            reference = float(np.argmax(peaks))
        ranked = sorted(partners.items(), key=lambda item: -sum(c for _, _, c in item[1]))
        fastest = min(min(r[2][6], r[2][7]) for r in data["windows"] if r and r[1] in ("data", "clock", "port")
                      and min(r[2][6], r[2][7]) > 0)
        aggressors, couplings, ramps = [], [], []
        for other, links in ranked:
            other_row = data["windows"][other]
            transition = fastest if model["bus"][other] or other_row is None else \
                (other_row[2][6] if aggressor_edge == "rise" else other_row[2][7])
            transition = transition if transition > 0 else fastest
            ramp = transition / 0.8
            if check == "glitch":
                low, high = -60.0, 60.0
            else:
                low, high = -0.625 * slew - ramp / 2, 0.625 * slew + ramp / 2
            windows = window_intervals(data["active"][other], reference, args.period, low, high)
            if not windows:
                continue
            record = None
            if len(aggressors) < AGGRESSORS_PER_CASE and not model["bus"][other] and simulable(names[other], session):
                record = net_record(model, other, data["final"], args.port_driver, aggressor_edge, pin_caps)
            if record is not None:
                other_nets = data["nets"][names[other]]
                record["driver"]["cell"] = other_nets[1]
                record["driver"]["output"] = other_nets[2]
                record["driver"]["input"] = driver_input(record, other_nets[1])
                record["windows_ps"] = windows
                aggressors.append(record)
                for own, far, capacitance in links:
                    couplings.append([own, names[other], far, round(capacitance, 6)])
                continue
            for own, _, capacitance in links:
                ramps.append({"node": own, "ff": round(capacitance, 6), "slew_ps": round(transition, 2),
                              "edge": aggressor_edge, "windows_ps": windows})
        modelled = sum(c for _, _, _, c in couplings) + sum(r["ff"] for r in ramps)
        total = float(coupling[i])
        analysis = {"factor": None, "stage_delay_ps": None}
        if kind == "delay":
            value = delta_of(name, session, side)
            analysis.update({"per_victim_ps": round(value, 3), "delta_delay_ps": round(value, 3),
                             "uniform_ps": {"4.0/-1.0": uniform_of(name, session, check, "4"),
                                            "2/0": uniform_of(name, session, check, "2")}})
            stage = data["plain"].get(name)
            if stage:
                column = (0, 1) if check == "setup" else (2, 3)
                span = stage[column[1]] - stage[column[0]]
                analysis["stage_delay_ps"] = round(span, 2) if math.isfinite(span) else None
        else:
            peak, every = glitch_peak(os.path.join(data["folder"], "glitch.txt"), name)
            analysis.update({"per_victim_v": peak, "glitch_peak_v": peak, "uniform_v": every})
        case = {
            "name": label, "rule": rule, "kind": kind, "corner": session[-2:], "check": check,
            "alignment": {"kind": "reference" if check == "glitch" else "victim",
                          "victim_t50_ps": None if check == "glitch" else round(reference, 3),
                          "reference_ps": round(reference, 3)},
            "victim": victim, "aggressors": aggressors, "couplings": couplings, "ramps": ramps,
            "other_coupling_ff": round(total - modelled, 6), "analysis": analysis,
        }
        with open(os.path.join(args.out, f"{label}.json"), "w") as out:
            json.dump(case, out, indent=1)
        figure = analysis.get("per_victim_ps", analysis.get("per_victim_v"))
        summary.append(f"{label} {rule:<32} {check:<6} {session:<8} {name:<36} {nets_row[1]:<24} "
                       f"{len(aggressors):2d} aggressors {len(ramps):3d} ramps {figure}")
    with open(os.path.join(args.out, "cases.txt"), "w") as out:
        out.write("\n".join(summary) + "\n")
    print("\n".join(summary))


def glitch_peak(path, name):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 11 and words[9] == name:
                return float(words[1]) / 1000.0, float(words[7]) / 1000.0
    fail(f"{path} has no row for {name}")


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("prepare")
    step.add_argument("--spef", required=True)
    step.add_argument("--bus-pattern", required=True)
    step.add_argument("--out", required=True)

    step = steps.add_parser("factors")
    step.add_argument("--model", required=True)
    step.add_argument("--windows")
    step.add_argument("--period", type=float, required=True)
    step.add_argument("--late-factor", type=float, required=True)
    step.add_argument("--early-factor", type=float, required=True)
    step.add_argument("--lump", type=float, required=True)
    step.add_argument("--late-out", required=True)
    step.add_argument("--early-out", required=True)
    step.add_argument("--state", required=True)
    step.add_argument("--previous")
    step.add_argument("--summary", required=True)
    step.add_argument("--blanket", action="store_true", help="every coupling switching")
    step.add_argument("--plain", action="store_true", help="every coupling as ground")
    step.add_argument("--bus-only", action="store_true", help="only couplings to the bus wires switch")
    step.add_argument("--shield", help="kinds of net whose couplings stay at factor 1")
    step.add_argument("--shield-factors", help="what-if: late,early factors of the shielded couplings that overlap")

    step = steps.add_parser("deltas")
    step.add_argument("--model", required=True)
    step.add_argument("--windows", required=True)
    step.add_argument("--nets", required=True)
    step.add_argument("--liberty", nargs="+", required=True)
    step.add_argument("--cache", help="pickle of the nets' holding resistance and capacitance")
    step.add_argument("--period", type=float, required=True)
    step.add_argument("--noise-factor", type=float, required=True, help="on every pulse, from the SPICE cases")
    step.add_argument("--workers", type=int, default=1, help="processes that share the victims")
    step.add_argument("--early-derate", type=float, required=True, help="the SDC's early net derate")
    step.add_argument("--union-in", help="window masks of the passes before")
    step.add_argument("--union-out", required=True)
    step.add_argument("--state", required=True)
    step.add_argument("--previous")
    step.add_argument("--previous-deltas")
    step.add_argument("--deltas-out", required=True)
    step.add_argument("--table", required=True)
    step.add_argument("--base-sdf")
    step.add_argument("--sdf-out")
    step.add_argument("--cell-sdf-out", help="the deltas as increments on the drivers' cell arcs")
    step.add_argument("--summary", required=True)

    step = steps.add_parser("glitch")
    step.add_argument("--model", required=True)
    step.add_argument("--windows", required=True)
    step.add_argument("--nets", required=True)
    step.add_argument("--thresholds", required=True)
    step.add_argument("--corner", required=True)
    step.add_argument("--liberty", nargs="+", required=True)
    step.add_argument("--port-receiver", required=True, help="threshold row for output ports")
    step.add_argument("--period", type=float, required=True)
    step.add_argument("--union", help="window masks of every pass, from the deltas")
    step.add_argument("--bus-slew", type=float, default=0, help="ps; 0 takes the fastest of the block")
    step.add_argument("--factor", type=float, required=True, help="on the bound, from the SPICE cases")
    step.add_argument("--rows", type=int, default=40)
    step.add_argument("--violations", required=True, help="nets over their threshold, with their drivers")
    step.add_argument("--repair-cells", help="cells of the glitch repair, whose inputs are judged too")
    step.add_argument("--repair-out", help="table of the judged inputs of those cells")
    step.add_argument("--out", required=True)
    step.add_argument("--summary", required=True)

    step = steps.add_parser("repair-cells")
    step.add_argument("--logs", nargs="+", required=True, help="the ECO rounds' logs")
    step.add_argument("--out", required=True)

    step = steps.add_parser("judge")
    step.add_argument("--dir", required=True)
    step.add_argument("--sessions", required=True)
    step.add_argument("--report", required=True)
    step.add_argument("--no-fail", action="store_true", help="report only, for the ECO")
    step.add_argument("--pending", help="signoff/pending, whose rows crosstalk_setup and crosstalk_glitch bound the misses")
    step.add_argument("--design", default="frb", help="the design whose entries of those rows apply")
    step.add_argument("--repair-cells", help="the list that every session's glitch bound must have read")

    step = steps.add_parser("cases")
    step.add_argument("--model", required=True)
    step.add_argument("--dir", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--port-driver", required=True)
    step.add_argument("--period", type=float, required=True)
    step.add_argument("--liberty", nargs="+", required=True, help="for the receivers' pin capacitance")

    args = parser.parse_args()
    {"prepare": prepare, "factors": factors_step, "deltas": deltas_step, "glitch": glitch_step, "judge": judge_step,
     "repair-cells": repair_cells_step, "cases": cases_step}[args.step](args)


if __name__ == "__main__":
    main()
