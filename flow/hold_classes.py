#!/usr/bin/env python3
# ===========================================================================
# hold_classes.py : hold buffers classed by the pins that their chains feed
# ===========================================================================
"""Classes hold buffers by the pins at which their chains end.

From a buffer the script follows its output net through further hold
buffers to the first pins that are not a hold buffer's, and names the
class by those pins: scan input, register data, clock gate, memory pin,
output port or other logic. The buffers to class are the instances named
hold<N> of the final netlist, or with --before only those that an earlier
stage's DEF does not hold (the ECO's own, against the routed DEF).

Usage: hold_classes.py NETLIST.v [--before EARLIER.def]
"""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def fail(message):
    sys.exit(f"hold_classes: {message}")


def read_netlist(path):
    text = open(path).read()
    body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S)
    if body is None:
        fail(f"{path} holds no module")
    cells, drivers, sinks = {}, {}, collections.defaultdict(list)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body.group(1), re.S | re.M):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        cells[name] = cell
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            net = net.strip()
            if not net:
                continue
            if pin in OUTPUT_PINS or pin.startswith(("rdata_out", "rd_out")):
                drivers[name] = net
            else:
                sinks[net].append((name, pin))
    if not cells:
        fail(f"{path} holds no instance")
    return cells, drivers, sinks


def pin_class(cell, pin):
    if cell.startswith("fakeram"):
        return "memory " + re.sub(r"_in.*", "", pin)
    if cell.startswith("fakeregfile"):
        return "register file " + re.sub(r"_in.*", "", pin)
    if cell.startswith(("SDF", "DFF")):
        return {"SI": "scan input", "D": "register data"}.get(pin, "register " + pin)
    if cell.startswith("ICG"):
        return "clock gate " + pin
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--before")
    args = parser.parse_args()
    cells, drivers, sinks = read_netlist(args.netlist)
    names = [name for name in cells if re.fullmatch(r"hold\d+", name)]
    if args.before:
        text = open(args.before).read()
        if not re.search(r"^COMPONENTS \d+ ;", text, re.M):
            fail(f"{args.before} has no COMPONENTS section")
        earlier = set(re.findall(r"^\s*- (hold\d+) ", text, re.M))
        missing = earlier - set(cells)
        if missing:
            fail(f"{len(missing)} hold buffers of {args.before} are not in the netlist, {sorted(missing)[0]} first")
        names = [name for name in names if name not in earlier]
    if not names:
        fail("no hold buffer to class")
    counts = collections.Counter()
    for name in names:
        stack, ends = [name], set()
        while stack:
            here = stack.pop()
            net = drivers.get(here)
            if net is None:
                fail(f"{here} drives no net")
            loads = sinks.get(net, [])
            if not loads:
                ends.add("output port")
            for load, pin in loads:
                if re.fullmatch(r"hold\d+", load):
                    stack.append(load)
                else:
                    ends.add(pin_class(cells[load], pin))
        counts[" + ".join(sorted(ends))] += 1
    print(f"{len(names)} hold buffers, by the pins that their chains end at")
    for kind, count in counts.most_common():
        print(f"{count:8d}  {kind}")


if __name__ == "__main__":
    main()
