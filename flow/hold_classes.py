#!/usr/bin/env python3
# ===========================================================================
# hold_classes.py : hold buffers classed by end pins, mode and clocks
# ===========================================================================
"""Classes hold buffers by the pins at which their chains end.

From a buffer the script follows its output net through further hold
buffers to the first pins that are not a hold buffer's. The buffers are
the instances named hold<N> of the final netlist. With --before they are
split into the flow's own (those that the routed DEF holds) and the ECO's,
and each --round DEF names an ECO round's output, in order.

With --pins the script writes the pins for flow/hold_timing.tcl, and with
--timing it reads that script's tables and classes every buffer also by
the mode that asks for it and by the clocks of its path.
"""

import argparse
import collections
import math
import os
import re
import sys
import textwrap

HOLD = re.compile(r"hold\d+")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out", "rdata_out"}
MACROS = ("fakeram", "fakeregfile")
REGISTERS = ("SDF", "DFF", "ICG") + MACROS
END_CLASSES = ["scan input only", "scan input and other pins", "memory pin", "clock gate enable",
               "register data", "output port", "other logic"]
MODES = ["func", "shift"]
RAW, SELECTED = "", "_selected"
VIEWS = [RAW, SELECTED]
ASK_CLASSES = ["functional only", "scan shift only", "both modes", "neither, within 5 ps", "neither, by more"]
NEAR = 5.0
RELATIONS = ["same leaf clock net", "same clock gate", "same root, no gate", "different gates",
             "memory clock", "port", "no hold path"]
TIMING_COLUMNS = ["kind", "instance", "pin", "net", "slack_rise", "slack_fall", "arrival_min_rise",
                  "arrival_min_fall", "arrival_max_rise", "start", "end"]


def fail(message):
    sys.exit(f"hold_classes: ERROR {message}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as channel:
        return channel.read()


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def def_name(name):
    return name.replace("[", r"\[").replace("]", r"\]")


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        text = read_text(path)
        body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S)
        if body is None:
            fail(f"{path} holds no module")
        self.cells, self.pins = {}, {}
        self.driver, self.sinks = {}, collections.defaultdict(list)
        self.inputs, self.outputs = set(), set()
        for statement in re.split(r";\s*\n", body.group(1)):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.fullmatch(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)", statement)
            if declaration:
                kind, _, high, low, name = declaration.groups()
                names = [name] if high is None else \
                    [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                {"input": self.inputs, "output": self.outputs}.get(kind, set()).update(names)
                continue
            instance = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
            if instance is None:
                fail(f"{path}: unparsed statement '{statement[:80]}'")
            cell, name, connections = instance.groups()
            name = net_name(name)
            self.cells[name] = cell
            pins = self.pins[name] = {}
            for pin, value in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
                if value.startswith("{"):
                    bits = [net_name(part) for part in value[1:-1].split(",")]
                    connected = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
                else:
                    connected = [(pin, net_name(value))] if value.strip() else []
                for bit_pin, net in connected:
                    pins[bit_pin] = net
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (name, bit_pin)
                    else:
                        self.sinks[net].append((name, bit_pin))
        if not self.cells:
            fail(f"{path} holds no instance")

    def is_hold(self, name):
        return HOLD.fullmatch(name) is not None


def end_kind(netlist, end):
    name, pin = end
    if name is None:
        return "port"
    cell = netlist.cells[name]
    if cell.startswith(MACROS):
        return "memory"
    if cell.startswith(("SDF", "DFF")):
        return {"SI": "scan", "D": "data"}.get(pin, "logic")
    if cell.startswith("ICG"):
        return "gate"
    return "logic"


def end_class(kinds):
    if kinds == {"scan"}:
        return "scan input only"
    if "scan" in kinds:
        return "scan input and other pins"
    for kind, label in [("memory", "memory pin"), ("gate", "clock gate enable"), ("data", "register data"),
                        ("port", "output port")]:
        if kind in kinds:
            return label
    return "other logic"


# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
# Each end is reached from its chain's root along exactly one row of
# buffers, kept as the end's path.
def trace_chains(netlist, names):
    paths, roots = {}, {}
    for name in names:
        net = netlist.pins[name].get("A")
        if net is None:
            fail(f"{name} has no input A")
        driver = netlist.driver.get(net)
        if driver is not None and netlist.is_hold(driver[0]):
            continue
        stack = [(name, (name,))]
        while stack:
            here, row = stack.pop()
            roots[here] = name
            net = netlist.pins[here].get("Y")
            if net is None:
                fail(f"{here} drives no net")
            loads = netlist.sinks.get(net, [])
            if net in netlist.outputs:
                paths[(None, net)] = row
            elif not loads:
                fail(f"{here} drives {net}, which has no load")
            for load, pin in loads:
                if netlist.is_hold(load):
                    stack.append((load, row + (load,)))
                else:
                    paths[(load, pin)] = row
    missing = [name for name in names if name not in roots]
    if missing:
        fail(f"{len(missing)} hold buffers lie on no chain from a driver, {missing[0]} first")
    ends = collections.defaultdict(list)
    for end, row in paths.items():
        for name in row:
            ends[name].append(end)
    return paths, roots, ends


def read_components(path):
    text = read_text(path)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        fail(f"{path} has no COMPONENTS section")
    names = {name.replace("\\", "") for name in re.findall(r"^\s*- (\S+) ", section.group(1), re.M)}
    if not names:
        fail(f"{path} holds no component")
    return names


# Round N starts from the routed layout or from round N-1, so each stage's
# input layout is the DEF before it.
def stages_of(netlist, names, before, rounds):
    if before is None:
        return {name: "all" for name in names}, ["all"], {}
    layouts = [read_components(path) for path in [before] + rounds]
    holds = [{name for name in layout if HOLD.fullmatch(name)} for layout in layouts]
    missing = holds[0] - set(netlist.cells)
    if missing:
        fail(f"{len(missing)} hold buffers of {before} are not in the netlist, {sorted(missing)[0]} first")
    stage = {}
    for name in names:
        if name in holds[0]:
            stage[name] = "flow"
        elif not rounds:
            stage[name] = "eco1"
        else:
            found = [index for index, round_holds in enumerate(holds[1:], 1) if name in round_holds]
            if not found:
                fail(f"{name} is in none of the rounds' DEFs")
            stage[name] = f"eco{found[0]}"
    stage_list = ["flow"] + [f"eco{index}" for index in range(1, max(len(rounds), 1) + 1)]
    inputs = {item: layouts[index - 1] for index, item in enumerate(stage_list) if 0 < index <= len(layouts)}
    return stage, stage_list, inputs


# ---------------------------------------------------------------------------
# Timing pins
# ---------------------------------------------------------------------------
def clock_pin(netlist, name, data_pin=None):
    cell = netlist.cells[name]
    if cell.startswith("fakeregfile"):
        return "rclk" if (data_pin or "rdata_out").startswith("r") else "wclk"
    return "clk" if cell.startswith("fakeram") else "CLK"


def pin_line(kind, end):
    name, pin = end
    return f"{kind}\t{'' if name is None else def_name(name)}\t{pin}\n"


# Round ends
# A chain's ends in a round's input layout are the first pins that are not
# hold buffers of that round or later, so an earlier buffer further down the
# final chain ends it there. An end at a cell that the round inserted ahead
# of its hold repair (a crosstalk buffer, say) is absent from the input, and
# the pins behind that cell stand in for it.
def stand_ins(netlist, name, end, stage_rank, present):
    own = stage_rank[name]
    found, stack = [], [end]
    while stack:
        pin = stack.pop()
        here = pin[0]
        if here is None or (here in present and not (netlist.is_hold(here) and stage_rank[here] >= own)):
            found.append(pin)
            continue
        if netlist.is_hold(here) and stage_rank[here] < own:
            fail(f"{here}, a buffer of an earlier stage than {name}, is absent before its round")
        if set(netlist.pins[here]) != {"A", "Y"}:
            fail(f"{here} ({netlist.cells[here]}) on the chain of {name} is absent before its round and no buffer")
        net = netlist.pins[here]["Y"]
        if net in netlist.outputs:
            found.append((None, net))
        stack.extend(netlist.sinks.get(net, []))
    if not found:
        fail(f"the end {point_text(end)} of {name} has no stand-in before its round")
    return sorted(set(found), key=str)


# Each final end keeps its own stand-ins beside the round's ends. Where an
# earlier buffer ends the chain, every final end behind it shares that
# buffer's slack, and the own stand-ins pick the end that sets it.
def end_pins(netlist, names, paths, stage, stage_rank, inputs):
    pins = {}
    for end, row in paths.items():
        for index, name in enumerate(row):
            if stage[name] not in inputs:
                continue
            present = inputs[stage[name]]
            own = stand_ins(netlist, name, end, stage_rank, present)
            earlier = [later for later in row[index + 1:] if stage_rank[later] < stage_rank[name]]
            pins[(name, end)] = ([(earlier[0], "A")] if earlier else own, own)
    return pins


def write_pins(path, netlist, names, paths, round_pins):
    clocks, tree = Clocks(netlist), set()
    with open(path, "w") as channel:
        extra = {pin for pins in round_pins.values() for group in pins for pin in group
                 if not (pin[0] and netlist.is_hold(pin[0]))}
        for end in sorted(paths, key=str):
            channel.write(pin_line("end", end))
        for end in sorted(extra - set(paths), key=str):
            channel.write(pin_line("end", end))
        for name in names:
            channel.write(pin_line("chain", (name, "A")))
        for name, cell in sorted(netlist.cells.items()):
            if cell.startswith(MACROS):
                pins = ["rclk", "wclk"] if cell.startswith("fakeregfile") else ["clk"]
            elif cell.startswith(REGISTERS):
                pins = ["CLK"]
            else:
                continue
            for pin in pins:
                channel.write(pin_line("clock", (name, pin)))
                tree.update(clocks.tree(netlist.pins[name][pin]) if pin in netlist.pins[name] else [])
        for pin in sorted(tree, key=str):
            channel.write(pin_line("clock", pin))


def number(text):
    if text in ("INF", "-INF", "inf", "-inf"):
        return math.inf
    try:
        value = float(text)
    except ValueError:
        return None
    return math.inf if abs(value) > 1e20 else value


def read_timing(path):
    text = read_text(path)
    lines = text.splitlines()
    if not lines or lines[0].split("\t") != TIMING_COLUMNS:
        fail(f"{path} does not begin with the columns {' '.join(TIMING_COLUMNS)}")
    if not lines[-1].startswith("# done"):
        fail(f"{path} was cut short")
    table = {}
    for number_of_line, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != len(TIMING_COLUMNS):
            fail(f"{path}:{number_of_line}: unparsed line '{line[:80]}'")
        row = dict(zip(TIMING_COLUMNS, fields))
        if row["net"] != "absent":
            for column in TIMING_COLUMNS[4:9]:
                value = number(row[column])
                if value is None:
                    fail(f"{path}:{number_of_line}: '{row[column]}' in {column} is no number")
                row[column] = value
        name = row["instance"].replace("\\", "") or None
        table[(row["kind"], name, row["pin"])] = row
    return table


def timing_row(table, path, kind, end, netlist=None):
    row = table.get((kind, end[0], end[1]))
    if row is None:
        fail(f"{path} lacks {kind} pin {end[0] or ''}/{end[1]}")
    if row["net"] == "absent":
        return None
    if netlist is not None:
        expected = end[1] if end[0] is None else netlist.pins[end[0]].get(end[1])
        if expected is not None and row["net"] != expected:
            fail(f"{path}: {end[0]}/{end[1]} is on net {row['net']}, the netlist says {expected}")
    return row


# ---------------------------------------------------------------------------
# Mode that asks
# ---------------------------------------------------------------------------
# On the final layout a buffer's end is judged with the delay of the
# buffers of its own repair and of later ones taken off its slack, since
# those were absent when it was inserted. Each edge is judged on its own.
def adjusted_slack(row_of, end, chain, stage_rank, rank):
    end_row = row_of(("end", end))
    if end_row is None:
        return math.inf
    pins = [row_of(("chain", (name, "A"))) for name in chain] + [end_row]
    worst = math.inf
    for edge in ("rise", "fall"):
        slack = end_row[f"slack_{edge}"]
        if slack == math.inf:
            continue
        taken = 0.0
        for index, name in enumerate(chain):
            if stage_rank[name] >= rank:
                later = pins[index + 1][f"arrival_min_{edge}"]
                earlier = pins[index][f"arrival_min_{edge}"]
                if math.inf in (later, earlier):
                    fail(f"no arrival at the chain of {name}")
                taken += later - earlier
        worst = min(worst, slack - taken)
    return worst


def ask_class(slacks, margin):
    asks = tuple(slack < margin for slack in slacks)
    if any(asks):
        return {(True, False): "functional only", (False, True): "scan shift only", (True, True): "both modes"}[asks]
    return "neither, within 5 ps" if min(slacks) < margin + NEAR else "neither, by more"


# ---------------------------------------------------------------------------
# Clocks of the path
# ---------------------------------------------------------------------------
class Clocks:
    def __init__(self, netlist):
        self.netlist = netlist
        self.roots = {}
        self.trees = {}

    def root(self, net):
        seen = []
        while net not in self.roots:
            seen.append(net)
            driver = self.netlist.driver.get(net)
            if driver is None:
                found = ("port", net)
                break
            name = driver[0]
            cell = self.netlist.cells[name]
            if cell.startswith(("BUF", "INV", "CKINV", "CKBUF")) and "A" in self.netlist.pins[name]:
                net = self.netlist.pins[name]["A"]
                continue
            found = ("gate" if cell.startswith("ICG") else "cell", name)
            break
        else:
            found = self.roots[net]
        for item in seen:
            self.roots[item] = found
        return found

    # Driver pins from a clock net up to the clk port, through the gates
    def tree(self, net):
        if net in self.trees:
            return self.trees[net]
        driver = self.netlist.driver.get(net)
        if driver is None:
            found = ((None, net),)
        else:
            name = driver[0]
            cell = self.netlist.cells[name]
            upper = self.netlist.pins[name].get("CLK" if cell.startswith("ICG") else "A")
            if cell.startswith(("BUF", "INV", "CKINV", "CKBUF", "ICG")) and upper is not None:
                found = (driver,) + self.tree(upper)
            else:
                found = (driver,)
        self.trees[net] = found
        return found

    def common(self, launch_net, capture_net):
        upper = set(self.tree(launch_net))
        for pin in self.tree(capture_net):
            if pin in upper:
                return pin
        return None

    def relation(self, launch, capture):
        if launch is None or capture is None:
            return "no hold path"
        if launch[0] is None or capture[0] is None:
            return "port"
        cells = [self.netlist.cells[item[0]] for item in (launch, capture)]
        if any(cell.startswith(MACROS) for cell in cells):
            return "memory clock"
        nets = [self.netlist.pins[item[0]].get(clock_pin(self.netlist, item[0], item[1])) for item in (launch, capture)]
        if None in nets:
            fail(f"no clock net at {launch[0]} or {capture[0]}")
        if nets[0] == nets[1]:
            return "same leaf clock net"
        roots = [self.root(net) for net in nets]
        if roots[0] != roots[1]:
            return "different gates"
        return "same clock gate" if roots[0][0] == "gate" else "same root, no gate"


def point_text(point):
    return "-" if point is None else point[1] if point[0] is None else f"{point[0]}/{point[1]}"


def split_pin(netlist, text):
    if text in ("", "-"):
        return None
    if "/" not in text:
        if text not in netlist.inputs and text not in netlist.outputs:
            fail(f"path point {text} is neither a pin nor a port")
        return (None, text)
    name, pin = text.rsplit("/", 1)
    if name not in netlist.cells:
        fail(f"path point {text} names no instance of the netlist")
    return (name, pin)


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------
def paragraph(text):
    return textwrap.fill(text, 78, break_long_words=False, break_on_hyphens=False)


def table_text(title, head, rows):
    widths = [max(len(str(row[column])) for row in [head] + rows) for column in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                                 for index, (cell, width) in enumerate(zip(row, widths))).rstrip()
    return "\n".join([paragraph(title), "", rule, line(head), rule] + [line(row) for row in rows] + [rule, ""])


def count_table(title, labels, values, buffers):
    counts = collections.Counter((values[name], "flow" if buffers[name] == "flow" else "eco") for name in buffers)
    rows = []
    for label in labels:
        flow, eco = counts[(label, "flow")], counts[(label, "eco")]
        rows.append([label, flow, eco, flow + eco])
    totals = [sum(row[column] for row in rows) for column in (1, 2, 3)]
    rows.append(["total"] + totals)
    return table_text(title, ["class", "flow", "ECO", "total"], rows)


def histogram_table(title, skews):
    if not skews:
        fail(f"no pair for the histogram '{title}'")
    bins = collections.Counter(5 * math.floor(skew / 5) for skew in skews)
    rows = [[f"{low} to {low + 5}", bins[low]] for low in range(min(bins), max(bins) + 5, 5)]
    mean = sum(skews) / len(skews)
    text = table_text(title, ["skew (ps)", "pairs"], rows)
    return text + f"\nThe {len(skews)} pairs have a mean of {mean:.1f} ps, a minimum of {min(skews):.1f} ps " \
        f"and a maximum of {max(skews):.1f} ps.\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--before")
    parser.add_argument("--round", action="append", default=[])
    parser.add_argument("--pins")
    parser.add_argument("--timing")
    parser.add_argument("--eco-timing", choices=["crosstalk", "plain"], default="crosstalk")
    parser.add_argument("--chains")
    parser.add_argument("--margin", type=float, default=5.0)
    parser.add_argument("--eco-margin", type=float, default=6.0)
    parser.add_argument("--tables")
    parser.add_argument("--tsv")
    parser.add_argument("--command", default=" ".join(sys.argv))
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    names = sorted((name for name in netlist.cells if netlist.is_hold(name)), key=lambda name: int(name[4:]))
    if not names:
        fail(f"{args.netlist} holds no hold buffer")
    stage, stage_list, inputs = stages_of(netlist, names, args.before, args.round)
    paths, roots, ends = trace_chains(netlist, names)
    rank = {item: index for index, item in enumerate(stage_list)}
    stage_rank = {name: rank[stage[name]] for name in names}
    round_pins = end_pins(netlist, names, paths, stage, stage_rank, inputs)
    end_classes = {name: end_class({end_kind(netlist, end) for end in ends[name]}) for name in names}

    if args.pins:
        write_pins(args.pins, netlist, names, paths, round_pins)
    if not args.timing:
        counts = collections.Counter((end_classes[name], stage[name]) for name in names)
        print(f"{len(names)} hold buffers, by the pins that their chains end at")
        print(f"{'':28s}" + "".join(f"{item:>8s}" for item in stage_list) + f"{'total':>8s}")
        for label in END_CLASSES:
            row = [counts[(label, item)] for item in stage_list]
            print(f"{label:28s}" + "".join(f"{count:8d}" for count in row) + f"{sum(row):8d}")
        return
    if args.before is None or not args.chains or not args.tables or not args.tsv:
        fail("--timing needs --before, --chains, --tables and --tsv")

    # -----------------------------------------------------------------------
    # Timing of the final layout and of each ECO round's input
    # -----------------------------------------------------------------------
    tables = {}
    for view in VIEWS:
        for item in ["final"] + (stage_list[1:] if args.eco_timing == "crosstalk" else []):
            for mode in MODES:
                path = os.path.join(args.timing, f"{item}_{mode}{view}.tsv")
                tables[(item, mode, view)] = (path, read_timing(path))
        for mode in MODES:
            path, table = tables[("final", mode, view)]
            for end in paths:
                timing_row(table, path, "end", end, netlist) or fail(f"{path}: end {end} is absent")
            for name in names:
                timing_row(table, path, "chain", (name, "A"), netlist) or fail(f"{path}: {name}/A is absent")

    def final_row(mode, view=SELECTED):
        path, table = tables[("final", mode, view)]
        return lambda key: timing_row(table, path, key[0], key[1])

    def round_slack(name, mode, view, end):
        path, table = tables[(stage[name], mode, view)]
        slacks = []
        for group in round_pins[(name, end)]:
            worst = math.inf
            for pin in group:
                kind = "chain" if pin[0] and netlist.is_hold(pin[0]) else "end"
                row = timing_row(table, path, kind, pin)
                if row is None:
                    fail(f"{path}: end {point_text(pin)} of {name} is absent before its round")
                worst = min(worst, row["slack_rise"], row["slack_fall"])
            slacks.append(worst)
        return slacks

    def judge(view, plain):
        asks, deciding, slacks = {}, {}, {}
        for name in names:
            margin = args.margin if stage[name] == "flow" else args.eco_margin
            worst = {}
            for mode in MODES:
                if stage[name] == "flow" or plain or args.eco_timing != "crosstalk":
                    row_of = final_row(mode, view)
                    choices = [(adjusted_slack(row_of, end, paths[end], stage_rank, stage_rank[name]), end)
                               for end in ends[name]]
                    worst[mode] = min(choices, key=lambda item: (item[0], str(item[1])))
                else:
                    choices = [(*round_slack(name, mode, view, end), end) for end in ends[name]]
                    slack, _, end = min(choices, key=lambda item: (item[0], item[1], str(item[2])))
                    worst[mode] = (slack, end)
            slacks[name] = tuple(worst[mode][0] for mode in MODES)
            asks[name] = ask_class([worst[mode][0] for mode in MODES], margin)
            mode = min(MODES, key=lambda item: worst[item][0])
            deciding[name] = (mode, worst[mode][1])
        return asks, deciding, slacks

    asks, deciding, slacks = judge(SELECTED, False)
    raw_asks = judge(RAW, False)[0]
    plain_asks = judge(SELECTED, True)[0]

    # -----------------------------------------------------------------------
    # Launch and capture
    # -----------------------------------------------------------------------
    clocks = Clocks(netlist)

    def timer_pair(mode, end):
        row = final_row(mode)(("end", end))
        if row is None:
            fail(f"no timing at {end} in {mode}")
        if row["start"] == "-":
            return None, None
        return split_pin(netlist, row["start"]), split_pin(netlist, row["end"])

    def launch_capture(mode, end):
        if end_kind(netlist, end) == "scan":
            root = paths[end][0]
            driver = netlist.driver.get(netlist.pins[root]["A"])
            if driver is None and netlist.pins[root]["A"] in netlist.inputs:
                return (None, netlist.pins[root]["A"]), end
            if driver is not None and netlist.cells[driver[0]].startswith(("SDF", "DFF")):
                return driver, end
        return timer_pair(mode, end)

    relations, pairs = {}, {}
    for name in names:
        launch, capture = launch_capture(*deciding[name])
        relations[name] = clocks.relation(launch, capture)
        pairs[name] = (launch, capture)

    def clock_arrivals(mode, point):
        row = final_row(mode)(("clock", point))
        if row is None or math.inf in (row["arrival_min_rise"], row["arrival_max_rise"]):
            fail(f"no clock arrival at {point_text(point)}")
        return row["arrival_min_rise"], row["arrival_max_rise"]

    # The hold skew takes the shared clock path's pessimism off, as the timer
    # does, from the late less the early arrival at the last shared pin.
    def skews(mode, launch, capture):
        clock_pins = [(point[0], clock_pin(netlist, *point)) for point in (launch, capture)]
        early, late = [clock_arrivals(mode, point) for point in clock_pins]
        shared = clocks.common(*[netlist.pins[name][pin] for name, pin in clock_pins])
        if shared is None:
            fail(f"the clocks of {point_text(launch)} and {point_text(capture)} share no pin")
        pessimism = clock_arrivals(mode, shared)
        return sum(late) / 2 - sum(early) / 2, late[1] - early[0] - (pessimism[1] - pessimism[0])

    # -----------------------------------------------------------------------
    # Skews
    # -----------------------------------------------------------------------
    links = []
    current = []
    for line in read_text(args.chains).splitlines():
        if line.startswith("chain "):
            current = []
            links.append(current)
        elif line.strip():
            if not links:
                fail(f"{args.chains}: a flop before the first chain line")
            flop = line.strip().replace("\\", "")
            if flop not in netlist.cells:
                fail(f"{args.chains}: {flop} is not in the netlist")
            current.append(flop)
        else:
            continue
    if not links:
        fail(f"{args.chains} holds no chain")
    link_counts = collections.Counter()
    for chain in links:
        for launch, capture in zip(chain, chain[1:]):
            relation = clocks.relation((launch, "QN"), (capture, "SI"))
            link_counts[(relation, "all")] += 1
            link_counts[(relation, "buffered")] += (capture, "SI") in paths
    link_rows = [[relation, link_counts[(relation, "all")], link_counts[(relation, "buffered")]]
                 for relation in RELATIONS[:4]]
    link_rows.append(["total", sum(row[1] for row in link_rows), sum(row[2] for row in link_rows)])
    scan_skews = [skews("shift", (chain[index], "QN"), (chain[index + 1], "SI"))
                  for chain in links for index in range(len(chain) - 1)]
    data_pairs = set()
    for end in paths:
        if end_kind(netlist, end) == "scan":
            continue
        launch, capture = timer_pair("func", end)
        if launch is None or launch[0] is None or capture[0] is None:
            continue
        data_pairs.add((launch, capture))
    data_skews = [skews("func", launch, capture) for launch, capture in sorted(data_pairs, key=str)]

    # -----------------------------------------------------------------------
    # Outputs
    # -----------------------------------------------------------------------
    with open(args.tsv, "w") as channel:
        channel.write("buffer\tcell\tstage\troot\tends\tend_class\tfunc_slack_ps\tshift_slack_ps\tasked_by"
                      "\tasked_by_as_written\tasked_by_final_plain\tdeciding_mode\tdeciding_end\tlaunch\tcapture\tclocks\n")
        for name in names:
            mode, end = deciding[name]
            launch, capture = pairs[name]
            channel.write("\t".join([name, netlist.cells[name], stage[name], roots[name], str(len(ends[name])),
                                     end_classes[name], f"{slacks[name][0]:.2f}", f"{slacks[name][1]:.2f}",
                                     asks[name], raw_asks[name], plain_asks[name], mode, point_text(end), point_text(launch),
                                     point_text(capture), relations[name]]) + "\n")

    buffers = {name: stage[name] for name in names}
    flow_count = sum(1 for name in names if stage[name] == "flow")
    eco_source = ("each ECO round's own crosstalk sessions (plain parasitics with the deltas) on the layout "
                  "before that round" if args.eco_timing == "crosstalk" else "the final layout's extraction")
    sections = [
        "Hold buffers of the final layout by cause",
        "=" * 41,
        "",
        paragraph(f"Generated by flow/hold_classes.py from {args.netlist} and the timing tables in "
                  f"{args.timing}, run as:"),
        "",
        "::",
        "",
        "    " + " \\\n      ".join(textwrap.wrap(args.command, 90, break_long_words=False,
                                                  break_on_hyphens=False)),
        "",
        paragraph(f"The final layout holds {len(names)} hold buffers (instances named hold<N>): "
                  f"{flow_count} from the flow's own hold repair, which the routed DEF ({args.before}) "
                  f"holds, and {len(names) - flow_count} added by the ECO."),
        "",
        "1. End pins",
        "-----------",
        "",
        count_table("Every buffer is classed by the pins at which the chain below it ends, and a chain "
                    "with several kinds of end takes the first class of this list that it reaches.",
                    END_CLASSES, end_classes, buffers),
        "2. Mode that asks",
        "-----------------",
        "",
        paragraph(f"Each chain's end pins are timed for hold at FF, in the functional and in the scan "
                  f"shift constraints, on the final layout's extraction for the flow's buffers and on "
                  f"{eco_source} for the ECO's. A mode asks for a buffer where an end below it would have "
                  f"a slack under the repair margin ({args.margin:g} ps for the flow's buffers, "
                  f"{args.eco_margin:g} ps for the ECO's) without the buffers of that repair and later "
                  f"ones. On the final layout their delay along the chain is taken off the end's slack, "
                  f"rise and fall apart. Before an ECO round none of that round's buffers exists, and the "
                  f"slack is taken as it is."),
        "",
        paragraph("A buffer that neither mode asks for is counted as within 5 ps where its worst end "
                  "misses the margin by less than that. The rule sees FF only, though every repair also "
                  "timed SS, so a buffer asked for at SS alone is counted under 'neither'. It cannot see the parasitics that the flow's "
                  "repairs timed (placement and global routes), the setup repair and driver sizing that "
                  "ran before the hold repair in each ECO round, or the order of the repairs: a buffer "
                  "that both modes ask for was inserted by whichever repair ran first."),
        "",
        count_table("The kit's scan flops check hold at D and at SI whatever SE is, so as the constraints "
                    "are written each mode also times the input that its constant scan_en deselects, and "
                    "the modes part as follows.", ASK_CLASSES, raw_asks, buffers),
        count_table("Without the hold checks at the deselected inputs (SI in the functional mode, D and "
                    "the clock gates' enables in scan shift, where SE holds every gate open) the modes "
                    "part as follows, and this table names the asking mode.", ASK_CLASSES, asks, buffers),
        count_table("On the final layout's extraction alone, without the crosstalk deltas and with the "
                    "delays of the ECO's own buffers taken off, the same rule gives the following.",
                    ASK_CLASSES, plain_asks, buffers),
        "3. Launch and capture clocks",
        "----------------------------",
        "",
        paragraph("The path of a buffer is the worst hold path through the end that decides it, in the "
                  "mode of that end. A scan link is launched at the QN of the flop that drives the chain, "
                  "and any other path at the timer's start point. The clock pins' nets are walked up "
                  "through buffers and inverters to the first clock gate or the clk port."),
        "",
        count_table("The launch and capture clocks of each buffer's path relate as follows.",
                    RELATIONS, relations, buffers),
        table_text("Every scan link of the chains, with or without hold buffers, relates as follows.",
                   ["class", "links", "buffered"], link_rows),
        "4. Skew at FF",
        "-------------",
        "",
        paragraph("Skew is the capture register's clock arrival less the launch register's, each the mean "
                  "of the early and the late rising arrival at FF on the final layout's extraction. Hold "
                  "skew is the capture register's late arrival less the launch register's early one, less "
                  "the late less the early arrival at the last clock pin that both paths share, as the "
                  "timer takes it for a hold check."),
        "",
        histogram_table("Every scan link of the chains (QN of one flop into SI of the next), timed in the "
                        "scan shift constraints, has the following skew.", [item[0] for item in scan_skews]),
        histogram_table("The same scan links have the following hold skew.", [item[1] for item in scan_skews]),
        histogram_table("Every distinct register pair of the worst functional hold paths through the "
                        "chains' ends other than scan inputs has the following skew.",
                        [item[0] for item in data_skews]),
        histogram_table("The same register pairs have the following hold skew.", [item[1] for item in data_skews]),
    ]
    with open(args.tables, "w") as channel:
        channel.write("\n".join(sections))
    print(open(args.tables).read())


if __name__ == "__main__":
    main()
