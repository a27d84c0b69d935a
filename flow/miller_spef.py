#!/usr/bin/env python3
# ===========================================================================
# miller_spef.py : bus couplings of a SPEF scaled by Miller factors
# ===========================================================================
"""Writes one SPEF per Miller factor from an extraction that holds the bus
wires as nets of their own.

Usage: miller_spef.py SPEF BUS_PATTERN BUS_COUNT SUMMARY FACTOR=SPEF ...
"""

import re
import sys

UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}


def fail(message):
    sys.exit(f"miller_spef: {message}")


# ---------------------------------------------------------------------------
# Arguments
# ---------------------------------------------------------------------------
if len(sys.argv) < 6:
    fail("usage: miller_spef.py SPEF BUS_PATTERN BUS_COUNT SUMMARY FACTOR=SPEF ...")
source, pattern, expected, summary_path = sys.argv[1:5]
bus_pattern = re.compile(pattern)
expected = int(expected)
outputs = []
for argument in sys.argv[5:]:
    factor, _, path = argument.partition("=")
    if not path or not re.fullmatch(r"[0-9]+(\.[0-9]*)?", factor):
        fail(f"'{argument}' is not FACTOR=SPEF")
    outputs.append((float(factor), path))


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def scaled(value):
    return f"{value:.6g}"


# ---------------------------------------------------------------------------
# Header and name map
# ---------------------------------------------------------------------------
handles = [open(path, "w") for _, path in outputs]


def write_all(text):
    for handle in handles:
        handle.write(text)


names = {}
bus_tokens = set()
cap_unit = None
spef = open(source)
line = spef.readline()
if not line.startswith("*SPEF"):
    fail(f"{source} does not begin with *SPEF")
section = "header"
while line and not line.startswith("*D_NET"):
    fields = line.split()
    if fields and fields[0] == "*C_UNIT":
        if len(fields) != 3 or fields[2].upper() not in UNITS:
            fail(f"unknown capacitance unit '{line.strip()}'")
        cap_unit = float(fields[1]) * UNITS[fields[2].upper()]
    if fields and fields[0] in ("*NAME_MAP", "*PORTS"):
        section = fields[0]
    elif section == "*NAME_MAP" and len(fields) == 2 and fields[0].startswith("*"):
        names[fields[0]] = fields[1]
        if bus_pattern.match(plain(fields[1])):
            bus_tokens.update(fields)
            line = spef.readline()
            continue
    elif section == "*PORTS" and fields and bus_pattern.match(plain(names.get(fields[0], fields[0]))):
        bus_tokens.add(fields[0])
        line = spef.readline()
        continue
    write_all(line)
    line = spef.readline()
if cap_unit is None:
    fail(f"{source} has no *C_UNIT line")


def is_bus(node):
    return node.rsplit(":", 1)[0] in bus_tokens or node in bus_tokens


# ---------------------------------------------------------------------------
# Nets
# ---------------------------------------------------------------------------
# Every coupling is listed under both of its nets, so a block net's own
# section holds all that it couples to the bus wires. The bus nets' sections
# are dropped, and each coupling to them becomes a ground capacitance of the
# block net at its factor.
bus_nets = 0
bus_capacitance = 0.0
bus_side_coupling = 0.0
block_nets = 0
ground = 0.0
block_coupling = 0.0
per_net = {}

while line:
    fields = line.split()
    if not fields:
        write_all(line)
        line = spef.readline()
        continue
    if fields[0] != "*D_NET" or len(fields) != 3:
        fail(f"unparsed line '{line.strip()}'")
    token, total = fields[1], float(fields[2])
    name = plain(names.get(token, token))
    body = []
    line = spef.readline()
    while line and not line.startswith("*END"):
        body.append(line)
        line = spef.readline()
    if not line:
        fail(f"net {name} has no *END")
    line = spef.readline()

    if token in bus_tokens or bus_pattern.match(name):
        bus_nets += 1
        bus_capacitance += total * cap_unit
        part = None
        for entry in body:
            words = entry.split()
            if words and words[0].startswith("*") and not words[0][1:].isdigit():
                part = words[0]
            elif part == "*CAP" and len(words) == 4 and not (is_bus(words[1]) and is_bus(words[2])):
                bus_side_coupling += float(words[3]) * cap_unit
        continue

    block_nets += 1
    head, caps, tail = [], [], []
    bus_coupling = 0.0
    aggressors = set()
    part = None
    for entry in body:
        words = entry.split()
        if words and words[0].startswith("*") and not words[0][1:].isdigit():
            part = words[0]
        if not words or part != "*CAP" or words[0] == "*CAP":
            (tail if part in ("*RES", "*INDUC") else head).append(entry)
            continue
        if len(words) == 3:
            ground += float(words[2]) * cap_unit
            caps.append((words[1], None, float(words[2])))
        elif len(words) == 4 and (is_bus(words[1]) or is_bus(words[2])):
            own, other = (words[2], words[1]) if is_bus(words[1]) else (words[1], words[2])
            bus_coupling += float(words[3])
            aggressors.add(other.rsplit(":", 1)[0])
            caps.append((own, "bus", float(words[3])))
        elif len(words) == 4:
            block_coupling += float(words[3]) * cap_unit / 2
            caps.append((words[1], words[2], float(words[3])))
        else:
            fail(f"unparsed capacitance '{entry.strip()}' of net {name}")
    if bus_coupling > 0:
        per_net[name] = (total * cap_unit, bus_coupling * cap_unit, len(aggressors))

    for (factor, _), handle in zip(outputs, handles):
        lines = [f"*D_NET {token} {scaled(total + (factor - 1) * bus_coupling)}\n"]
        lines += head
        index = 0
        for node, other, value in caps:
            if other == "bus":
                if factor == 0:
                    continue
                other, value = None, factor * value
            index += 1
            if other is None:
                lines.append(f"{index} {node} {scaled(value)}\n")
            else:
                lines.append(f"{index} {node} {other} {scaled(value)}\n")
        lines += tail
        lines.append("*END\n")
        handle.write("".join(lines))
spef.close()
for handle in handles:
    handle.close()

# ---------------------------------------------------------------------------
# Checks and summary
# ---------------------------------------------------------------------------
coupled = sum(value[1] for value in per_net.values())
if bus_nets != expected:
    fail(f"{bus_nets} bus nets in {source}, {expected} expected")
if block_nets == 0 or coupled <= 0:
    fail(f"no block net of {source} couples to a bus net")
if abs(coupled - bus_side_coupling) > 1e-3 * coupled:
    fail(f"couplings of the bus nets ({bus_side_coupling:.1f} fF) and of the block nets "
         f"({coupled:.1f} fF) differ")

with open(summary_path, "w") as summary:
    summary.write(f"bus_nets {bus_nets}\n")
    summary.write(f"bus_capacitance {bus_capacitance:.3f}\n")
    summary.write(f"block_nets {block_nets}\n")
    summary.write(f"coupled_nets {len(per_net)}\n")
    summary.write(f"bus_coupling {coupled:.3f}\n")
    summary.write(f"block_coupling {block_coupling:.3f}\n")
    summary.write(f"ground {ground:.3f}\n")
    ranked = sorted(per_net.items(), key=lambda item: -item[1][1])
    for name, (total, bus, count) in ranked:
        summary.write(f"net {name} {total:.4f} {bus:.4f} {count}\n")
print(f"miller_spef: {block_nets} block nets, {len(per_net)} coupled to {bus_nets} bus nets, "
      f"{coupled:.1f} fF of coupling")
