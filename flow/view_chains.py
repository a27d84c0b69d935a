#!/usr/bin/env python3
# ===========================================================================
# view_chains.py : scan chains traced through the final netlist
# ===========================================================================
"""Writes each chain's ports, length, flop order and inversions for pattern generation.

Usage: view_chains.py NETLIST OUT [--record CHAINS] [--chains 8]
"""

import argparse
import re
import sys
from collections import defaultdict

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(.*?)\s*\)(?=\s*,|\s*$)", re.S)
BUS = re.compile(r"^\s*(input|output)\s+\[(\d+):(\d+)\]\s+(\S+)\s*$", re.S)


class ChainError(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\").strip()


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
def read_netlist(path):
    """Cells, connections, loads of each net and the bus ports of the one module."""
    with open(path) as stream:
        text = re.sub(r"//[^\n]*", "", stream.read())
    cells = {}
    pins = {}
    loads = defaultdict(list)
    ports = {}
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in KEYWORDS:
            bus = BUS.match(statement)
            if bus:
                direction, high, low, name = bus.groups()
                ports[name] = (direction, int(high), int(low))
            continue
        match = INSTANCE.match(statement)
        if match is None:
            raise ChainError(f"unread statement: {' '.join(words[:6])}")
        cell, name, body = match.groups()
        name = plain(name)
        cells[name] = cell
        pins[name] = {}
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{") or not net:
                continue
            pins[name][pin] = plain(net)
            loads[plain(net)].append((name, pin))
    return cells, pins, loads, ports


def is_scan_flop(cell, connections):
    return "SI" in connections and "QN" in connections


# ---------------------------------------------------------------------------
# Tracing
# ---------------------------------------------------------------------------
def follow(net, cells, pins, loads, ends):
    """The one scan input or end port that the net reaches through buffers and inverters.

    Returns (kind, name, inversions, buffers, inverters); kind is 'flop' or 'port'.
    """
    found = []
    stack = [(net, 0, 0)]
    while stack:
        current, buffers, inverters = stack.pop()
        if current in ends:
            found.append(("port", current, inverters, buffers, inverters))
        for instance, pin in loads.get(current, []):
            cell = cells[instance]
            if pin == "SI" and is_scan_flop(cell, pins[instance]):
                found.append(("flop", instance, inverters, buffers, inverters))
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                output = pins[instance].get("Y")
                if output is None:
                    raise ChainError(f"{instance} ({cell}) has no Y connection")
                inverting = 1 if INVERTER.match(cell) else 0
                stack.append((output, buffers + 1 - inverting, inverters + inverting))
    if len(found) != 1:
        names = ", ".join(name for _, name, *_ in found[:4]) or "nothing"
        raise ChainError(f"net {net} reaches {len(found)} scan inputs or scan outputs ({names}), one expected")
    return found[0]


def trace(scan_in, cells, pins, loads, ends):
    """Flops of one chain in shift order, as (instance, cell, inversions before its SI), and its end."""
    flops = []
    seen = set()
    inversions = buffers = inverters = 0
    net = scan_in
    while True:
        kind, name, path_inversions, path_buffers, path_inverters = follow(net, cells, pins, loads, ends)
        inversions += path_inversions
        buffers += path_buffers
        inverters += path_inverters
        if kind == "port":
            return flops, name, inversions, buffers, inverters
        if name in seen:
            raise ChainError(f"the chain from {scan_in} comes back to {name}")
        seen.add(name)
        flops.append((name, cells[name], inversions))
        inversions += 1
        net = pins[name]["QN"]


def scan_enable_loads(net, cells, pins, loads):
    """Flop and clock-gate SE pins that the scan enable reaches through buffers and inverters."""
    flops = gates = 0
    stack = [net]
    while stack:
        current = stack.pop()
        for instance, pin in loads.get(current, []):
            cell = cells[instance]
            if pin == "SE":
                if is_scan_flop(cell, pins[instance]):
                    flops += 1
                else:
                    gates += 1
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                stack.append(pins[instance]["Y"])
    return flops, gates


def read_record(path):
    """Flop order of each chain as the stitcher recorded it."""
    chains = {}
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                current = int(words[1])
                chains[current] = []
            elif current is None:
                raise ChainError(f"{path}: flop before the first chain line")
            else:
                chains[current].append(plain(words[0]).replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--record", help="the stitcher's chain file, whose flop order must match")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    arguments = parser.parse_args()

    try:
        cells, pins, loads, ports = read_netlist(arguments.netlist)
        for bus in (arguments.scan_in, arguments.scan_out):
            if bus not in ports:
                raise ChainError(f"the netlist has no bus port {bus}")
        width = ports[arguments.scan_in][1] - ports[arguments.scan_in][2] + 1
        if width != arguments.chains:
            raise ChainError(f"{arguments.scan_in} is {width} bits wide, {arguments.chains} chains expected")
        high, low = ports[arguments.scan_out][1:]
        ends = {f"{arguments.scan_out}[{bit}]" for bit in range(low, high + 1)}
        scan_flops = sum(1 for name, cell in cells.items() if is_scan_flop(cell, pins[name]))

        chains = []
        for index in range(arguments.chains):
            scan_in = f"{arguments.scan_in}[{index}]"
            flops, scan_out, inversions, buffers, inverters = trace(scan_in, cells, pins, loads, ends)
            chains.append((index, scan_in, scan_out, flops, inversions, buffers, inverters))
        in_chains = sum(len(chain[3]) for chain in chains)
        if in_chains != scan_flops:
            raise ChainError(f"{in_chains} flops in the chains but {scan_flops} scan flops in the netlist")
        enabled, gates = scan_enable_loads(arguments.scan_enable, cells, pins, loads)
        if enabled != scan_flops:
            raise ChainError(f"{arguments.scan_enable} reaches {enabled} of {scan_flops} scan flops")

        misses = []
        if arguments.record:
            record = read_record(arguments.record)
            for index, _, _, flops, *_ in chains:
                recorded = record.get(index, [])
                order = [name for name, _, _ in flops]
                if order != recorded:
                    first = next((at for at, (a, b) in enumerate(zip(order, recorded)) if a != b),
                                 min(len(order), len(recorded)))
                    misses.append(f"chain {index} differs from the stitcher's record at flop {first + 1} "
                                  f"({len(order)} traced, {len(recorded)} recorded)")
    except (ChainError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"view_chains: ERROR {type(error).__name__}: {error}")
        return 2

    lines = ["# generated by flow/view_chains.py from the final netlist, do not edit",
             f"# {arguments.chains} chains shift on the rising edge of clk while {arguments.scan_enable} is high. "
             "The scan flops have only QN and each inverts.",
             "# chain: index, scan input, scan output, flops, inversions from scan input to scan output, "
             "buffers and inverters on the way",
             "# flop: position from the scan input, instance, cell, inversions from the scan input to its SI"]
    for index, scan_in, scan_out, flops, inversions, buffers, inverters in chains:
        lines.append(f"chain {index} scan_in {scan_in} scan_out {scan_out} length {len(flops)} "
                     f"inversions {inversions} buffers {buffers} inverters {inverters}")
        for position, (name, cell, before) in enumerate(flops, start=1):
            lines.append(f"  {position} {name} {cell} {before}")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    for index, scan_in, scan_out, flops, inversions, buffers, inverters in chains:
        print(f"  chain {index}: {scan_in} to {scan_out}, {len(flops)} flops, {inversions} inversions "
              f"({buffers} buffers, {inverters} inverters on the way)")
    print(f"  {arguments.scan_enable} reaches all {enabled} scan flops and {gates} clock-gate test enables")
    for miss in misses:
        print(f"  {miss}")
    lengths = [len(chain[3]) for chain in chains]
    if misses:
        print(f"view_chains: FAIL {len(misses)} chains differ from the stitcher's record")
        return 1
    checked = ", flop order as the stitcher recorded" if arguments.record else ""
    print(f"view_chains: PASS {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{in_chains} in all{checked}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
