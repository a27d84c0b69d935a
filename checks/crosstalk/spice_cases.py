#!/usr/bin/env python3
# ===========================================================================
# spice_cases.py : coupled victim and aggressor cases in SPICE
# ===========================================================================
"""Simulates crosstalk case files and sets SPICE beside the analysis.

Usage: spice_cases.py CASE.json|CASE_DIR... --out RESULT_DIR [--require-bound]
                      [--work build/spice] [--jobs 4]
       spice_cases.py --calibrate [--work ...]

A delay case sweeps the start of the aggressor ramps against the victim ramp
and keeps the worst stage delay (largest for setup, smallest for hold). The
effective Miller factor is the k at which the victim, with every coupling
grounded as k times its capacitance and the aggressors removed, has the worst
delay found in the sweep. A glitch case holds the victim and switches every
aggressor together. The exit status is 1 when a run fails, a measurement is
missing or a case file is not understood, and with --require-bound also when
the analysis gives a smaller delta or glitch than SPICE.
"""

import argparse
import gzip
import json
import re
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import noise_thresholds as kit_spice  # noqa: E402

# Receiver pins outside OUTPUT_PINS are taken as inputs and tied low. The
# driver sense comes from the cell name, so a case with another driver is
# refused rather than guessed.
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
INVERTING = ("INV", "NAND", "NOR", "AOI", "OAI", "XNOR")
NON_INVERTING = ("BUF", "HB", "AND", "OR", "CKBUF")

START_PS = 250.0
RAMP_LAG_PS = 25.0
OFFSETS_PS = np.arange(-150.0, 151.0, 5.0)
REFINE_PS = np.arange(-4.0, 5.0, 1.0)
# Grounded factors to search, by check. Below 0 a node's capacitance can
# turn negative, which only a speed-up needs; at -1 such decks stopped on
# too small a time step.
FACTORS = {"setup": np.arange(0.0, 5.01, 0.25), "hold": np.arange(-0.75, 2.01, 0.25)}
LIBERTY = "/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_{corner}_nldm_220122.lib.gz"


class CaseError(Exception):
    pass


# ===========================================================================
# Case files
# ===========================================================================
def node_name(prefix, name):
    return prefix + re.sub(r"[^A-Za-z0-9]", "_", str(name)).lower()


def load_case(path):
    try:
        case = json.loads(Path(path).read_text())
        for key in ("name", "kind", "corner", "check", "victim", "aggressors", "couplings", "analysis"):
            if key not in case:
                raise CaseError(f"{path}: no '{key}'")
        if case["kind"] not in ("delay", "glitch") or case["corner"] not in kit_spice.CORNERS:
            raise CaseError(f"{path}: kind {case['kind']} or corner {case['corner']} not understood")
        if case["check"] not in ("setup", "hold", "glitch"):
            raise CaseError(f"{path}: check {case['check']} not understood")
        for net in [case["victim"]] + case["aggressors"]:
            for key in ("driver", "driver_node", "rc", "receivers"):
                if key not in net:
                    raise CaseError(f"{path}: net {net.get('net')} has no '{key}'")
        for coupling in case["couplings"]:
            if len(coupling) != 4:
                raise CaseError(f"{path}: coupling {coupling} is not [victim_node, net, node, fF]")
        return case
    except (json.JSONDecodeError, TypeError, KeyError) as error:
        raise CaseError(f"{path}: {error}") from error


def flavour(cell):
    match = re.search(r"_ASAP7_75t_(L|SL|R)$", cell)
    if not match or match.group(1) == "R":
        raise CaseError(f"cell {cell} is not an LVT or SLVT cell of the kit")
    return match.group(1)


def inverting(cell):
    base = cell.split("_ASAP7")[0].upper()
    if base.startswith(INVERTING):
        return True
    if base.startswith(NON_INVERTING):
        return False
    raise CaseError(f"sense of {cell} is not known; use a buffer, inverter or simple gate")


# ===========================================================================
# Netlist of one case
# ===========================================================================
class Circuit:
    """Case netlist with the aggressors switching, quiet, or grounded as k times C."""

    def __init__(self, case, kits):
        self.case = case
        self.kits = kits
        self.corner = kit_spice.CORNERS[case["corner"]]
        self.cells = {"L": set(), "SL": set()}
        for net in [case["victim"]] + case["aggressors"]:
            self.cells[flavour(net["driver"]["cell"])].add(net["driver"]["cell"])
            for receiver in net["receivers"]:
                if receiver.get("cell"):
                    self.cells[flavour(receiver["cell"])].add(receiver["cell"])

    def libraries(self, work):
        return [kit_spice.library_file(work, self.kits[name], cells) for name, cells in self.cells.items() if cells]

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

    def net_lines(self, prefix, net, source):
        """RC network, driver and receivers of one net; `source` is the driver input waveform."""
        driver = net["driver"]
        lines = [f"vin_{prefix} {prefix}in 0 {source}"]
        connections = {driver["input"]: f"{prefix}in", driver["output"]: node_name(prefix, net["driver_node"])}
        for pin, level in driver.get("side_inputs", {}).items():
            connections[pin] = "vdd" if level else "0"
        lines.append(self.instance(f"{prefix}drv", driver["cell"], connections))
        for index, (a, b, ohm) in enumerate(net["rc"]["res"]):
            lines.append(f"r{prefix}{index} {node_name(prefix, a)} {node_name(prefix, b)} {max(float(ohm), 1e-3)}")
        for index, (a, farad) in enumerate(net["rc"]["cap"]):
            lines.append(f"c{prefix}{index} {node_name(prefix, a)} 0 {float(farad)}f")
        for index, receiver in enumerate(net["receivers"]):
            node = node_name(prefix, receiver["node"])
            if not receiver.get("cell"):
                lines.append(f"c{prefix}load{index} {node} 0 {float(receiver['load_ff'])}f")
                continue
            cell = receiver["cell"]
            pins = self.kits[flavour(cell)].pins(cell)
            connections = {}
            for pin in pins:
                if pin == receiver["pin"]:
                    connections[pin] = node
                elif pin in OUTPUT_PINS:
                    connections[pin] = f"{prefix}r{index}_{pin.lower()}"
                    lines.append(f"c{prefix}r{index}_{pin.lower()} {prefix}r{index}_{pin.lower()} 0 0.2f")
                else:
                    connections[pin] = "0"
            lines.append(self.instance(f"{prefix}rcv{index}", cell, connections))
        return lines

    def input_wave(self, net, output_edge, start_ps, slew_ps, switching):
        """Ramp at the driver input that gives `output_edge` at its output, or its held start level."""
        rising_output = output_edge == "rise"
        rising_input = rising_output != inverting(net["driver"]["cell"])
        vdd = self.corner.vdd
        first, last = (0.0, vdd) if rising_input else (vdd, 0.0)
        if not switching:
            return f"DC {first}"
        ramp = slew_ps / 0.8
        return f"PWL(0 {first} {start_ps:.3f}p {first} {start_ps + ramp:.3f}p {last})"

    def deck(self, work, victim_switching, aggressor_offset, factor=None):
        """aggressor_offset None keeps the aggressors quiet; factor grounds the couplings instead."""
        case = self.case
        victim = case["victim"]
        lines = [kit_spice.deck_header(f"* crosstalk case {case['name']}", self.corner, *self.libraries(work))]
        lines.append(f"vsupply vdd 0 {self.corner.vdd}")
        slew = float(victim["driver"]["input_slew_ps"])
        lines += self.net_lines("v", victim, self.input_wave(victim, victim["driver"]["edge"], START_PS, slew,
                                                               victim_switching))
        if factor is None:
            for index, aggressor in enumerate(case["aggressors"]):
                prefix = f"a{index}"
                switching = aggressor_offset is not None
                start = START_PS + (aggressor_offset or 0.0)
                wave = self.input_wave(aggressor, aggressor["edge"], start,
                                       float(aggressor["driver"]["input_slew_ps"]), switching)
                lines += self.net_lines(prefix, aggressor, wave)
        names = {aggressor["net"]: f"a{index}" for index, aggressor in enumerate(case["aggressors"])}
        for index, (victim_node, net, node, farad) in enumerate(case["couplings"]):
            if net not in names:
                raise CaseError(f"{case['name']}: coupling to {net}, which is not an aggressor")
            a = node_name("v", victim_node)
            if factor is None:
                lines.append(f"cx{index} {a} {node_name(names[net], node)} {float(farad)}f")
            elif factor != 0:
                lines.append(f"cx{index} {a} 0 {factor * float(farad)}f")
        # Couplings to aggressors that are not drawn as cells (the GPU's bus
        # wires, and nets whose drivers the deck does not model) switch as
        # ideal full-swing ramps, their middle RAMP_LAG_PS behind the cell
        # aggressors' input ramps, which stands for a driver's delay.
        vdd = self.corner.vdd
        for index, ramp in enumerate(case.get("ramps", [])):
            a = node_name("v", ramp["node"])
            farad = float(ramp["ff"])
            if factor is None:
                first, last = (0.0, vdd) if ramp["edge"] == "rise" else (vdd, 0.0)
                if aggressor_offset is None:
                    wave = f"DC {first}"
                else:
                    full = float(ramp["slew_ps"]) / 0.8
                    begin = START_PS + aggressor_offset + RAMP_LAG_PS - full / 2
                    wave = f"PWL(0 {first} {begin:.3f}p {first} {begin + full:.3f}p {last})"
                lines.append(f"vramp{index} ramp{index} 0 {wave}")
                lines.append(f"cramp{index} {a} ramp{index} {farad}f")
            elif factor != 0:
                lines.append(f"cramp{index} {a} 0 {factor * farad}f")
        other = float(case.get("other_coupling_ff", 0.0))
        if other > 0:
            nodes = [a for a, _ in victim["rc"]["cap"]] or [victim["driver_node"]]
            for index, node in enumerate(nodes):
                lines.append(f"cother{index} {node_name('v', node)} 0 {other / len(nodes)}f")
        saves = ["vin"] + [node_name("v", r["node"]) for r in victim["receivers"]]
        saves += [f"a{index}in" for index in range(len(case["aggressors"]))]
        lines.append(".save " + " ".join(f"v({s})" for s in saves))
        lines.append(f".tran 0.5p {self.end_ps():.0f}p 0 2p")
        lines.append(".end")
        return "\n".join(lines) + "\n"

    def end_ps(self):
        stage = float(self.case["analysis"].get("stage_delay_ps") or 100.0)
        return START_PS + 200.0 + 4.0 * max(stage, 50.0)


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


def stage_delays(circuit, vectors, last):
    """Driver input 50 % to each receiver pin 50 %; `last` takes the final crossing of a noisy edge."""
    case = circuit.case
    vdd = circuit.corner.vdd
    time_ps = vectors["time"] * 1e12
    victim = case["victim"]
    output_rising = victim["driver"]["edge"] == "rise"
    input_rising = output_rising != inverting(victim["driver"]["cell"])
    start = crossings(time_ps, vectors["vin"], vdd / 2, input_rising)
    if not start:
        raise CaseError(f"{case['name']}: the victim input never crosses 50 %")
    delays = {}
    for receiver in victim["receivers"]:
        node = node_name("v", receiver["node"])
        found = [t for t in crossings(time_ps, vectors[node], vdd / 2, output_rising) if t > start[0]]
        if not found:
            raise CaseError(f"{case['name']}: receiver node {receiver['node']} never crosses 50 %")
        delays[receiver["node"]] = (found[-1] if last else found[0]) - start[0]
    return delays


def glitch_measure(circuit, vectors):
    """Peak away from the held level and full width at half that peak, per receiver node."""
    vdd = circuit.corner.vdd
    time_ps = vectors["time"] * 1e12
    held_high = circuit.case["victim"]["driver"]["edge"] == "fall"
    results = {}
    window = time_ps >= START_PS - 20
    for receiver in circuit.case["victim"]["receivers"]:
        wave = vectors[node_name("v", receiver["node"])]
        base = vdd if held_high else 0.0
        excursion = (base - wave) if held_high else (wave - base)
        excursion = np.where(window, excursion, 0.0)
        peak = float(excursion.max())
        above = np.where(excursion >= peak / 2)[0]
        width = float(time_ps[above[-1]] - time_ps[above[0]]) if peak > 1e-4 and len(above) else 0.0
        results[receiver["node"]] = (peak, width)
    return results


# ===========================================================================
# Case runs
# ===========================================================================
def run_delay_case(circuit, work, jobs):
    case = circuit.case
    folder = Path(work) / "cases" / case["name"]
    setup = case["check"] == "setup"
    pick = max if setup else min

    quiet = stage_delays(circuit, kit_spice.run_ngspice(folder / "quiet", circuit.deck(work, True, None)), setup)
    worst_node = pick(quiet, key=quiet.get)

    def sweep(offsets, tag):
        runs = [(folder / f"{tag}_{offset:+.0f}", circuit.deck(work, True, float(offset))) for offset in offsets]
        results = kit_spice.run_all(runs, jobs)
        return [(float(offset), stage_delays(circuit, vectors, setup)) for offset, vectors in zip(offsets, results)]

    coarse = sweep(OFFSETS_PS, "offset")
    best_offset, best = pick(coarse, key=lambda item: pick(item[1].values()))
    fine = sweep(best_offset + REFINE_PS, "refine")
    best_offset, best = pick(coarse + fine, key=lambda item: pick(item[1].values()))
    worst_node = pick(best, key=best.get)
    worst = best[worst_node]

    runs = [(folder / f"factor_{factor:+.2f}", circuit.deck(work, True, None, factor=float(factor)))
            for factor in FACTORS[case["check"]]]
    grounded = [stage_delays(circuit, vectors, setup)[worst_node] for vectors in kit_spice.run_all(runs, jobs)]
    factor = effective_factor(FACTORS[case["check"]], grounded, worst)

    analysis = case["analysis"]
    spice_delta = worst - quiet[worst_node]
    analysis_delta = analysis.get("delta_delay_ps")
    ratio = (abs(analysis_delta) / abs(spice_delta)) if analysis_delta is not None and abs(spice_delta) > 1e-6 else None
    return {
        "name": case["name"], "kind": "delay", "check": case["check"], "corner": case["corner"],
        "receiver": worst_node, "quiet_delay_ps": round(quiet[worst_node], 3), "worst_delay_ps": round(worst, 3),
        "worst_offset_ps": best_offset, "spice_delta_ps": round(spice_delta, 3),
        "analysis_delta_ps": analysis_delta, "analysis_stage_delay_ps": analysis.get("stage_delay_ps"),
        "ratio": None if ratio is None else round(ratio, 3),
        "effective_factor": None if factor is None else round(factor, 3),
        "analysis_factor": analysis.get("factor"),
        "grounded_delay_ps": {f"{k:+.2f}": round(d, 3) for k, d in zip(FACTORS[case["check"]], grounded)},
        "quiet_delays_ps": {k: round(v, 3) for k, v in quiet.items()},
        "worst_delays_ps": {k: round(v, 3) for k, v in best.items()},
    }


def effective_factor(factors, delays, target):
    """Linear interpolation of k on the grounded delays; None if the target is off the grid."""
    delays = np.asarray(delays)
    for index in range(len(factors) - 1):
        low, high = delays[index], delays[index + 1]
        if min(low, high) <= target <= max(low, high) and high != low:
            return float(factors[index] + (target - low) * (factors[index + 1] - factors[index]) / (high - low))
    return None


def run_glitch_case(circuit, work, jobs):
    case = circuit.case
    folder = Path(work) / "cases" / case["name"]
    runs = [(folder / "glitch", circuit.deck(work, False, 0.0)), (folder / "quiet", circuit.deck(work, False, None))]
    glitch, quiet = kit_spice.run_all(runs, jobs)
    measured = glitch_measure(circuit, glitch)
    baseline = glitch_measure(circuit, quiet)
    worst_node = max(measured, key=lambda node: measured[node][0])
    peak, width = measured[worst_node]
    bound = case["analysis"].get("glitch_peak_v")
    return {
        "name": case["name"], "kind": "glitch", "check": case["check"], "corner": case["corner"],
        "receiver": worst_node, "spice_peak_v": round(peak, 5), "spice_width_ps": round(width, 2),
        "quiet_peak_v": round(baseline[worst_node][0], 5), "analysis_peak_v": bound,
        "ratio": None if bound is None or peak <= 1e-6 else round(bound / peak, 3),
        "peaks_v": {node: [round(p, 5), round(w, 2)] for node, (p, w) in measured.items()},
    }


def bound_misses(result):
    """Text for each place where the analysis is below SPICE."""
    if result["kind"] == "delay":
        analysis = result["analysis_delta_ps"]
        if analysis is None:
            return [f"{result['name']}: the case file gives no delta_delay_ps"]
        misses = []
        if abs(analysis) < abs(result["spice_delta_ps"]):
            misses.append(f"{result['name']}: analysis delta {analysis:.2f} ps is below SPICE {result['spice_delta_ps']:.2f} ps")
        # The factor that the analysis puts on these couplings must cover the
        # one that SPICE implies for them: above it for setup, below for hold.
        factor, used = result.get("effective_factor"), result.get("analysis_factor")
        if used is None:
            misses.append(f"{result['name']}: the case file gives no factor")
        elif factor is None:
            misses.append(f"{result['name']}: the effective factor lies off the grid")
        elif (result["check"] == "setup" and factor > used) or (result["check"] == "hold" and factor < used):
            misses.append(f"{result['name']}: SPICE implies a factor of {factor:.2f}, the analysis uses {used:.2f}")
        return misses
    analysis = result["analysis_peak_v"]
    if analysis is None:
        return [f"{result['name']}: the case file gives no glitch_peak_v"]
    if analysis < result["spice_peak_v"]:
        return [f"{result['name']}: analysis glitch {analysis:.4f} V is below SPICE {result['spice_peak_v']:.4f} V"]
    return []


def summary_table(results):
    header = ["case", "kind", "check", "corner", "receiver", "quiet_ps", "worst_ps", "spice_delta",
              "analysis_delta", "ratio", "factor", "spice_peak_v", "analysis_peak_v", "width_ps", "seconds"]
    rows = []
    for r in results:
        def text(key, form="{:.2f}"):
            value = r.get(key)
            return "-" if value is None else form.format(value)
        rows.append([r["name"], r["kind"], r["check"], r["corner"], str(r["receiver"]), text("quiet_delay_ps"),
                     text("worst_delay_ps"), text("spice_delta_ps"), text("analysis_delta_ps"), text("ratio"),
                     text("effective_factor"), text("spice_peak_v", "{:.4f}"), text("analysis_peak_v", "{:.4f}"),
                     text("spice_width_ps", "{:.1f}"), text("seconds", "{:.0f}")])
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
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
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--out")
    parser.add_argument("--require-bound", action="store_true")
    parser.add_argument("--pending", help="rows case:NAME REASON of misses that stand as pending")
    parser.add_argument("--work", default=str(kit_spice.DEFAULT_WORK))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--calibrate", action="store_true")
    args = parser.parse_args()

    if args.calibrate:
        return calibrate(str(Path(args.work).resolve()))
    if not args.cases or not args.out:
        parser.error("case files and --out are needed")

    paths = []
    for item in args.cases:
        path = Path(item)
        paths += sorted(path.glob("*.json")) if path.is_dir() else [path]
    if not paths:
        print(f"FAIL no case files in {' '.join(args.cases)}")
        return 1

    kits = {}
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    results, errors = [], []
    for path in paths:
        began = time.time()
        try:
            case = load_case(path)
            for net in [case["victim"]] + case["aggressors"]:
                for cell in [net["driver"]["cell"]] + [r["cell"] for r in net["receivers"] if r.get("cell")]:
                    kits.setdefault(flavour(cell), None)
            for name in kits:
                kits[name] = kits[name] or kit_spice.KitNetlist(name)
            circuit = Circuit(case, kits)
            run = run_delay_case if case["kind"] == "delay" else run_glitch_case
            result = run(circuit, Path(args.work).resolve(), args.jobs)
        except (CaseError, RuntimeError, KeyError, ValueError, OSError) as error:
            errors.append(f"{path}: {error}")
            continue
        result["seconds"] = round(time.time() - began, 1)
        (out / f"{result['name']}.json").write_text(json.dumps(result, indent=1) + "\n")
        results.append(result)

    table = summary_table(results) if results else "no case simulated\n"
    (out / "summary.txt").write_text(table)
    print(table, end="")
    status = 0
    for line in errors:
        print(f"FAIL {line}")
        status = 1
    if args.require_bound:
        # A case under a pending row (case:NAME and a reason) is reported as
        # pending; a row that covers no miss is an error.
        pending = {}
        if args.pending:
            for row in Path(args.pending).read_text().splitlines():
                if row.startswith("case:"):
                    key, _, reason = row.partition(" ")
                    pending[key[len("case:"):]] = reason.strip()
        missed = set()
        for result in results:
            for line in bound_misses(result):
                if result["name"] in pending:
                    print(f"PENDING {line} ({pending[result['name']]})")
                    missed.add(result["name"])
                else:
                    print(f"BOUND {line}")
                    status = 1
        for name in sorted(set(pending) - missed):
            print(f"BOUND the pending row case:{name} covers no miss")
            status = 1
    print(f"{len(results)} cases simulated, {len(errors)} failed")
    return status


if __name__ == "__main__":
    sys.exit(main())
