#!/usr/bin/env python3
# ===========================================================================
# xtalk.py : coupling, windows and Miller factors of the crosstalk check
# ===========================================================================
"""Steps of the crosstalk analysis that work on files.

  prepare  SPEF -> model      reads the coupled extraction once
  factors  model windows      writes the late and early SPEFs of one pass
  glitch   model windows      bounds the peak noise of quiet nets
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
    with open(args.out, "wb") as out:
        pickle.dump(model, out, protocol=pickle.HIGHEST_PROTOCOL)
    values = model["value"]
    on_a, on_b = bus[model["net_a"]], bus[model["net_b"]]
    print(f"crosstalk: {len(net_names)} nets ({int(bus.sum())} bus wires), {len(values)} couplings, "
          f"{values[~on_a & ~on_b].sum():.1f} fF among block nets, {values[on_a ^ on_b].sum():.1f} fF from "
          f"block nets to bus wires, {values[on_a & on_b].sum():.1f} fF among bus wires, "
          f"{model['node_ground'].sum():.1f} fF to ground")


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
            start = math.floor(early - slew)
            end = math.ceil(late + slew)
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

    lines = []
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
        peak = 0.0
        widest = 0.0
        switching = 0.0
        for node, other, capacitance in by_net[i]:
            if slope[other] == 0:
                continue
            switching += capacitance
            ramp = 0.8 * args.vdd / slope[other] / 0.8
            reach = distance.get(model["node_names"][node], wire_far)
            tau = (hold + reach) * total
            peak += capacitance / total * args.vdd * (tau / ramp) * (1.0 - math.exp(-ramp / tau))
            widest = max(widest, ramp)
        width = widest + 2.0 * (hold + wire_far) * total
        peak *= args.factor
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
                      driver_cell, hold, switching, total))
        if margin < 0:
            violations.append((name, driver, driver_cell))
    if missing:
        fail(f"no noise threshold at {args.corner} for {', '.join(sorted(missing))}")
    lines.sort()
    with open(args.out, "w") as out:
        out.write(f"Glitch bound at {args.corner}, VDD {args.vdd} V: {judged} nets judged, "
                  f"{len(violations)} over their threshold\n\n")
        out.write(f"{'margin_mV':>9} {'peak_mV':>8} {'limit_mV':>8} {'width_ps':>8} {'hold_kohm':>9} "
                  f"{'switch_fF':>9} {'total_fF':>9}  {'receiver':<36} net (driver)\n")
        for margin, name, peak, limit, width, kind, receiver, cell, hold, switching, total in lines[:args.rows]:
            out.write(f"{1000 * margin:9.1f} {1000 * peak:8.1f} {1000 * limit:8.1f} {width:8.1f} {hold:9.3f} "
                      f"{switching:9.2f} {total:9.2f}  {receiver:<36} {name} ({cell})\n")
    with open(args.violations, "w") as out:
        for name, driver, driver_cell in violations:
            out.write(f"{name}\t{driver}\t{driver_cell}\n")
    summary = {"judged": judged, "violations": len(violations),
               "worst_margin_mv": 1000 * lines[0][0] if lines else None,
               "worst_net": lines[0][1] if lines else None}
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"crosstalk: glitch at {args.corner}: {judged} nets judged, {len(violations)} over their threshold, "
          f"worst margin {summary['worst_margin_mv']:.1f} mV on {summary['worst_net']}")



# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
# Setup is judged in the sessions at SS, hold in every session, and
# glitches everywhere.
def read_pending(path):
    """Rows SESSION:CHECK REASON; the SPICE cases' rows (case:NAME) are the
    calibration's."""
    rows = []
    if not path:
        return rows
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            key, _, reason = line.strip().partition(" ")
            if key.startswith("case:"):
                continue
            if not reason.strip() or ":" not in key:
                fail(f"{path}: a pending row wants SESSION:CHECK and a reason, not '{line.strip()}'")
            rows.append((key, reason.strip()))
    return rows


def judge_step(args):
    import fnmatch
    pending = read_pending(args.pending)
    lines = ["Crosstalk analysis of the final layout", ""]
    lines.append(f"{'session':<10} {'analysis':<10} {'setup_ps':>9} {'setup_tns':>10} {'ends':>5} "
                 f"{'hold_ps':>8} {'hold_tns':>10} {'ends':>5}")
    failures = []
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
        for tag in ("plain", "windowed", "blanket"):
            if tag not in rows:
                fail(f"{result} has no {tag} row")
            setup, setup_tns, setup_ends, hold, hold_tns, hold_ends = rows[tag]
            lines.append(f"{session:<10} {tag:<10} {setup:9.1f} {setup_tns:10.1f} {int(setup_ends):5d} "
                         f"{hold:8.1f} {hold_tns:10.1f} {int(hold_ends):5d}")
        setup, _, _, hold, _, _ = rows["windowed"]
        if session.endswith("_SS") and setup < 0:
            failures.append((f"{session}:setup", f"{session} setup {setup:.1f} ps"))
        if hold < 0:
            failures.append((f"{session}:hold", f"{session} hold {hold:.1f} ps"))
        glitch = os.path.join(folder, "glitch.json")
        if not os.path.exists(glitch):
            fail(f"{session} left no glitch result")
        with open(glitch) as handle:
            summary = json.load(handle)
        glitch_lines.append(f"{session:<10} {summary['judged']:7d} {summary['violations']:10d} "
                            f"{summary['worst_margin_mv']:10.1f}  {summary['worst_net']}")
        if summary["violations"]:
            failures.append((f"{session}:glitch", f"{session} {summary['violations']} glitches over their threshold"))
    lines += ["", f"{'session':<10} {'judged':>7} {'over':>10} {'margin_mV':>10}  worst net"] + glitch_lines + [""]

    # A miss under a pending row is reported as pending; a row that covers
    # no miss is an error, as it would hide the next one.
    open_misses = []
    for key, text in failures:
        reason = next((r for pattern, r in pending if fnmatch.fnmatch(key, pattern)), None)
        if reason is None:
            open_misses.append(text)
        else:
            lines.append(f"pending: {text} ({reason})")
    for pattern, reason in pending:
        if not any(fnmatch.fnmatch(key, pattern) for key, _ in failures):
            open_misses.append(f"the pending row {pattern} covers no miss")
    if open_misses:
        lines.append("result: crosstalk misses: " + "; ".join(open_misses))
    elif failures:
        lines.append("result: crosstalk closes in every session but for the pending rows above")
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


def cases_step(args):
    model = load_model(args.model)
    names = model["net_names"]
    index = {name: i for i, name in enumerate(names)}
    os.makedirs(args.out, exist_ok=True)
    sessions = {}
    for session in ("func_SS", "func_FF"):
        folder = os.path.join(args.dir, session)
        sessions[session] = {
            "folder": folder,
            "windows": read_windows(os.path.join(folder, "windows.tsv"), model),
            "nets": read_nets(os.path.join(folder, "nets.tsv")),
            "plain": read_stages(os.path.join(folder, "stages_plain.tsv")),
            "final": read_stages(os.path.join(folder, "stages.tsv")),
            "switching": np.load(os.path.join(folder, "switching.npy")),
        }

    def driver_ok(name, session):
        row = sessions[session]["nets"].get(name)
        return row is not None and SIMPLE_DRIVER.match(row[1]) is not None

    def delta(name, session, side):
        plain_row = sessions[session]["plain"].get(name)
        final_row = sessions[session]["final"].get(name)
        if not plain_row or not final_row:
            return None
        column = (0, 1) if side == "max" else (2, 3)
        before = plain_row[column[1]] - plain_row[column[0]]
        after = final_row[column[1]] - final_row[column[0]]
        if not (math.isfinite(before) and math.isfinite(after)):
            return None
        return after, after - before

    cells = set()
    for session in sessions.values():
        for row in session["nets"].values():
            cells |= {receiver.rpartition("/")[0] for receiver in ([] if row[3] == "-" else row[3].split(","))}
    _, pin_caps = holding_resistance(args.liberty, cells)

    picks = []
    drivers_ss = {plain(row[0]): name for name, row in sessions["func_SS"]["nets"].items()}
    drivers_ff = {plain(row[0]): name for name, row in sessions["func_FF"]["nets"].items()}

    # Worst setup delta on the worst setup path.
    best = None
    for name in path_nets(os.path.join(sessions["func_SS"]["folder"], "setup_path_windowed.rpt"), drivers_ss):
        figures = delta(name, "func_SS", "max")
        if figures and driver_ok(name, "func_SS") and (best is None or figures[1] > best[1][1]):
            best = (name, figures)
    if best:
        picks.append(("setup_worst_delta", "delay", "SS", "setup", "func_SS", best[0], best[1], args.late_factor))

    # Long net: the buffered data net with the most coupling. On this block
    # these are the crossbar's, the broadcast's and the gather's wires, whose
    # drivers are the layout's repeaters and carry no unit in their names.
    coupling = np.zeros(len(names))
    np.add.at(coupling, model["net_a"], model["value"])
    np.add.at(coupling, model["net_b"], model["value"])
    best = None
    for name, row in sessions["func_SS"]["nets"].items():
        window = sessions["func_SS"]["windows"][index[name]] if name in index else None
        if not window or window[1] != "data" or not driver_ok(name, "func_SS"):
            continue
        if best is None or coupling[index[name]] > coupling[index[best]]:
            best = name
    if best:
        picks.append(("long_net", "delay", "SS", "setup", "func_SS", best, delta(best, "func_SS", "max"),
                      args.late_factor))

    # Clock net with the largest late delta.
    best = None
    for name, row in sessions["func_SS"]["nets"].items():
        window = sessions["func_SS"]["windows"][index[name]] if name in index else None
        if not window or window[1] != "clock" or not driver_ok(name, "func_SS"):
            continue
        figures = delta(name, "func_SS", "max")
        if figures and (best is None or figures[1] > best[1][1]):
            best = (name, figures)
    if best:
        picks.append(("clock_net", "delay", "SS", "setup", "func_SS", best[0], best[1], args.late_factor))

    # Short net on the worst hold path at FF.
    best = None
    for name in path_nets(os.path.join(sessions["func_FF"]["folder"], "hold_path_windowed.rpt"), drivers_ff):
        figures = delta(name, "func_FF", "min")
        if figures and driver_ok(name, "func_FF") and (best is None or figures[1] < best[1][1]):
            best = (name, figures)
    if best:
        picks.append(("hold_short_net", "delay", "FF", "hold", "func_FF", best[0], best[1], args.early_factor))

    # Worst glitch at SS.
    with open(os.path.join(sessions["func_SS"]["folder"], "glitch.txt")) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 10 and re.match(r"-?[0-9.]+$", words[0]):
                name = words[8]
                if driver_ok(name, "func_SS"):
                    picks.append(("worst_glitch", "glitch", "SS", "glitch", "func_SS", name,
                                  (float(words[1]) / 1000.0, None), None))
                    break

    if len(picks) < 5:
        fail(f"only {len(picks)} of the five cases found a net with a plain driver")
    summary = []
    for label, kind, corner, check, session, name, figures, factor in picks:
        i = index[name]
        victim_edge = "rise"
        aggressor_edge = {"setup": "fall", "hold": "rise", "glitch": "rise"}[check]
        victim = net_record(model, i, sessions[session]["final"], args.port_driver, victim_edge, pin_caps)
        switching = sessions[session]["switching"]
        partners = {}
        for j in np.nonzero((model["net_a"] == i) | (model["net_b"] == i))[0]:
            other = model["net_b"][j] if model["net_a"][j] == i else model["net_a"][j]
            own = model["index_a"][j] if model["net_a"][j] == i else model["index_b"][j]
            far = model["index_b"][j] if model["net_a"][j] == i else model["index_a"][j]
            if check != "glitch" and not switching[j]:
                continue
            partners.setdefault(other, []).append((model["node_names"][own], model["node_names"][far],
                                                   float(model["value"][j])))
        ranked = sorted(partners.items(), key=lambda item: -sum(c for _, _, c in item[1]))
        aggressors, couplings = [], []
        ramps = {}
        windows = sessions[session]["windows"]
        fastest = min(min(row[2][6], row[2][7]) for row in windows
                      if row and row[1] in ("data", "clock", "port") and min(row[2][6], row[2][7]) > 0)
        for other, links in ranked:
            record = None
            if len(aggressors) < AGGRESSORS_PER_CASE and not model["bus"][other] and driver_ok(names[other], session):
                record = net_record(model, other, sessions[session]["final"], args.port_driver, aggressor_edge,
                                    pin_caps)
            if record is not None:
                aggressors.append(record)
                for own, far, capacitance in links:
                    couplings.append([own, names[other], far, round(capacitance, 6)])
                continue
            # The rest switch as ramps at the partner's fastest transition,
            # gathered by victim node at the fastest among them.
            row = windows[other]
            slew = fastest if model["bus"][other] or row is None else min(row[2][6], row[2][7])
            if row is not None and row[1] == "constant":
                continue
            for own, _, capacitance in links:
                entry = ramps.setdefault(own, [0.0, slew])
                entry[0] += capacitance
                entry[1] = min(entry[1], slew)
        modelled = sum(c for _, _, _, c in couplings) + sum(value for value, _ in ramps.values())
        total = float(coupling[i])
        case = {
            "name": label, "kind": kind, "corner": corner, "check": check,
            "victim": victim, "aggressors": aggressors, "couplings": couplings,
            "ramps": [{"node": node, "ff": round(value, 6), "slew_ps": round(slew, 2), "edge": aggressor_edge}
                      for node, (value, slew) in ramps.items()],
            "other_coupling_ff": round(total - modelled, 6),
            "analysis": {"stage_delay_ps": round(figures[0], 2) if kind == "delay" else None,
                         "delta_delay_ps": round(figures[1], 2) if kind == "delay" else None,
                         "glitch_peak_v": round(figures[0], 4) if kind == "glitch" else None,
                         "factor": factor},
        }
        with open(os.path.join(args.out, f"{label}.json"), "w") as out:
            json.dump(case, out, indent=1)
        summary.append(f"{label:<18} {name:<40} {victim['driver']['cell']:<22} "
                       f"{len(aggressors):3d} aggressors, {len(ramps):3d} ramps, "
                       f"{modelled:6.2f} of {total:6.2f} fF switching")
    print("\n".join(summary))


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
    step.add_argument("--shield", help="kinds of net whose couplings stay at factor 1")
    step.add_argument("--shield-factors", help="what-if: late,early factors of the shielded couplings that overlap")

    step = steps.add_parser("glitch")
    step.add_argument("--model", required=True)
    step.add_argument("--windows", required=True)
    step.add_argument("--nets", required=True)
    step.add_argument("--thresholds", required=True)
    step.add_argument("--corner", required=True)
    step.add_argument("--liberty", nargs="+", required=True)
    step.add_argument("--port-receiver", required=True, help="threshold row for output ports")
    step.add_argument("--bus-slew", type=float, default=0, help="ps; 0 takes the fastest of the block")
    step.add_argument("--factor", type=float, required=True, help="on the bound, from the SPICE cases")
    step.add_argument("--rows", type=int, default=40)
    step.add_argument("--violations", required=True, help="nets over their threshold, with their drivers")
    step.add_argument("--out", required=True)
    step.add_argument("--summary", required=True)

    step = steps.add_parser("judge")
    step.add_argument("--dir", required=True)
    step.add_argument("--sessions", required=True)
    step.add_argument("--report", required=True)
    step.add_argument("--no-fail", action="store_true", help="report only, for the ECO")
    step.add_argument("--pending", help="rows SESSION:CHECK REASON of misses that stand as pending")

    step = steps.add_parser("cases")
    step.add_argument("--model", required=True)
    step.add_argument("--dir", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--port-driver", required=True)
    step.add_argument("--late-factor", type=float, required=True)
    step.add_argument("--early-factor", type=float, required=True)
    step.add_argument("--liberty", nargs="+", required=True, help="for the receivers' pin capacitance")

    args = parser.parse_args()
    {"prepare": prepare, "factors": factors_step, "glitch": glitch_step, "judge": judge_step,
     "cases": cases_step}[args.step](args)


if __name__ == "__main__":
    main()
