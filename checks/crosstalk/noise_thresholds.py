#!/usr/bin/env python3
# ===========================================================================
# noise_thresholds.py : receiver glitch thresholds from kit SPICE
# ===========================================================================
"""Writes the glitch height that disturbs each receiver pin of the kit.

Usage: noise_thresholds.py OUT_CSV [--corners SS TT FF] [--flavours L SL] [--buffer-flavours L SL]
                           [--cells DFFHQNx1 ...] [--work build/spice] [--jobs 4] [--cpus 8,9,10]
       noise_thresholds.py --compare REFERENCE_CSV NEW_CSV [--tolerance 0.005] [--subset]

Criterion: the cell is held in its most sensitive static state (a data or
enable pin with its latch transparent, a clock pin with the data opposite to
the stored state, a buffer or inverter input at the rail that the glitch
leaves) and a triangular glitch of the given base width and peak is
applied at the pin from an ideal source. The threshold is the smallest peak,
found to 5 mV or better, at which a node driven by the first stage of that
input crosses VDD/2, or the cell output crosses VDD/2. This is conservative,
because a disturbed first stage does not always corrupt the stored state.
A pin that stays undisturbed up to a full-rail glitch is given VDD.
"""

import argparse
import csv
import hashlib
import os
import queue
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

import numpy as np

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
NETLIST_DIR = PDK_ROOT / "asap7" / "netlist"
MODEL_DIR = PDK_ROOT / "asap7" / "models" / "ngspice"
OSDI_MODEL = PDK_ROOT / "asap7" / "models" / "osdi" / "bsimcmg.osdi"
DEFAULT_WORK = Path("build/spice")
RUN_TIMEOUT_S = 600

WIDTHS_PS = [10, 20, 40, 80, 160]
STEP_LIMIT_V = 0.005


# ===========================================================================
# Corners and kit netlists
# ===========================================================================
@dataclass(frozen=True)
class Corner:
    name: str
    vdd: float
    temp_c: float
    models: str


CORNERS = {
    "SS": Corner("SS", 0.63, 100.0, "7nm_SS.pm"),
    "TT": Corner("TT", 0.70, 25.0, "7nm_TT.pm"),
    "FF": Corner("FF", 0.77, 0.0, "7nm_FF.pm"),
}

SUPPLY_NETS = {"vdd", "vss", "0"}


def logical_lines(text):
    """Joins '+' continuations and drops comments and in-line layout notes."""
    lines = []
    for raw in text.splitlines():
        line = re.sub(r"\s\$.*$", "", raw).rstrip()
        if not line or line.startswith("*"):
            continue
        if line.startswith("+"):
            if lines:
                lines[-1] += " " + line[1:].strip()
            continue
        lines.append(line)
    return lines


class KitNetlist:
    """One flavour of the kit's extracted cell netlists, read where they lie."""

    def __init__(self, flavour):
        self.flavour = flavour
        self.path = NETLIST_DIR / f"asap7sc7p5t_28_{flavour}.sp"
        if not self.path.is_file():
            raise FileNotFoundError(f"kit netlist {self.path} is missing")
        self.subckts = {}
        current = None
        for line in logical_lines(self.path.read_text()):
            words = line.split()
            keyword = words[0].lower()
            if keyword == ".subckt":
                current = words[1]
                self.subckts[current] = [line]
            elif keyword == ".ends":
                if current:
                    self.subckts[current].append(".ends")
                current = None
            elif current:
                self.subckts[current].append(line)

    def cell(self, name):
        if name not in self.subckts:
            raise KeyError(f"{name} is not in {self.path}")
        return self.subckts[name]

    def pins(self, name):
        return self.cell(name)[0].split()[2:]

    def runtime_text(self, names):
        """Subcircuits for ngspice: N-prefixed transistors, no W, with their parasitic blocks."""
        out = []
        for name in names:
            body = self.cell(name)
            for line in body[1:]:
                if line.lower().startswith("x"):
                    block = line.split()[-1]
                    if block.startswith("PM_"):
                        out.extend(self.subckts[block])
            for line in body:
                if line[0] in "Mm":
                    line = "N" + re.sub(r"\s[Ww]=\S+", "", line)
                out.append(line)
        return "\n".join(out) + "\n"

    def topology(self, name):
        """Transistors as (drain, gate, source) in merged-net ids, and each net's nodes."""
        parent = {}

        def find(node):
            node = node.lower()
            parent.setdefault(node, node)
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        def union(a, b):
            parent[find(a)] = find(b)

        devices = []
        for line in self.cell(name)[1:]:
            words = line.split()
            if words[0][0] in "Mm":
                devices.append((words[0], words[1], words[2], words[3]))
            elif words[0][0] in "Xx" and words[-1].startswith("PM_"):
                ports = words[2:-1]
                for port in ports[1:]:
                    union(ports[0], port)
        for pin in self.pins(name):
            find(pin)
        transistors = [(dev, find(d), find(g), find(s), (d.lower(), s.lower())) for dev, d, g, s in devices]
        return transistors, find

    def first_stage_nodes(self, name, pin):
        """Drain nodes of the stage(s) whose transistor gates the pin drives directly."""
        transistors, find = self.topology(name)
        pin_net = find(pin)
        supplies = {find(net) for net in ("VDD", "VSS")}
        gate_nets = {g for _, _, g, _, _ in transistors}
        port_nets = {find(p) for p in self.pins(name)}
        channel = {}
        for dev, d, g, s, _ in transistors:
            channel.setdefault(d, []).append(s)
            channel.setdefault(s, []).append(d)

        outputs = set()
        for dev, d, g, s, _ in transistors:
            if g != pin_net:
                continue
            todo = [net for net in (d, s) if net not in supplies]
            seen = set()
            while todo:
                net = todo.pop()
                if net in seen:
                    continue
                seen.add(net)
                if net in gate_nets or net in port_nets:
                    outputs.add(net)
                    continue
                todo.extend(other for other in channel.get(net, []) if other not in supplies)
        nodes = []
        for net in outputs:
            terminals = [node for *_, pair in transistors for node in pair if find(node) == net]
            nodes.append(sorted(terminals)[0])
        if not nodes:
            raise ValueError(f"no first stage found for {name} {pin}")
        return sorted(set(nodes))


# ===========================================================================
# ngspice runs
# ===========================================================================
def deck_header(title, corner, *library_files):
    includes = "".join(f".include {path}\n" for path in library_files)
    return (f"{title}\n"
            f".include {MODEL_DIR / corner.models}\n"
            f"{includes}"
            f".temp {corner.temp_c}\n"
            f".options klu method=gear\n")


def run_ngspice(folder, deck):
    """Runs one deck in its own folder and returns its saved vectors.

    A full-rail glitch of 10 ps can stop the solver with a time step too
    small at the glitch peak, so such a deck is run once more with the
    largest time step halved.
    """
    try:
        return run_ngspice_once(folder, deck)
    except StepError:
        finer = re.sub(r"^\.tran (\S+) (\S+) 0 (\d+(?:\.\d+)?)p$",
                       lambda m: f".tran {m.group(1)} {m.group(2)} 0 {float(m.group(3)) / 2:g}p", deck, flags=re.M)
        return run_ngspice_once(folder, finer)


class StepError(RuntimeError):
    pass


def run_ngspice_once(folder, deck):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / ".spiceinit").write_text(f"osdi {OSDI_MODEL}\n")
    (folder / "deck.sp").write_text(deck)
    raw = folder / "out.raw"
    if raw.exists():
        raw.unlink()
    try:
        result = subprocess.run(["ngspice", "-b", "-r", "out.raw", "deck.sp"], cwd=folder,
                                capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired as error:
        raise RuntimeError(f"ngspice timed out in {folder}") from error
    (folder / "ngspice.log").write_text(result.stdout + result.stderr)
    log = result.stdout + result.stderr

    # A deck without an operating point also ends on too small a time step,
    # so the singular matrix is named first.
    singular = re.search(r"singular matrix:\s*check nodes?\s+(\S+)", log, re.I)
    if singular:
        raise RuntimeError(f"ngspice met a singular matrix at {singular.group(1)} in {folder}, see ngspice.log")
    if re.search(r"Timestep too small", log, re.I):
        raise StepError(f"ngspice time step too small in {folder}, see ngspice.log")
    if result.returncode != 0 or re.search(r"^\s*Error|singular matrix", log, re.M | re.I):
        raise RuntimeError(f"ngspice failed in {folder} (rc {result.returncode}), see ngspice.log")
    if not raw.is_file():
        raise RuntimeError(f"ngspice wrote no raw file in {folder}")
    return read_raw(raw)


def read_raw(path):
    """Binary ngspice raw file, real transient data only."""
    data = path.read_bytes()
    marker = data.find(b"Binary:\n")
    if marker < 0:
        raise ValueError(f"{path} is not a binary raw file")
    header = data[:marker].decode()
    count = int(re.search(r"No\. Variables:\s*(\d+)", header).group(1))
    points = int(re.search(r"No\. Points:\s*(\d+)", header).group(1))
    names = []
    block = header.split("Variables:\n", 1)[1].splitlines()
    for line in block[:count]:
        names.append(line.split()[1].lower())
    values = np.frombuffer(data[marker + 8:], dtype=np.float64, count=count * points)
    values = values.reshape(points, count)
    vectors = {}
    for index, name in enumerate(names):
        key = re.sub(r"^v\((.*)\)$", r"\1", name)
        vectors[key] = values[:, index]
    return vectors


def run_all(jobs, workers):
    """Runs (folder, deck) pairs, at most `workers` ngspice processes at once."""
    with ThreadPoolExecutor(max_workers=workers) as pool:
        return list(pool.map(lambda job: run_ngspice(*job), jobs))


def pwl(points_ps, vdd):
    """PWL source text from (time ps, level as a fraction of VDD) pairs."""
    return "PWL(" + " ".join(f"{t:.4g}p {level * vdd:.6g}" for t, level in points_ps) + ")"


def library_file(work, kit, cells):
    """Run-time copy of the cells; the name is a digest of the cell list to keep it short."""
    digest = hashlib.sha1(" ".join(sorted(cells)).encode()).hexdigest()[:12]
    path = Path(work) / "lib" / kit.flavour / f"cells_{digest}.sp"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(kit.runtime_text(sorted(cells)))
    return path


# ===========================================================================
# Receiver states
# ===========================================================================
# Each test gives the static pin levels, the clock sequence that sets the
# stored state, and the pin that receives the glitch. Times are in ps.
GLITCH_AT_PS = 280.0


def flop_states(pin, polarity, has_scan):
    """Pin waveforms for a rising-edge flop, as {pin: [(t, level)]}."""
    low_base = polarity == "rise"
    if pin in ("D", "SI", "SE"):
        base = 0.0 if low_base else 1.0
        clock = [(0, 0), (50, 0), (60, 1), (130, 1), (140, 0)]
        if pin == "D":
            levels = {"D": base, "SI": base, "SE": 0.0}
        elif pin == "SI":
            levels = {"D": base, "SI": base, "SE": 1.0}
        else:
            levels = {"D": 0.0, "SI": 1.0, "SE": base}
        waves = {name: [(0, level)] for name, level in levels.items()}
        waves["CLK"] = clock
    else:
        waves = {"D": [(0, 0), (170, 0), (180, 1)], "SI": [(0, 0), (170, 0), (180, 1)], "SE": [(0, 0)]}
        if low_base:
            waves["CLK"] = [(0, 0), (50, 0), (60, 1), (130, 1), (140, 0)]
        else:
            waves["CLK"] = [(0, 0), (50, 0), (60, 1)]
    if not has_scan:
        for name in ("SI", "SE"):
            waves.pop(name, None)
    return waves


def async_flop_states(pin, polarity):
    """Reset and set pins of DFFASRHQN; the state is set to what the pin would change."""
    clock = [(0, 0), (50, 0), (60, 1), (130, 1), (140, 0)]
    base = 0.0 if polarity == "rise" else 1.0
    other = "SETN" if pin == "RESETN" else "RESETN"
    data = 1.0 if pin == "RESETN" else 0.0
    return {"CLK": clock, "D": [(0, data)], other: [(0, 1.0)], pin: [(0, base)]}


def clock_gate_states(pin, polarity):
    """ICG pins; the latch is transparent while CLK is low."""
    base = 0.0 if polarity == "rise" else 1.0
    if pin in ("ENA", "SE"):
        waves = {"ENA": [(0, 0)], "SE": [(0, 0)], "CLK": [(0, 0)]}
        waves[pin] = [(0, base)]
    elif polarity == "rise":
        waves = {"ENA": [(0, 1)], "SE": [(0, 0)], "CLK": [(0, 0)]}
    else:
        waves = {"ENA": [(0, 1), (170, 1), (180, 0)], "SE": [(0, 0)], "CLK": [(0, 0), (50, 0), (60, 1)]}
    return waves


def buffer_states(pin, polarity):
    return {pin: [(0, 0.0 if polarity == "rise" else 1.0)]}


# The glitch repair ends a long wire at a buffer or an inverter placed
# beside the receivers, and sizing may later swap it for any other size.
# INVxp33 is left out: the design holds none, and with its input high at SS
# the solver finds a singular matrix at its PMOS gate in the first
# operating-point iteration, which this script takes as a failed run.
BUFFER_CELLS = [f"BUFx{size}" for size in ("2", "3", "4", "4f", "5", "6f", "8", "10", "12", "12f", "16f", "24")] \
    + [f"INVx{size}" for size in ("p67", "1", "2", "3", "4", "5", "6", "8", "11", "13")] \
    + [f"HB{size}xp67" for size in (1, 2, 3, 4)]
BUFFER = re.compile(r"^(BUF|INV|HB)")


def buffer_tests(kit):
    suffix = f"_ASAP7_75t_{kit.flavour}"
    tests = [(f"{stem}{suffix}", "A", "Y", buffer_states) for stem in BUFFER_CELLS]
    for cell, pin, output, _ in tests:
        pins = kit.pins(cell)
        if pin not in pins or output not in pins:
            raise KeyError(f"{cell} has no pin {pin} or {output} in {kit.path}")
    return tests


def receiver_tests(kit):
    """(cell, pin, output pin, states function) for every register and clock-gate pin in the kit."""
    suffix = f"_ASAP7_75t_{kit.flavour}"
    tests = []
    for size in (1, 2, 3):
        cell = f"DFFHQNx{size}{suffix}"
        for pin in ("D", "CLK"):
            tests.append((cell, pin, "QN", lambda p, pol: flop_states(p, pol, False)))
    for size in (1, 2, 3, 4):
        cell = f"SDFHx{size}{suffix}"
        for pin in ("D", "SI", "SE", "CLK"):
            tests.append((cell, pin, "QN", lambda p, pol: flop_states(p, pol, True)))
    for size in ("1", "2", "3", "4", "5", "8DC"):
        cell = f"ICGx{size}{suffix}"
        for pin in ("ENA", "SE", "CLK"):
            tests.append((cell, pin, "GCLK", clock_gate_states))
    cell = f"DFFASRHQNx1{suffix}"
    for pin in ("RESETN", "SETN"):
        tests.append((cell, pin, "QN", async_flop_states))
    for cell, pin, output, _ in tests:
        pins = kit.pins(cell)
        if pin not in pins or output not in pins:
            raise KeyError(f"{cell} has no pin {pin} or {output} in {kit.path}")
    return tests


# ===========================================================================
# Threshold search
# ===========================================================================
def glitch_wave(base_wave, polarity, width_ps, peak_v, vdd):
    """Adds a triangle of base width `width_ps` at GLITCH_AT_PS to a static waveform."""
    start, top, end = GLITCH_AT_PS, GLITCH_AT_PS + width_ps / 2, GLITCH_AT_PS + width_ps
    level = base_wave[-1][1]
    sign = 1.0 if polarity == "rise" else -1.0
    points = [p for p in base_wave if p[0] < start - 1]
    points += [(start, level), (top, level + sign * peak_v / vdd), (end, level)]
    return points


def threshold_deck(kit, corner, library, cell, pin, output, polarity, waves, trials):
    """Deck with one instance of the cell per (width, peak) trial."""
    vdd = corner.vdd
    pins = kit.pins(cell)
    lines = [deck_header(f"* glitch thresholds {cell} {pin} {polarity} {corner.name}", corner, library)]
    lines.append(f"vsupply vdd 0 {vdd}")
    for name, wave in waves.items():
        if name != pin:
            lines.append(f"v_{name.lower()} s_{name.lower()} 0 {pwl(wave, vdd)}")
    stage_nodes = kit.first_stage_nodes(cell, pin)
    saves = []
    for index, (width, peak) in enumerate(trials):
        glitch = glitch_wave(waves[pin], polarity, width, peak, vdd)
        lines.append(f"vg{index} g{index} 0 {pwl(glitch, vdd)}")
        connections = []
        for name in pins:
            if name == "VSS":
                connections.append("0")
            elif name == "VDD":
                connections.append("vdd")
            elif name == pin:
                connections.append(f"g{index}")
            elif name == output:
                connections.append(f"o{index}")
            else:
                connections.append(f"s_{name.lower()}")
        lines.append(f"x{index} {' '.join(connections)} {cell}")
        lines.append(f"c_o{index} o{index} 0 0.5f")
        saves.append(f"o{index}")
        saves.extend(f"x{index}.{node}" for node in stage_nodes)
    end = GLITCH_AT_PS + max(w for w, _ in trials) + 150
    lines.append(".save " + " ".join(f"v({s})" for s in saves))
    lines.append(f".tran 1p {end:.0f}p 0 2p")
    lines.append(".end")
    return "\n".join(lines) + "\n", stage_nodes


def disturbed(vectors, index, stage_nodes, vdd):
    """True where a first-stage node or the output crosses VDD/2 after the glitch starts."""
    time = vectors["time"] * 1e12
    before = np.searchsorted(time, GLITCH_AT_PS - 2)
    after = time >= GLITCH_AT_PS
    for node in [f"o{index}"] + [f"x{index}.{n}" for n in stage_nodes]:
        wave = vectors[node.lower()]
        if wave[before] > vdd / 2:
            if wave[after].min() < vdd / 2:
                return True
        elif wave[after].max() > vdd / 2:
            return True
    return False


def settled(vectors, index, stage_nodes, vdd):
    """Every probed node sits near a rail just before the glitch."""
    time = vectors["time"] * 1e12
    before = np.searchsorted(time, GLITCH_AT_PS - 2)
    for node in [f"o{index}"] + [f"x{index}.{n}" for n in stage_nodes]:
        level = vectors[node.lower()][before]
        if 0.25 * vdd < level < 0.75 * vdd:
            return False
    return True


def search_thresholds(kit, corner, library, test, polarity, work):
    """Bisection per width, one cell per deck.

    Decks holding many copies of the scan flop took far more Newton
    iterations per time point than the copies run alone, so every trial is
    simulated on its own.
    """
    cell, pin, output, states = test
    waves = states(pin, polarity)
    vdd = corner.vdd
    folder = Path(work) / "thresholds" / corner.name / cell / f"{pin}_{polarity}"
    rows = []
    stage_nodes = kit.first_stage_nodes(cell, pin)

    def hit(width, peak):
        deck, _ = threshold_deck(kit, corner, library, cell, pin, output, polarity, waves, [(width, peak)])
        vectors = run_ngspice(folder / f"w{width}_{1e3 * peak:.1f}mV", deck)
        if not settled(vectors, 0, stage_nodes, vdd):
            raise RuntimeError(f"{cell} {pin} {polarity} {corner.name}: a probed node is mid-rail "
                               f"before the glitch, see {folder}")
        return disturbed(vectors, 0, stage_nodes, vdd)

    for width in WIDTHS_PS:
        low, high = 0.0, vdd
        if hit(width, high):
            while high - low > STEP_LIMIT_V:
                middle = (low + high) / 2
                if hit(width, middle):
                    high = middle
                else:
                    low = middle
        rows.append([corner.name, cell, pin, polarity, width, f"{high:.4f}", f"{high / vdd:.4f}", "no"])
    return rows, stage_nodes


# ===========================================================================
# Table
# ===========================================================================
COLUMNS = ["corner", "cell", "pin", "polarity", "width_ps", "threshold_v", "threshold_fraction", "estimate"]
ESTIMATED = [("port", "*"), ("fakeram_256x64", "*"), ("fakeregfile_128x64", "*")]


def estimate_rows(rows):
    """Ports and memory inputs take the lowest register or clock-gate threshold of the same corner,
    polarity and width."""
    lowest = {}
    for row in rows:
        if BUFFER.match(row[1]):
            continue
        key = (row[0], row[3], row[4])
        if key not in lowest or float(row[5]) < float(lowest[key][5]):
            lowest[key] = row
    extra = []
    for cell, pin in ESTIMATED:
        for (corner, polarity, width), row in sorted(lowest.items(), key=lambda item: (item[0][0], item[0][1], item[0][2])):
            extra.append([corner, cell, pin, polarity, width, row[5], row[6], "yes"])
    return extra


def write_table(path, rows, corners):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as stream:
        stream.write("# generated by checks/crosstalk/noise_thresholds.py\n")
        for name in corners:
            corner = CORNERS[name]
            stream.write(f"# corner {name}: VDD {corner.vdd} V, {corner.temp_c:g} C, models {corner.models}\n")
        criterion = "criterion: " + __doc__.split("Criterion: ", 1)[1].strip()
        for line in criterion.splitlines():
            stream.write(f"# {line}\n")
        stream.write("# estimate=yes rows have no cell netlist and take the lowest kit threshold.\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)


def read_table(path):
    with open(path) as stream:
        lines = [line for line in stream if not line.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != COLUMNS:
        raise ValueError(f"{path}: columns {reader.fieldnames} differ from {COLUMNS}")
    table = {}
    for number, row in enumerate(reader, 2):
        key = tuple(row[c] for c in COLUMNS[:5])
        try:
            table[key] = (float(row["threshold_v"]), float(row["threshold_fraction"]), row["estimate"])
        except (TypeError, ValueError) as error:
            raise ValueError(f"{path}: unparsed row {number}: {row}") from error
    if not table:
        raise ValueError(f"{path} has no rows")
    return table


def compare(reference, new, tolerance, subset=False):
    """Exit status 1 where the tables differ in rows or by more than the tolerance.

    With `subset` the new table may cover only some cells and corners, and
    only its own simulated rows are compared.
    """
    old_table, new_table = read_table(reference), read_table(new)
    keys = set(old_table) | set(new_table)
    if subset:
        keys = {key for key in new_table if new_table[key][2] == "no"}
    failures = []
    for key in sorted(keys):
        if key not in new_table or key not in old_table:
            failures.append(f"{' '.join(key)}: row only in {'the reference' if key in old_table else 'the new table'}")
            continue
        old_v, new_v = old_table[key][0], new_table[key][0]
        if abs(old_v - new_v) > tolerance or old_table[key][2] != new_table[key][2]:
            failures.append(f"{' '.join(key)}: {old_v:.4f} V in the reference, {new_v:.4f} V now")
    for line in failures:
        print(f"DIFFERS {line}")
    print(f"{len(keys)} rows compared, {len(failures)} differ beyond {tolerance * 1e3:.0f} mV")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", nargs="?")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"], choices=sorted(CORNERS))
    parser.add_argument("--flavours", nargs="+", default=["L", "SL"], choices=["L", "SL"],
                        help="flavours of the registers and clock gates")
    parser.add_argument("--buffer-flavours", nargs="*", default=[], choices=["L", "SL"],
                        help="flavours of the buffers and inverters")
    parser.add_argument("--work", default=str(DEFAULT_WORK))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--cpus", help="CPU numbers to pin the searches to, as 8,9,10")
    parser.add_argument("--cells", nargs="+", help="cell names without the flavour suffix (all receivers if absent)")
    parser.add_argument("--compare", nargs=2, metavar=("REFERENCE", "NEW"))
    parser.add_argument("--tolerance", type=float, default=STEP_LIMIT_V)
    parser.add_argument("--subset", action="store_true", help="compare only the rows of NEW that were simulated")
    args = parser.parse_args()

    if args.compare:
        try:
            return compare(*args.compare, args.tolerance, args.subset)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            return 2
    if not args.out:
        parser.error("OUT_CSV is needed unless --compare is given")

    # Registers and clock gates first, then buffers and inverters
    work = Path(args.work).resolve()
    plan = []
    groups = [(flavour, receiver_tests) for flavour in args.flavours]
    groups += [(flavour, buffer_tests) for flavour in args.buffer_flavours]
    for flavour, group in groups:
        kit = KitNetlist(flavour)
        tests = group(kit)
        if args.cells:
            tests = [test for test in tests if test[0].rsplit("_ASAP7", 1)[0] in args.cells]
        if not tests:
            continue
        library = library_file(work, kit, {cell for cell, _, _, _ in tests})
        for corner_name in args.corners:
            for test in tests:
                for polarity in ("rise", "fall"):
                    plan.append((kit, CORNERS[corner_name], library, test, polarity))

    # Each search keeps its runs on one CPU of its own. Three runs that
    # shared three CPUs took up to 7 s each against 0.07 s pinned, because
    # the simulator keeps a second thread busy.
    cpus = [int(cpu) for cpu in args.cpus.split(",")] if args.cpus else sorted(os.sched_getaffinity(0))
    slots = queue.Queue()
    for index in range(args.jobs):
        slots.put(cpus[index % len(cpus)])

    def one(item):
        kit, corner, library, test, polarity = item
        cpu = slots.get()
        try:
            os.sched_setaffinity(0, {cpu})
            return search_thresholds(kit, corner, library, test, polarity, work)
        finally:
            slots.put(cpu)

    if not plan:
        parser.error(f"none of {args.cells} is a receiver cell")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(one, plan))
    rows = [row for result, _ in results for row in result]
    rows += estimate_rows(rows)
    write_table(args.out, rows, args.corners)
    print(f"{len(rows)} rows written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
