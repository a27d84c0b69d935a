#!/usr/bin/env python3
# ===========================================================================
# spice_cases.py : coupled victim and aggressor cases in SPICE
# ===========================================================================
"""Simulates crosstalk case files and sets SPICE beside the analysis.

Usage: spice_cases.py CASE.json|CASE_DIR... --out RESULT_DIR [--require-bound] [--pending FILE] [--design NAME]
                      [--work build/spice] [--jobs 4] [--cpus 8,9,10] [--run-timeout 600]
       spice_cases.py CASE.json|CASE_DIR... --out RESULT_DIR --compare-only [--pending FILE] [--design NAME]
       spice_cases.py --calibrate [--work ...]

A delay case takes the worst change of stage delay over the victim's
receivers, largest for setup and smallest for hold, and a glitch case the
largest excursion. An aggressor switches only where its driver output
crosses 50 % inside one of its windows. The exit status is 1 when a run
fails, a measurement is missing or a case file is not understood, and with
--require-bound or --compare-only also when the analysis does not cover
SPICE on a case beyond its entry in the pending row crosstalk_calibration.
"""

import argparse
import gzip
import itertools
import json
import os
import queue
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import noise_thresholds as kit_spice  # noqa: E402

# Receiver pins outside OUTPUT_PINS are taken as inputs and tied low.
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}

# Offset sweeps, in ps
EARLIEST_PS = 50.0
RAMP_LAG_PS = 25.0
OFFSETS_PS = np.arange(-150.0, 151.0, 10.0)
GLITCH_OFFSETS_PS = np.arange(-40.0, 41.0, 10.0)
OFFSET_LIMIT_PS = 150.0
EXTEND_PS = 50.0
EXTEND_ROUNDS = 2
REFINE_PS = (-8.0, -6.0, -4.0, -2.0, -1.0, 1.0, 2.0, 4.0, 6.0, 8.0)
WINDOW_SLACK_PS = 1e-6

# Clock sequence of register and clock-gate drivers, in ps
PRESET_AT_PS = 20.0
PRESET_HOLD_PS = 80.0
DATA_RAMP_PS = 10.0
DATA_SETUP_PS = 100.0

# Grounded factors to search, by check. Below 0 a node's capacitance can
# turn negative, which only a speed-up needs; at -1 such decks stopped on
# too small a time step.
FACTORS = {"setup": np.arange(0.0, 5.01, 0.25), "hold": np.arange(-0.75, 2.01, 0.25)}

# The current tolerance is raised from 1 pA to 100 pA. At 1 pA a settled
# deck could fall to steps of 1 fs and stay there (case37 of release 1.3,
# over 15 minutes against 1 s), and the figures of that release's other
# cases moved by at most 0.13 ps.
# The operating point goes straight to gmin stepping (noopiter). The
# simulator's first plain Newton iteration can meet a singular matrix at a
# gate node inside a kit cell that a rail holds (INVxp33 with its input high
# at SS, on every run), and a run whose log reports one is failed. With
# gmin on every node from the start that iteration never runs, and the
# waves come out the same.
SOLVER_OPTIONS = ".options abstol=1e-10 noopiter"

LIBERTY_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBERTY_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
LIBERTY_VT = {"L": "LVT", "SL": "SLVT"}
LIBERTY = "/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_{corner}_nldm_220122.lib.gz"


class CaseError(Exception):
    pass


# ===========================================================================
# Case files
# ===========================================================================
NAME_CHARACTERS = set("abcdefghijklmnopqrstuvwxyz0123456789")


def node_name(prefix, name):
    """Deck node of an extracted node: the net's prefix, an underscore, and
    the name with every other character than a-z and 0-9 written as _XX.

    The simulator folds case, so a plain substitution could merge two
    nodes; this one cannot, and no other deck node has the underscore
    right after the prefix.
    """
    text = str(name)
    if not text.isascii():
        raise CaseError(f"node name {text!r} is not ASCII")
    return f"{prefix}_" + "".join(c if c in NAME_CHARACTERS else f"_{ord(c):02x}" for c in text)


def read_windows(owner, record):
    """None where the record has no windows (always allowed), else a list of (lo, hi)."""
    if "windows_ps" not in record:
        return None
    windows = record["windows_ps"]
    try:
        pairs = [(float(lo), float(hi)) for lo, hi in windows]
    except (TypeError, ValueError) as error:
        raise CaseError(f"{owner}: windows_ps {windows} is not a list of [lo, hi]") from error
    if any(lo > hi for lo, hi in pairs):
        raise CaseError(f"{owner}: windows_ps {windows} has an interval with lo above hi")
    return pairs


def load_case(path, full=True):
    """Case file as a dict; `full` False checks only what judging needs."""
    try:
        case = json.loads(Path(path).read_text())
        keys = ("name", "kind", "corner", "check", "victim", "analysis")
        if full:
            keys += ("aggressors", "couplings")
        for key in keys:
            if key not in case:
                raise CaseError(f"{path}: no '{key}'")
        if case["kind"] not in ("delay", "glitch") or case["corner"] not in kit_spice.CORNERS:
            raise CaseError(f"{path}: kind {case['kind']} or corner {case['corner']} not understood")
        if case["check"] not in ("setup", "hold", "glitch") or (case["kind"] == "glitch") != (case["check"] == "glitch"):
            raise CaseError(f"{path}: check {case['check']} does not go with kind {case['kind']}")
        model_figure(case)
        if not full:
            return case
        for net in [case["victim"]] + case["aggressors"]:
            for key in ("driver", "driver_node", "rc", "receivers"):
                if key not in net:
                    raise CaseError(f"{path}: net {net.get('net')} has no '{key}'")
            for key in ("cell", "input", "output", "input_slew_ps"):
                if key not in net["driver"]:
                    raise CaseError(f"{path}: driver of {net.get('net')} has no '{key}'")
        for coupling in case["couplings"]:
            if len(coupling) != 4:
                raise CaseError(f"{path}: coupling {coupling} is not [victim_node, net, node, fF]")
        for record in case["aggressors"] + case.get("ramps", []):
            record["windows"] = read_windows(f"{path}: {record.get('net', record.get('node'))}", record)
        alignment = case.get("alignment") or {"kind": "victim" if case["kind"] == "delay" else "reference"}
        if alignment.get("kind") not in ("victim", "reference"):
            raise CaseError(f"{path}: alignment kind {alignment.get('kind')} not understood")
        case["alignment"] = alignment
        return case
    except (json.JSONDecodeError, TypeError, KeyError, AttributeError) as error:
        raise CaseError(f"{path}: {error}") from error


def model_figure(case):
    """The analysis's per-victim figure, which must agree with the judged one where both are given."""
    analysis = case["analysis"]
    if case["kind"] == "delay":
        own, judged, unit = analysis.get("per_victim_ps"), analysis.get("delta_delay_ps"), "ps"
    else:
        own, judged, unit = analysis.get("per_victim_v"), analysis.get("glitch_peak_v"), "V"
    if own is not None and judged is not None and abs(float(own) - float(judged)) > 1e-3:
        raise CaseError(f"{case['name']}: per-victim figure {own} {unit} differs from the judged {judged} {unit}")
    figure = own if own is not None else judged
    return None if figure is None else float(figure)


def uniform_figures(case):
    analysis = case["analysis"]
    uniform = analysis.get("uniform_ps" if case["kind"] == "delay" else "uniform_v")
    if isinstance(uniform, dict):
        return uniform.get("4.0/-1.0"), uniform.get("2/0")
    return uniform, None


def flavour(cell):
    match = re.search(r"_ASAP7_75t_(L|SL|R)$", cell)
    if not match or match.group(1) == "R":
        raise CaseError(f"cell {cell} is not an LVT or SLVT cell of the kit")
    return match.group(1)


# ===========================================================================
# Liberty functions
# ===========================================================================
def parse_function(text):
    """Liberty Boolean expression as a tree of tuples."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    if "".join(tokens) != re.sub(r"\s", "", text):
        raise CaseError(f"function '{text}' not understood")
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def product():
        node = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            node = either()
            if peek() != ")":
                raise CaseError(f"function '{text}' has an open bracket")
            take()
            return node
        if token in ("0", "1"):
            return ("const", token == "1")
        if token and re.match(r"[A-Za-z_]", token):
            return ("var", token)
        raise CaseError(f"function '{text}' not understood at '{token}'")

    tree = either()
    if peek() is not None:
        raise CaseError(f"function '{text}' not understood at '{peek()}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        return bool(values[tree[1]])
    if kind == "not":
        return not evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(branch) for branch in tree[1:]))


def braced(text, start):
    """Text of the group whose opening brace is the first one after `start`."""
    depth = 0
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[start:start + match.end()]
    raise CaseError("a Liberty group is not closed")


@dataclass
class LibertyCell:
    name: str
    pins: dict = field(default_factory=dict)
    register: dict = None
    clock_gate: str = None


class Liberty:
    """Cell functions from the kit's timing libraries, read where they lie."""

    def __init__(self):
        self.texts = {}
        self.cells = {}

    def text(self, path):
        if path not in self.texts:
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as handle:
                self.texts[path] = handle.read()
        return self.texts[path]

    def cell(self, name, corner):
        key = (name, corner)
        if key in self.cells:
            return self.cells[key]
        vt = LIBERTY_VT[flavour(name)]
        for group in LIBERTY_GROUPS:
            paths = sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*"))
            if not paths:
                raise CaseError(f"no {group} {vt} {corner} library in {LIBERTY_DIR}")
            text = self.text(paths[0])
            start = text.find(f"cell ({name})")
            if start >= 0:
                self.cells[key] = self.parse(name, braced(text, start))
                return self.cells[key]
        raise CaseError(f"{name} is in none of the {vt} {corner} libraries")

    @staticmethod
    def parse(name, body):
        cell = LibertyCell(name)
        for match in re.finditer(r"\bpin \((\w+)\)", body):
            block = braced(body, match.start())
            pin = {"direction": None, "function": None}
            for attribute in ("direction", "clock_gate_enable_pin", "clock_gate_test_pin",
                              "clock_gate_clock_pin", "clock_gate_out_pin"):
                found = re.search(rf"\b{attribute} : (\w+);", block)
                if found:
                    pin[attribute] = found.group(1)
            found = re.search(r'\b(?:state_)?function : "([^"]*)";', block)
            if found:
                pin["function"] = found.group(1)
            cell.pins[match.group(1)] = pin
        found = re.search(r"\bff \((\w+),\s*(\w+)\)", body)
        if found:
            block = braced(body, found.start())
            register = {"state": found.group(1), "inverse": found.group(2)}
            for attribute in ("clocked_on", "next_state", "clear", "preset"):
                value = re.search(rf'\b{attribute} : "([^"]*)";', block)
                register[attribute] = value.group(1) if value else None
            cell.register = register
        found = re.search(r"\bclock_gating_integrated_cell : (\w+);", body)
        if found:
            cell.clock_gate = found.group(1)
        return cell


# ===========================================================================
# Driver sensitisation
# ===========================================================================
@dataclass
class Drive:
    """How a driver cell is made to give the case's output edge."""
    cell: str
    kind: str
    input: str
    output: str
    input_rising: bool
    slew_ps: float
    static: dict
    clock_start: float = 0.0
    clock_events: list = field(default_factory=list)
    data_old: dict = field(default_factory=dict)
    data_new: dict = field(default_factory=dict)

    def ramp(self):
        return self.slew_ps / 0.8

    def preset_end(self):
        return PRESET_AT_PS + len(self.clock_events) * (self.ramp() + PRESET_HOLD_PS)

    def settle_ps(self):
        """Earliest start of the main edge."""
        if self.kind == "logic":
            return 0.0
        return self.preset_end() + DATA_RAMP_PS + DATA_SETUP_PS

    def sources(self, start, switching, vdd):
        """PWL text for each driven input pin; the rest are tied to `static`."""
        ramp = self.ramp()
        first, last = (0.0, vdd) if self.input_rising else (vdd, 0.0)
        if self.kind == "logic":
            if switching and start < 5.0:
                raise CaseError(f"{self.cell}: input ramp at {start:.0f} ps starts before the deck settles")
            points = [(0.0, first)] + ([(start, first), (start + ramp, last)] if switching else [])
            return {self.input: pwl_text(points)}
        level = self.clock_start * vdd
        points, moment = [(0.0, level)], PRESET_AT_PS
        for target in self.clock_events:
            points += [(moment, level), (moment + ramp, target * vdd)]
            level, moment = target * vdd, moment + ramp + PRESET_HOLD_PS
        if switching:
            if start < self.settle_ps() - 1e-6:
                raise CaseError(f"{self.cell}: main edge at {start:.0f} ps comes before its preset sequence ends")
            points += [(start, first), (start + ramp, last)]
        waves = {self.input: pwl_text(points)}
        change = self.preset_end()
        for pin, old in self.data_old.items():
            new = self.data_new[pin] if switching else old
            waves[pin] = pwl_text([(0.0, old * vdd), (change, old * vdd), (change + DATA_RAMP_PS, new * vdd)])
        return waves


def pwl_text(points):
    if len(points) == 1:
        return f"DC {points[0][1]:.6g}"
    return "PWL(" + " ".join(f"{t:.3f}p {v:.6g}" for t, v in points) + ")"


def inputs_of(cell):
    return sorted(pin for pin, data in cell.pins.items() if data["direction"] == "input")


def sensitise(liberty, net, edge, corner):
    """Drive for one net's driver: side values from the Liberty function, sense from the function."""
    driver = net["driver"]
    name, pin, output = driver["cell"], driver["input"], driver["output"]
    cell = liberty.cell(name, corner)
    if output not in cell.pins or cell.pins[output]["direction"] != "output":
        raise CaseError(f"{name} has no output pin {output}")
    inputs = inputs_of(cell)
    if pin not in inputs:
        raise CaseError(f"{name} has no input pin {pin}")
    given = {key: int(bool(value)) for key, value in (driver.get("side_inputs") or {}).items()}
    unknown = set(given) - set(inputs)
    if unknown:
        raise CaseError(f"{name}: side inputs {sorted(unknown)} are not inputs of the cell")
    rising = edge == "rise"
    slew = float(driver["input_slew_ps"])
    function = cell.pins[output]["function"]
    if function is None:
        raise CaseError(f"{name}: pin {output} has no function in the library")
    tree = parse_function(function)

    # Combinational cell
    if cell.register is None and cell.clock_gate is None:
        if not variables(tree) <= set(inputs):
            raise CaseError(f"{name}: function '{function}' of {output} names pins that are not inputs")
        others = [other for other in inputs if other != pin]
        free = [other for other in others if other not in given]
        for values in itertools.product((0, 1), repeat=len(free)):
            side = dict(given, **dict(zip(free, values)))
            low, high = evaluate(tree, dict(side, **{pin: 0})), evaluate(tree, dict(side, **{pin: 1}))
            if low != high:
                inverting = not high
                return Drive(name, "logic", pin, output, rising != inverting, slew, side)
        raise CaseError(f"{name}: no side-input values make {output} follow {pin} in '{function}'")

    # Clock gate: enable high, test enable low, the clock ramps
    if cell.clock_gate is not None:
        if not cell.clock_gate.startswith("latch_posedge"):
            raise CaseError(f"{name}: clock gate type {cell.clock_gate} is not handled")
        clock = [p for p in inputs if cell.pins[p].get("clock_gate_clock_pin") == "true"]
        if clock != [pin]:
            raise CaseError(f"{name}: the case drives {pin}, the clock pin is {clock}")
        static = {}
        for other in inputs:
            if cell.pins[other].get("clock_gate_enable_pin") == "true":
                static[other] = 1
            elif cell.pins[other].get("clock_gate_test_pin") == "true":
                static[other] = 0
        static.update(given)
        if set(static) != set(inputs) - {pin}:
            raise CaseError(f"{name}: inputs {sorted(set(inputs) - {pin} - set(static))} have no level")
        states = sorted(variables(tree) - {pin})
        low = evaluate(tree, dict({state: 1 for state in states}, **{pin: 0}))
        high = evaluate(tree, dict({state: 1 for state in states}, **{pin: 1}))
        if low == high:
            raise CaseError(f"{name}: {output} does not follow {pin} with the gate open")
        input_rising = rising != (not high)
        # The latch is open while the clock is low, so the gate is opened
        # there first; a falling edge needs the clock raised beforehand.
        events = [] if input_rising else [1]
        return Drive(name, "clock_gate", pin, output, input_rising, slew, static, 0.0, events)

    # Register: a preset clock edge stores the old level, the main edge the new one
    register = cell.register
    clock_tree = parse_function(register["clocked_on"])
    if variables(clock_tree) != {pin}:
        raise CaseError(f"{name}: the case drives {pin}, the register is clocked on '{register['clocked_on']}'")
    active_rising = evaluate(clock_tree, {pin: 1})
    next_tree = parse_function(register["next_state"])
    guards = [parse_function(register[key]) for key in ("clear", "preset") if register[key]]
    data = [other for other in inputs if other != pin]
    fixed = dict(given)
    if "SE" in data:
        fixed.setdefault("SE", 0)
    free = [other for other in data if other not in fixed]
    new_level, old_level = int(rising), int(not rising)
    olds, news = [], []
    for values in itertools.product((0, 1), repeat=len(free)):
        levels = dict(fixed, **dict(zip(free, values)))
        if any(evaluate(guard, levels) for guard in guards):
            continue
        state = evaluate(next_tree, levels)
        out = evaluate(tree, {register["state"]: state, register["inverse"]: not state})
        (news if out == new_level else olds).append(levels)
    if not news or not olds:
        raise CaseError(f"{name}: no data values give both levels at {output}")
    new = news[0]
    old = min(olds, key=lambda levels: sum(levels[p] != new[p] for p in data))
    static = {p: new[p] for p in data if old[p] == new[p]}
    changing = [p for p in data if old[p] != new[p]]
    start = 0.0 if active_rising else 1.0
    return Drive(name, "register", pin, output, active_rising, slew, static, start, [1 - start, start],
                 {p: old[p] for p in changing}, {p: new[p] for p in changing})


# ===========================================================================
# Netlist of one case
# ===========================================================================
class Circuit:
    """Case netlist with each aggressor switching at its own time, quiet, or grounded as k times C."""

    def __init__(self, case, kits, liberty, work):
        self.case = case
        self.kits = kits
        self.corner = kit_spice.CORNERS[case["corner"]]
        victim = case["victim"]
        victim_edge = victim["driver"].get("edge", victim.get("edge"))
        if victim_edge not in ("rise", "fall"):
            raise CaseError(f"{case['name']}: victim edge {victim_edge} not understood")
        self.victim_rising = victim_edge == "rise"
        self.victim_drive = sensitise(liberty, victim, victim_edge, case["corner"])
        self.aggressor_drives = []
        for aggressor in case["aggressors"]:
            if aggressor.get("edge") not in ("rise", "fall"):
                raise CaseError(f"{case['name']}: aggressor {aggressor.get('net')} has no edge")
            self.aggressor_drives.append(sensitise(liberty, aggressor, aggressor["edge"], case["corner"]))
        for ramp in case.get("ramps", []):
            if ramp.get("edge") not in ("rise", "fall"):
                raise CaseError(f"{case['name']}: ramp at {ramp.get('node')} has no edge")
        self.names = {aggressor["net"]: f"a{index}" for index, aggressor in enumerate(case["aggressors"])}
        for _, net, _, _ in case["couplings"]:
            if net not in self.names:
                raise CaseError(f"{case['name']}: coupling to {net}, which is not an aggressor")

        self.start = max(drive.settle_ps() for drive in [self.victim_drive] + self.aggressor_drives) + EARLIEST_PS
        self.widest_ramp = max([float(ramp["slew_ps"]) / 0.8 for ramp in case.get("ramps", [])] + [0.0])

        cells = {"L": set(), "SL": set()}
        for net in [victim] + case["aggressors"]:
            cells[flavour(net["driver"]["cell"])].add(net["driver"]["cell"])
            for receiver in net["receivers"]:
                if receiver.get("cell"):
                    cells[flavour(receiver["cell"])].add(receiver["cell"])
        self.libraries = [kit_spice.library_file(work, kits[name], names) for name, names in cells.items() if names]

    def instance(self, label, cell, connections):
        pins = self.kits[flavour(cell)].pins(cell)
        words = []
        for pin in pins:
            if pin == "VDD":
                words.append("vdd")
            elif pin == "VSS":
                words.append("0")
            elif pin in connections:
                words.append(connections[pin])
            else:
                raise CaseError(f"{label}: pin {pin} of {cell} has no connection")
        return f"x{label} {' '.join(words)} {cell}"

    def net_lines(self, prefix, net, drive, start, switching):
        """RC network, driver and receivers of one net."""
        vdd = self.corner.vdd
        lines = []
        connections = {drive.output: node_name(prefix, net["driver_node"])}
        for pin, wave in drive.sources(start, switching, vdd).items():
            node = f"{prefix}in" if pin == drive.input else f"{prefix}pin{pin.lower()}"
            lines.append(f"v{prefix}_{pin.lower()} {node} 0 {wave}")
            connections[pin] = node
        for pin, level in drive.static.items():
            connections[pin] = "vdd" if level else "0"
        for pin in self.kits[flavour(drive.cell)].pins(drive.cell):
            if pin not in connections and pin not in ("VDD", "VSS"):
                connections[pin] = f"{prefix}drv_{pin.lower()}"
                lines.append(f"c{prefix}drv_{pin.lower()} {prefix}drv_{pin.lower()} 0 0.2f")
        lines.append(self.instance(f"{prefix}drv", drive.cell, connections))
        for index, (a, b, ohm) in enumerate(net["rc"]["res"]):
            lines.append(f"r{prefix}_{index} {node_name(prefix, a)} {node_name(prefix, b)} {max(float(ohm), 1e-3)}")
        for index, (a, farad) in enumerate(net["rc"]["cap"]):
            lines.append(f"c{prefix}_{index} {node_name(prefix, a)} 0 {float(farad)}f")
        for index, receiver in enumerate(net["receivers"]):
            node = node_name(prefix, receiver["node"])
            if not receiver.get("cell"):
                lines.append(f"c{prefix}load{index} {node} 0 {float(receiver['load_ff'])}f")
                continue
            cell = receiver["cell"]
            pins = self.kits[flavour(cell)].pins(cell)
            receiver_connections = {}
            for pin in pins:
                if pin == receiver["pin"]:
                    receiver_connections[pin] = node
                elif pin in OUTPUT_PINS:
                    receiver_connections[pin] = f"{prefix}r{index}_{pin.lower()}"
                    lines.append(f"c{prefix}r{index}_{pin.lower()} {prefix}r{index}_{pin.lower()} 0 0.2f")
                else:
                    receiver_connections[pin] = "0"
            lines.append(self.instance(f"{prefix}rcv{index}", cell, receiver_connections))
        return lines

    def earliest_start(self, offset):
        """Victim ramp start that lets every ramp of a deck at `offset` begin after the presets.

        Quiet time before the ramps costs as much as any other time
        at the largest step, so each deck starts no earlier than this.
        """
        floor = [self.victim_drive.settle_ps() + EARLIEST_PS]
        floor += [drive.settle_ps() + EARLIEST_PS - offset for drive in self.aggressor_drives]
        floor.append(EARLIEST_PS + self.widest_ramp / 2 - offset - RAMP_LAG_PS)
        return max(floor)

    def deck(self, victim_switching, aggressor_starts=None, ramp_middles=None, factor=None, end_ps=None,
             victim_start=None):
        """Starts of the aggressor input ramps and middles of the ramps in ps, None where held quiet.

        With `factor` the aggressors are left out and every coupling goes
        to ground as factor times its capacitance.
        """
        case = self.case
        victim = case["victim"]
        count = len(case["aggressors"])
        ramps = case.get("ramps", [])
        aggressor_starts = aggressor_starts or [None] * count
        ramp_middles = ramp_middles or [None] * len(ramps)
        lines = [kit_spice.deck_header(f"* crosstalk case {case['name']}", self.corner, *self.libraries) + SOLVER_OPTIONS]
        lines.append(f"vsupply vdd 0 {self.corner.vdd}")
        victim_start = self.start if victim_start is None else victim_start
        lines += self.net_lines("v", victim, self.victim_drive, victim_start, victim_switching)
        # A register or clock gate driver holds a latch whose two states
        # both solve the operating point. With nothing to pick one, the
        # solver could settle at neither and stop on a singular matrix at a
        # node of the latch, through gmin and source stepping alike (case50
        # of release 1.4 at an aggressor's driver, and an SDFHx3 aggressor
        # of a glitch case at FF on the development build of release 1.5).
        # Every driver's output therefore starts from the level that it
        # holds before its edge, which the presets store.
        starts = {node_name("v", victim["driver_node"]): 0.0 if self.victim_rising else self.corner.vdd}
        if factor is None:
            for index, (aggressor, drive) in enumerate(zip(case["aggressors"], self.aggressor_drives)):
                start = aggressor_starts[index]
                lines += self.net_lines(f"a{index}", aggressor, drive, self.start if start is None else start,
                                        start is not None)
                starts[node_name(f"a{index}", aggressor["driver_node"])] = \
                    0.0 if aggressor["edge"] == "rise" else self.corner.vdd
        lines.append(".nodeset " + " ".join(f"v({node})={level:g}" for node, level in starts.items()))
        for index, (victim_node, net, node, farad) in enumerate(case["couplings"]):
            a = node_name("v", victim_node)
            if factor is None:
                lines.append(f"cx{index} {a} {node_name(self.names[net], node)} {float(farad)}f")
            elif factor != 0:
                lines.append(f"cx{index} {a} 0 {factor * float(farad)}f")
        # Couplings to aggressors that are not drawn as cells (the bus
        # wires, and nets whose drivers the deck does not model) switch as
        # ideal full-swing ramps. Ramps with the same edge, slew and time
        # share one source, which keeps cases with a thousand ramps small.
        vdd = self.corner.vdd
        sources = {}
        for index, ramp in enumerate(ramps):
            a = node_name("v", ramp["node"])
            farad = float(ramp["ff"])
            if factor is None:
                first, last = (0.0, vdd) if ramp["edge"] == "rise" else (vdd, 0.0)
                middle = ramp_middles[index]
                if middle is None:
                    wave = f"DC {first}"
                else:
                    full = float(ramp["slew_ps"]) / 0.8
                    wave = pwl_text([(0.0, first), (middle - full / 2, first), (middle + full / 2, last)])
                if wave not in sources:
                    sources[wave] = f"ramp{len(sources)}"
                    lines.append(f"v{sources[wave]} {sources[wave]} 0 {wave}")
                lines.append(f"cramp{index} {a} {sources[wave]} {farad}f")
            elif factor != 0:
                lines.append(f"cramp{index} {a} 0 {factor * farad}f")
        other = float(case.get("other_coupling_ff", 0.0))
        if other > 0:
            nodes = [a for a, _ in victim["rc"]["cap"]] or [victim["driver_node"]]
            for index, node in enumerate(nodes):
                lines.append(f"cother{index} {node_name('v', node)} 0 {other / len(nodes)}f")
        saves = ["vin", node_name("v", victim["driver_node"])] + [node_name("v", r["node"]) for r in victim["receivers"]]
        for index, aggressor in enumerate(case["aggressors"]):
            saves += [f"a{index}in", node_name(f"a{index}", aggressor["driver_node"])]
        lines.append(".save " + " ".join(f"v({s})" for s in dict.fromkeys(saves)))
        lines.append(f".tran 0.5p {end_ps or self.end_ps():.0f}p 0 2p")
        lines.append(".end")
        self.check_dc_paths(lines)
        return "\n".join(lines) + "\n"

    def check_dc_paths(self, lines):
        """Every node must reach ground through resistors, sources or a cell's output.

        A node that meets only capacitors or cell inputs has no operating
        point, and the simulator stops on a singular matrix there.
        """
        parent = {}

        def find(node):
            parent.setdefault(node, node)
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        def join(a, b):
            parent[find(a)] = find(b)

        for line in lines:
            words = line.split()
            if not words or words[0][0] in ".*":
                continue
            kind = words[0][0].lower()
            if kind in "rv":
                join(words[1], words[2])
            elif kind == "c":
                find(words[1])
                find(words[2])
            elif kind == "x":
                cell = words[-1]
                for pin, node in zip(self.kits[flavour(cell)].pins(cell), words[1:-1]):
                    if pin in OUTPUT_PINS or pin in ("VDD", "VSS"):
                        join(node, "0")
                    else:
                        find(node)
        floating = sorted(node for node in parent if find(node) != find("0"))
        if floating:
            more = f" and {len(floating) - 3} more" if len(floating) > 3 else ""
            raise CaseError(f"{self.case['name']}: nodes {', '.join(floating[:3])}{more} have no DC path to ground, "
                            f"only capacitors or cell inputs")

    def end_ps(self, victim_start=None):
        stage = float(self.case["analysis"].get("stage_delay_ps") or 100.0)
        return (self.start if victim_start is None else victim_start) + 200.0 + 4.0 * max(stage, 50.0)


# ===========================================================================
# Measurements
# ===========================================================================
def crossings(time_ps, wave, level, rising):
    if rising:
        index = np.where((wave[:-1] < level) & (wave[1:] >= level))[0]
    else:
        index = np.where((wave[:-1] > level) & (wave[1:] <= level))[0]
    return [time_ps[i] + (level - wave[i]) * (time_ps[i + 1] - time_ps[i]) / (wave[i + 1] - wave[i])
            for i in index]


def input_crossing(circuit, vectors):
    """The victim's main input edge at 50 %, after any preset clock edges."""
    time_ps = vectors["time"] * 1e12
    found = [t for t in crossings(time_ps, vectors["vin"], circuit.corner.vdd / 2, circuit.victim_drive.input_rising)
             if t >= circuit.victim_drive.settle_ps() - 1.0]
    if not found:
        raise CaseError(f"{circuit.case['name']}: the victim input never crosses 50 %")
    return found[0]


def stage_delays(circuit, vectors, last):
    """Driver input 50 % to each receiver pin 50 %; `last` takes the final crossing of a noisy edge."""
    case = circuit.case
    time_ps = vectors["time"] * 1e12
    start = input_crossing(circuit, vectors)
    delays = {}
    for receiver in case["victim"]["receivers"]:
        node = node_name("v", receiver["node"])
        found = [t for t in crossings(time_ps, vectors[node], circuit.corner.vdd / 2, circuit.victim_rising)
                 if t > start]
        if not found:
            raise CaseError(f"{case['name']}: receiver node {receiver['node']} never crosses 50 %")
        delays[receiver["node"]] = (found[-1] if last else found[0]) - start
    return delays


def output_time(circuit, vectors, prefix, net, rising, after):
    time_ps = vectors["time"] * 1e12
    node = node_name(prefix, net["driver_node"])
    found = [t for t in crossings(time_ps, vectors[node], circuit.corner.vdd / 2, rising) if t > after]
    if not found:
        raise CaseError(f"{circuit.case['name']}: driver output of {net.get('net')} never crosses 50 %")
    return found[0]


def glitch_measure(circuit, vectors, from_ps):
    """Peak away from the held level and full width at half that peak, per receiver node."""
    vdd = circuit.corner.vdd
    time_ps = vectors["time"] * 1e12
    held_high = not circuit.victim_rising
    results = {}
    window = time_ps >= from_ps
    for receiver in circuit.case["victim"]["receivers"]:
        wave = vectors[node_name("v", receiver["node"])]
        excursion = (vdd - wave) if held_high else wave
        excursion = np.where(window, excursion, 0.0)
        peak = float(excursion.max())
        above = np.where(excursion >= peak / 2)[0]
        width = float(time_ps[above[-1]] - time_ps[above[0]]) if peak > 1e-4 and len(above) else 0.0
        results[receiver["node"]] = (peak, width)
    return results


# ===========================================================================
# Window gating
# ===========================================================================
def allowed(windows, relative):
    return windows is None or any(lo - WINDOW_SLACK_PS <= relative <= hi + WINDOW_SLACK_PS for lo, hi in windows)


class Gating:
    """Which aggressors and ramps switch at an offset, from their windows.

    `lead` holds, per aggressor and ramp, its transition time relative to
    the alignment point at offset 0, so that at offset o it lies at
    lead + o.
    """

    def __init__(self, windows, lead):
        self.windows = windows
        self.lead = lead

    def mask(self, offset):
        return [allowed(windows, lead + offset) for windows, lead in zip(self.windows, self.lead)]

    def extra_offsets(self, grid):
        """Middles of windows that no grid offset falls in, within the grid's span."""
        extra = []
        for windows, lead in zip(self.windows, self.lead):
            for lo, hi in windows or []:
                low, high = lo - lead, hi - lead
                if high < min(grid) or low > max(grid):
                    continue
                if not any(low - WINDOW_SLACK_PS <= g <= high + WINDOW_SLACK_PS for g in grid):
                    extra.append(float(np.clip((low + high) / 2, min(grid), max(grid))))
        return extra

    def edges_near(self, centre, reach):
        edges = []
        for windows, lead in zip(self.windows, self.lead):
            for lo, hi in windows or []:
                edges += [edge - lead for edge in (lo, hi) if abs(edge - lead - centre) <= reach]
        return edges

    def span(self):
        """Offsets covered by finite windows, within the offset limit."""
        bounds = [edge - lead for windows, lead in zip(self.windows, self.lead) for pair in windows or [] for edge in pair]
        if not bounds:
            return None
        return max(min(bounds), -OFFSET_LIMIT_PS), min(max(bounds), OFFSET_LIMIT_PS)


def unique_offsets(offsets, done=()):
    seen = {round(float(o), 3) for o in done}
    kept = []
    for offset in sorted(float(o) for o in offsets):
        key = round(offset, 3)
        if key not in seen:
            seen.add(key)
            kept.append(key)
    return kept


# ===========================================================================
# Case runs
# ===========================================================================
class Runner:
    """ngspice runs shared by every case, at most `jobs` processes at once.

    ngspice keeps a second thread as busy as its first, so with `cpus`
    each run is pinned to one of them; the calling thread takes the CPU
    and the ngspice child inherits it.
    """

    def __init__(self, jobs, cpus=None):
        self.jobs = jobs
        self.slots = queue.Queue()
        for index in range(jobs):
            self.slots.put(cpus[index % len(cpus)] if cpus else None)

    def one(self, job):
        cpu = self.slots.get()
        try:
            if cpu is not None:
                os.sched_setaffinity(0, {cpu})
            return kit_spice.run_ngspice(*job)
        finally:
            self.slots.put(cpu)

    def all(self, jobs):
        with ThreadPoolExecutor(max_workers=self.jobs) as pool:
            return list(pool.map(self.one, jobs))


def aggressor_leads(circuit, runner, folder):
    """Delay from each aggressor's input ramp start to its driver output 50 %, victim held."""
    case = circuit.case
    count = len(case["aggressors"])
    vectors = runner.one((folder / "timing", circuit.deck(False, [circuit.start] * count)))
    delays = []
    for index, aggressor in enumerate(case["aggressors"]):
        delays.append(output_time(circuit, vectors, f"a{index}", aggressor, aggressor["edge"] == "rise",
                                  circuit.start) - circuit.start)
    return delays


def case_windows(case):
    """Windows of the aggressors, then of the ramps, relative to the case's alignment point."""
    alignment = case["alignment"]
    shift = 0.0
    if case["kind"] == "delay" and alignment["kind"] == "reference":
        if alignment.get("victim_t50_ps") is None:
            raise CaseError(f"{case['name']}: a delay case aligned to a reference needs victim_t50_ps")
        shift = float(alignment.get("reference_ps") or 0.0) - float(alignment["victim_t50_ps"])
    records = case["aggressors"] + case.get("ramps", [])
    return [None if r["windows"] is None else [(lo + shift, hi + shift) for lo, hi in r["windows"]] for r in records]


def run_delay_case(circuit, runner, work):
    case = circuit.case
    folder = Path(work) / "cases" / case["name"]
    setup = case["check"] == "setup"
    pick = max if setup else min
    count = len(case["aggressors"])
    ramps = case.get("ramps", [])
    windows = case_windows(case)

    # Quiet victim and aggressor timing
    quiet_vectors = runner.one((folder / "quiet", circuit.deck(True)))
    quiet = stage_delays(circuit, quiet_vectors, setup)
    victim_start = input_crossing(circuit, quiet_vectors)
    victim_t50 = output_time(circuit, quiet_vectors, "v", case["victim"], circuit.victim_rising, victim_start)
    delays = aggressor_leads(circuit, runner, folder) if count else []
    runs = 2 if count else 1
    lead = [circuit.start + d - victim_t50 for d in delays]
    lead += [circuit.start + RAMP_LAG_PS - victim_t50] * len(ramps)
    gating = Gating(windows, lead)
    centre = -5.0 * round(float(np.median(lead[:count] or lead or [0.0])) / 5.0)
    slowest = max(delays + [RAMP_LAG_PS])

    def sweep(offsets, tag):
        jobs, masks = [], []
        for offset in offsets:
            mask = gating.mask(offset)
            if not any(mask):
                continue
            begin = circuit.earliest_start(offset)
            starts = [begin + offset if on else None for on in mask[:count]]
            middles = [begin + offset + RAMP_LAG_PS if on else None for on in mask[count:]]
            end = max(circuit.end_ps(begin), begin + offset + slowest + 200.0)
            deck = circuit.deck(True, starts, middles, end_ps=end, victim_start=begin)
            jobs.append((folder / f"{tag}_{offset:+.3f}", deck))
            masks.append((offset, mask))
        results = runner.all(jobs)
        out = []
        for (offset, mask), vectors in zip(masks, results):
            delays_now = stage_delays(circuit, vectors, setup)
            deltas = {node: delays_now[node] - quiet[node] for node in delays_now}
            out.append((offset, mask, delays_now, deltas))
        return out

    def worst(items):
        return pick(items, key=lambda item: pick(item[3].values()))

    grid = list(centre + OFFSETS_PS)
    tried = unique_offsets(grid + gating.extra_offsets(grid))
    swept = sweep(tried, "offset")

    # A worst case at either end of the grid widens it
    for _ in range(EXTEND_ROUNDS):
        if not swept:
            break
        best = worst(swept)[0]
        done = [item[0] for item in swept]
        if best == max(done) and best >= max(grid) - 1e-6:
            more = [max(grid) + step for step in np.arange(5.0, EXTEND_PS + 0.1, 5.0)]
        elif best == min(done) and best <= min(grid) + 1e-6:
            more = [min(grid) - step for step in np.arange(5.0, EXTEND_PS + 0.1, 5.0)]
        else:
            break
        grid += more
        more = unique_offsets(more, tried)
        tried += more
        swept += sweep(more, "offset")

    if swept:
        best = worst(swept)[0]
        near = [best + step for step in REFINE_PS] + gating.edges_near(best, 10.0)
        near = [o for o in near if min(grid) - 5.0 <= o <= max(grid) + 5.0]
        fine = unique_offsets(near, tried)
        tried += fine
        swept += sweep(fine, "refine")
        offset, mask, worst_delays, deltas = worst(swept)
        worst_node = pick(deltas, key=deltas.get)
        spice_delta = deltas[worst_node]
    else:
        offset, mask, worst_delays, worst_node, spice_delta = None, [], dict(quiet), None, 0.0
    pruned = len(tried) - len(swept)
    runs += len(swept)

    result = {
        "name": case["name"], "kind": "delay", "check": case["check"], "corner": case["corner"],
        "net": case["victim"].get("net"), "driver_cell": circuit.victim_drive.cell,
        "driver_kind": circuit.victim_drive.kind, "driver_input": circuit.victim_drive.input,
        "side_inputs": circuit.victim_drive.static,
        "receiver": worst_node, "spice_delta_ps": round(spice_delta, 3),
        "quiet_delay_ps": None if worst_node is None else round(quiet[worst_node], 3),
        "worst_delay_ps": None if worst_node is None else round(worst_delays[worst_node], 3),
        "worst_offset_ps": offset, "victim_t50_ps": round(victim_t50 - victim_start, 3),
        "aggressor_delays_ps": [round(d, 3) for d in delays], "offset_centre_ps": centre,
        "switching_at_worst": [name for name, on in zip([a["net"] for a in case["aggressors"]], mask[:count]) if on],
        "ramps_at_worst": sum(mask[count:]) if mask else 0,
        "runs": runs, "pruned_offsets": pruned,
        "quiet_delays_ps": {k: round(v, 3) for k, v in quiet.items()},
        "worst_delays_ps": {k: round(v, 3) for k, v in worst_delays.items()},
    }

    # Effective factor, only where the case file states the analysis's factor
    factor = case["analysis"].get("factor")
    if isinstance(factor, (int, float)) and worst_node is not None:
        grid = FACTORS[case["check"]]
        jobs = [(folder / f"factor_{k:+.2f}", circuit.deck(True, factor=float(k))) for k in grid]
        grounded = [stage_delays(circuit, vectors, setup)[worst_node] for vectors in runner.all(jobs)]
        effective = effective_factor(grid, grounded, worst_delays[worst_node])
        result["runs"] += len(jobs)
        result["effective_factor"] = None if effective is None else round(effective, 3)
        result["grounded_delay_ps"] = {f"{k:+.2f}": round(d, 3) for k, d in zip(grid, grounded)}
    return result


def effective_factor(factors, delays, target):
    """Linear interpolation of k on the grounded delays; None if the target is off the grid."""
    delays = np.asarray(delays)
    for index in range(len(factors) - 1):
        low, high = delays[index], delays[index + 1]
        if min(low, high) <= target <= max(low, high) and high != low:
            return float(factors[index] + (target - low) * (factors[index + 1] - factors[index]) / (high - low))
    return None


def run_glitch_case(circuit, runner, work):
    case = circuit.case
    folder = Path(work) / "cases" / case["name"]
    count = len(case["aggressors"])
    ramps = case.get("ramps", [])
    gating = Gating(case_windows(case), [0.0] * (count + len(ramps)))

    # Every aggressor's transition lands on the reference plus the offset,
    # so each input ramp starts its own driver delay earlier.
    delays = aggressor_leads(circuit, runner, folder)
    measure_from = circuit.start - 20.0
    end = circuit.start + max(delays + [0.0]) + 300.0
    quiet = glitch_measure(circuit, runner.one((folder / "quiet", circuit.deck(False, end_ps=end))), measure_from)
    runs = 2

    def sweep(offsets, tag):
        jobs, masks = [], []
        for offset in offsets:
            mask = gating.mask(offset)
            if not any(mask):
                continue
            leads = [d for d, on in zip(delays, mask[:count]) if on] + [circuit.widest_ramp / 2, 0.0]
            reference = circuit.start + max(leads) - offset
            starts = [reference + offset - d if on else None for d, on in zip(delays, mask[:count])]
            middles = [reference + offset if on else None for on in mask[count:]]
            deck = circuit.deck(False, starts, middles, end_ps=reference + offset + 300.0)
            jobs.append((folder / f"{tag}_{offset:+.3f}", deck))
            masks.append((offset, mask))
        results = runner.all(jobs)
        return [(offset, mask, glitch_measure(circuit, vectors, measure_from))
                for (offset, mask), vectors in zip(masks, results)]

    grid = list(GLITCH_OFFSETS_PS)
    span = gating.span()
    if span:
        grid += list(np.arange(10.0 * np.floor(span[0] / 10.0), span[1] + 0.1, 10.0))
    grid = [o for o in grid if -OFFSET_LIMIT_PS <= o <= OFFSET_LIMIT_PS]
    coarse_offsets = unique_offsets(grid + gating.extra_offsets(grid))
    swept = sweep(coarse_offsets, "offset")
    pruned = len(coarse_offsets) - len(swept)
    if swept:
        best = max(swept, key=lambda item: max(p for p, _ in item[2].values()))
        near = [best[0] + step for step in REFINE_PS] + gating.edges_near(best[0], 10.0)
        near = [o for o in near if -OFFSET_LIMIT_PS <= o <= OFFSET_LIMIT_PS]
        fine_offsets = unique_offsets(near, coarse_offsets)
        fine = sweep(fine_offsets, "refine")
        pruned += len(fine_offsets) - len(fine)
        swept += fine
        offset, mask, measured = max(swept, key=lambda item: max(p for p, _ in item[2].values()))
    else:
        offset, mask, measured = None, [], quiet
    runs += len(swept)
    worst_node = max(measured, key=lambda node: measured[node][0])
    peak, width = measured[worst_node]
    return {
        "name": case["name"], "kind": "glitch", "check": case["check"], "corner": case["corner"],
        "net": case["victim"].get("net"), "driver_cell": circuit.victim_drive.cell,
        "driver_kind": circuit.victim_drive.kind, "driver_input": circuit.victim_drive.input,
        "side_inputs": circuit.victim_drive.static,
        "receiver": worst_node, "spice_peak_v": round(peak, 5), "spice_width_ps": round(width, 2),
        "quiet_peak_v": round(quiet[worst_node][0], 5), "worst_offset_ps": offset,
        "aggressor_delays_ps": [round(d, 3) for d in delays],
        "switching_at_worst": [name for name, on in zip([a["net"] for a in case["aggressors"]], mask[:count]) if on],
        "ramps_at_worst": sum(mask[count:]) if mask else 0,
        "runs": runs, "pruned_offsets": pruned,
        "peaks_v": {node: [round(p, 5), round(w, 2)] for node, (p, w) in measured.items()},
    }


# ===========================================================================
# Judging and summary
# ===========================================================================
def spice_figure(result):
    return result["spice_delta_ps"] if result["kind"] == "delay" else result["spice_peak_v"]


def bound_misses(case, result):
    """(place, figure, unit, larger_is_worse, text) for each place where the
    analysis does not cover SPICE. The figure of a delay or glitch is SPICE's
    excess over the analysis, and that of a factor the factor SPICE implies."""
    name = case["name"]
    for key in ("kind", "check", "corner"):
        if result.get(key) != case[key]:
            return [(name, None, None, True, f"{name}: the stored result has {key} {result.get(key)}, "
                                             f"the case file {case[key]}")]
    model = model_figure(case)
    spice = spice_figure(result)
    if model is None:
        return [(name, None, None, True, f"{name}: the case file gives no figure of the analysis")]
    misses = []
    if case["check"] == "setup" and model < spice:
        misses.append((name, round(spice - model, 2), "ps", True,
                       f"{name}: analysis delta {model:.2f} ps is below SPICE {spice:.2f} ps"))
    elif case["check"] == "hold" and model > spice:
        misses.append((name, round(model - spice, 2), "ps", True,
                       f"{name}: analysis speed-up {model:.2f} ps is short of SPICE {spice:.2f} ps"))
    elif case["check"] == "glitch" and model < spice:
        misses.append((name, round(1000 * (spice - model), 1), "mV", True,
                       f"{name}: analysis glitch {model:.4f} V is below SPICE {spice:.4f} V"))

    # A case file that states a uniform factor must cover the factor that
    # SPICE implies for its couplings: above it for setup, below for hold.
    used = case["analysis"].get("factor")
    if case["kind"] == "delay" and isinstance(used, (int, float)):
        factor = result.get("effective_factor")
        if factor is None:
            misses.append((f"{name} factor", None, None, True,
                           f"{name}: the effective factor lies off the grid or was not found"))
        elif (case["check"] == "setup" and factor > used) or (case["check"] == "hold" and factor < used):
            misses.append((f"{name} factor", round(factor, 2), "factor", case["check"] == "setup",
                           f"{name}: SPICE implies a factor of {factor:.2f}, the analysis uses {used:.2f}"))
    return misses


def read_rows(path, design):
    """The design's entries of the pending row crosstalk_calibration."""
    if not path:
        return {}
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
    import pending_rows
    try:
        return pending_rows.design_entries(path, "crosstalk_calibration", design), pending_rows.worse
    except pending_rows.RowError as error:
        raise CaseError(str(error))


def judge(pairs, rows, design):
    """Coverage per case, the lines to print and the exit status. A miss
    stands as pending only under its entry in the row crosstalk_calibration,
    and only as far as the entry's figure; an entry that names no miss fails."""
    entries, worse = rows if rows else ({}, None)
    lines, covered, status, named = [], {}, 0, set()
    for case, result in pairs:
        misses = bound_misses(case, result)
        state = "yes"
        for place, figure, unit, larger_is_worse, text in misses:
            if figure is None or place not in entries:
                lines.append(f"BOUND {text}" + ("" if figure is None else
                                                f", with no entry {design} {place} in the row crosstalk_calibration"))
                state, status = "no", 1
                continue
            named.add(place)
            bound, bound_unit = entries[place]
            if bound_unit != unit or worse(figure, bound, unit, larger_is_worse):
                lines.append(f"BOUND {text}, {figure} {unit} against the pending row's {bound} {bound_unit}")
                state, status = "no", 1
            else:
                lines.append(f"PENDING {text}, {figure} {unit} within the pending row's {bound} {unit}")
                state = "pending" if state == "yes" else state
        covered[case["name"]] = state
    for place in sorted(set(entries) - named):
        lines.append(f"BOUND the entry {design} {place} of the row crosstalk_calibration names no miss")
        status = 1
    return covered, lines, status


def summary_table(pairs, covered):
    def text(value, form):
        return "-" if value is None else form.format(float(value))

    header = ["case", "check", "corner", "net", "driver", "unit", "spice", "per_victim", "uniform_4.0/-1.0",
              "uniform_2/0", "covered"]
    rows = []
    worst = {}
    for case, result in pairs:
        delay = case["kind"] == "delay"
        form = "{:.2f}" if delay else "{:.4f}"
        spice, model = spice_figure(result), model_figure(case)
        late, plain = uniform_figures(case)
        rows.append([case["name"], case["check"], case["corner"], str(case["victim"].get("net")),
                     case["victim"]["driver"]["cell"], "ps" if delay else "V", text(spice, form),
                     text(model, form), text(late, form), text(plain, form), covered.get(case["name"], "-")])
        if model is not None:
            ratio = spice / model if model != 0 else (float("inf") if spice != 0 else 0.0)
            if case["check"] not in worst or ratio > worst[case["check"]][0]:
                worst[case["check"]] = (ratio, case["name"])
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    right = {"spice", "per_victim", "uniform_4.0/-1.0", "uniform_2/0"}
    lines = []
    for row in [header] + rows:
        cells = [cell.rjust(width) if name in right else cell.ljust(width)
                 for cell, width, name in zip(row, widths, header)]
        lines.append("  ".join(cells).rstrip())
    counts = {state: sum(1 for value in covered.values() if value == state) for state in ("yes", "no", "pending")}
    lines.append("")
    lines.append(f"cases {len(pairs)}, covered {counts['yes']}, pending {counts['pending']}, not covered {counts['no']}")
    for check in ("setup", "hold", "glitch"):
        if check in worst:
            ratio, name = worst[check]
            lines.append(f"largest SPICE/model {check:6} {ratio:6.3f}  ({name})")
    return "\n".join(lines) + "\n"


# ===========================================================================
# Inverter against the Liberty tables
# ===========================================================================
def liberty_table(corner, cell, arc):
    text = gzip.open(LIBERTY.format(corner=corner), "rt").read()
    body = text[text.index(f"cell ({cell})"):]
    block = body[body.index(f"{arc} ("):]
    index_1 = [float(x) for x in re.search(r'index_1 \("([^"]*)"\)', block).group(1).split(",")]
    index_2 = [float(x) for x in re.search(r'index_2 \("([^"]*)"\)', block).group(1).split(",")]
    rows = re.search(r"values \((.*?)\);", block, re.S).group(1)
    values = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]*)"', rows)]
    return index_1, index_2, values


def calibrate(work):
    """INVx1 delay into a small load at each corner beside the Liberty value; 10 % is allowed."""
    kit = kit_spice.KitNetlist("L")
    cell = "INVx1_ASAP7_75t_L"
    library = kit_spice.library_file(work, kit, {cell})
    points = [(10.0, 1.44), (40.0, 5.76)]
    failures = 0
    print(f"{'corner':6}  {'slew_ps':>7}  {'load_ff':>7}  {'arc':9}  {'liberty_ps':>10}  {'spice_ps':>8}  {'error':>6}")
    for name in ("SS", "TT", "FF"):
        corner = kit_spice.CORNERS[name]
        vdd = corner.vdd
        for slew, load in points:
            ramp = slew / 0.8
            deck = kit_spice.deck_header(f"* inverter calibration {name}", corner, library)
            deck += (f"vsupply vdd 0 {vdd}\n"
                     f"vin a 0 PWL(0 0 100p 0 {100 + ramp}p {vdd} 400p {vdd} {400 + ramp}p 0)\n"
                     f"x1 0 vdd a y {cell}\nc_load y 0 {load}f\n.save v(a) v(y)\n.tran 0.2p 700p 0 1p\n.end\n")
            vectors = kit_spice.run_ngspice(Path(work) / "calibration" / f"{name}_{slew:g}_{load:g}", deck)
            time_ps = vectors["time"] * 1e12
            for arc, input_rising, start in (("cell_fall", True, 0.0), ("cell_rise", False, 300.0)):
                late = time_ps >= start
                t_in = crossings(time_ps[late], vectors["a"][late], vdd / 2, input_rising)
                t_out = crossings(time_ps[late], vectors["y"][late], vdd / 2, not input_rising)
                if not t_in or not t_out:
                    raise CaseError(f"calibration {name}: no 50 % crossing")
                spice = t_out[0] - t_in[0]
                slews, loads, values = liberty_table(name, cell, arc)
                liberty = values[slews.index(slew)][loads.index(load)]
                error = (spice - liberty) / liberty
                failures += abs(error) > 0.10
                print(f"{name:6}  {slew:7.1f}  {load:7.2f}  {arc:9}  {liberty:10.2f}  {spice:8.2f}  {100 * error:5.1f}%")
    print(f"{failures} of {3 * len(points) * 2} arcs beyond 10 %")
    return 1 if failures else 0


# ===========================================================================
# Main
# ===========================================================================
def case_paths(items):
    paths = []
    for item in items:
        path = Path(item)
        paths += sorted(path.glob("*.json")) if path.is_dir() else [path]
    return paths


def compare_only(paths, out):
    pairs, errors = [], []
    for path in paths:
        try:
            case = load_case(path, full=False)
            if "cell" not in case["victim"].get("driver", {}):
                raise CaseError("the victim has no driver cell")
            stored = out / f"{case['name']}.json"
            if not stored.is_file():
                raise CaseError(f"no stored result {stored}")
            result = json.loads(stored.read_text())
            spice_figure(result)
            pairs.append((case, result))
        except (CaseError, OSError, ValueError, KeyError, TypeError) as error:
            errors.append(f"{path}: {error}")
    return pairs, errors


def simulate(paths, out, work, jobs, cpus):
    kits, liberty = {}, Liberty()
    circuits, errors = [], []
    for path in paths:
        try:
            case = load_case(path)
            for net in [case["victim"]] + case["aggressors"]:
                for cell in [net["driver"]["cell"]] + [r["cell"] for r in net["receivers"] if r.get("cell")]:
                    name = flavour(cell)
                    kits[name] = kits.get(name) or kit_spice.KitNetlist(name)
            circuits.append((path, Circuit(case, kits, liberty, work)))
        except (CaseError, KeyError, ValueError, OSError) as error:
            errors.append(f"{path}: {error}")

    runner = Runner(jobs, cpus)

    def one(item):
        path, circuit = item
        began = time.time()
        try:
            run = run_delay_case if circuit.case["kind"] == "delay" else run_glitch_case
            result = run(circuit, runner, work)
        except (CaseError, RuntimeError, KeyError, ValueError, OSError) as error:
            return circuit.case, None, f"{path}: {error}"
        result["seconds"] = round(time.time() - began, 1)
        (out / f"{result['name']}.json").write_text(json.dumps(result, indent=1) + "\n")
        print(f"done {result['name']}: {result['runs']} runs, {result['seconds']:.0f} s", flush=True)
        return circuit.case, result, None

    # Cases run side by side so that one case's serial steps leave no
    # ngspice slot idle; the Runner keeps the process count at `jobs`.
    pairs = []
    with ThreadPoolExecutor(max_workers=max(jobs, 1)) as pool:
        for case, result, error in pool.map(one, circuits):
            if error:
                errors.append(error)
            else:
                pairs.append((case, result))
    return pairs, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--out")
    parser.add_argument("--require-bound", action="store_true")
    parser.add_argument("--compare-only", action="store_true", help="judge stored results in --out, no SPICE")
    parser.add_argument("--pending", help="signoff/pending, whose row crosstalk_calibration bounds the misses")
    parser.add_argument("--design", default="frb", help="the design whose entries of that row apply")
    parser.add_argument("--work", default=str(kit_spice.DEFAULT_WORK))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--cpus", help="CPU numbers to pin the ngspice runs to, as 8,9,10")
    parser.add_argument("--run-timeout", type=float, help="seconds after which one ngspice run fails")
    parser.add_argument("--calibrate", action="store_true")
    args = parser.parse_args()

    if args.run_timeout:
        kit_spice.RUN_TIMEOUT_S = args.run_timeout
    if args.calibrate:
        return calibrate(str(Path(args.work).resolve()))
    if not args.cases or not args.out:
        parser.error("case files and --out are needed")

    paths = case_paths(args.cases)
    if not paths:
        print(f"FAIL no case files in {' '.join(args.cases)}")
        return 1
    began = time.time()
    out = Path(args.out)
    if args.compare_only:
        if not out.is_dir():
            print(f"FAIL no result folder {out}")
            return 1
        pairs, errors = compare_only(paths, out)
    else:
        out.mkdir(parents=True, exist_ok=True)
        cpus = [int(cpu) for cpu in args.cpus.split(",")] if args.cpus else None
        pairs, errors = simulate(paths, out, Path(args.work).resolve(), args.jobs, cpus)

    status = 0
    try:
        rows = read_rows(args.pending, args.design)
        covered, lines, judged = judge(pairs, rows, args.design) if (args.require_bound or args.compare_only) else ({}, [], 0)
        table = summary_table(pairs, covered) if pairs else "no case judged\n"
    except CaseError as error:
        errors.append(str(error))
        covered, lines, judged, table = {}, [], 1, "no table\n"
    if not args.compare_only:
        (out / "summary.txt").write_text(table)
    print(table, end="")
    for line in errors:
        print(f"FAIL {line}")
        status = 1
    for line in lines:
        print(line)
    status = status or judged
    word = "judged" if args.compare_only else "simulated"
    print(f"{len(pairs)} cases {word}, {len(errors)} failed, {time.time() - began:.0f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
