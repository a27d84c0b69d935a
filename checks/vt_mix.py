#!/usr/bin/env python3
# ===========================================================================
# vt_mix.py : SLVT share of cells, LVT flops and clock cells
# ===========================================================================
"""Fails when SLVT cells exceed their share, or a flop or clock cell is not LVT.

Usage: vt_mix.py DESIGN LEF... [--limit 32] [--clock clk]

DESIGN is a DEF or a Verilog netlist. Fill, decap, tap and end cells (LEF
classes CORE SPACER, CORE WELLTAP and ENDCAP) and macros are left out of the
count. Clock cells are the cells reached from the clock port through
anything but a flop's or a macro's clock pin: buffers, inverters and clock
gates.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_views import Library, LayoutError, open_text, statements  # noqa: E402

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
SEQUENTIAL = re.compile(r"^(S?DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")


# ---------------------------------------------------------------------------
# Designs
# ---------------------------------------------------------------------------
def read_def(path):
    """Instances by name, and the (instance, pin) pairs of each net; ports as ('PIN', name)."""
    instances = {}
    nets = {}
    for section, tokens in statements(path, {"COMPONENTS", "NETS"}):
        if section == "COMPONENTS":
            instances[tokens[1]] = tokens[2]
            continue
        pairs = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            pairs.append((tokens[index + 1], tokens[index + 2]))
            index += 4 if tokens[index + 3] == ")" else 5
        nets[tokens[1]] = pairs
    return instances, nets


def read_verilog(path):
    instances = {}
    nets = defaultdict(list)
    aliases = []
    with open_text(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        raise LayoutError(f"{path} holds {len(modules)} modules; a flat netlist of one is expected")
    body = modules[0]
    name = r"(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"
    # the first statement is the module's port list
    for statement in body.split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout", "wire", "supply0", "supply1", "reg", "tri"):
            continue
        if word == "assign":
            match = re.match(rf"assign\s+{name}\s*=\s*{name}\s*$", statement)
            if not match:
                raise LayoutError(f"unread assignment: {statement[:80]}")
            aliases.append((normal(match.group(1)), normal(match.group(2))))
            continue
        match = re.match(rf"([A-Za-z_][\w$]*)\s+{name}\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise LayoutError(f"unread statement: {statement[:80]}")
        master, instance, connections = match.group(1), normal(match.group(2)), match.group(3)
        instances[instance] = master
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            if net and not net.startswith("{"):
                nets[normal(net)].append((instance, pin))
    # ports keep their names as nets; an assignment joins two names
    for left, right in aliases:
        nets[left].extend(nets.get(right, []))
        nets[right] = nets[left]
    return instances, nets


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name).replace("\\", "")


# ---------------------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------------------
def clock_cells(instances, nets, library, clock):
    """Cells reached from the clock port's net, through every pin but a sink's clock pin."""
    by_pin = defaultdict(list)
    for net, pairs in nets.items():
        for pair in pairs:
            by_pin[pair].append(net)
    start = [net for net, pairs in nets.items() if ("PIN", clock) in pairs or net == clock]
    if not start:
        raise LayoutError(f"no net reaches the port {clock}")
    seen_nets = set(start)
    queue = list(start)
    cells = set()
    sinks = 0
    while queue:
        net = queue.pop()
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                continue
            master = library.macros.get(instances.get(instance, ""))
            if master is None:
                raise LayoutError(f"no LEF for {instance} ({instances.get(instance)})")
            use = master["pins"].get(pin, {})
            if use.get("direction") != "INPUT":
                continue
            sequential = SEQUENTIAL.match(instances[instance]) and not instances[instance].startswith("ICG")
            if master["class"].startswith("BLOCK") or sequential:
                sinks += 1
                continue
            cells.add(instance)
            for out_pin, out in master["pins"].items():
                if out.get("direction") == "OUTPUT":
                    for out_net in by_pin.get((instance, out_pin), []):
                        if out_net not in seen_nets:
                            seen_nets.add(out_net)
                            queue.append(out_net)
    return cells, sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--limit", type=float, default=32.0, help="SLVT share of cells, percent")
    parser.add_argument("--clock", default="clk")
    arguments = parser.parse_args()

    try:
        library = Library(arguments.lefs)
        if arguments.design.endswith((".def", ".def.gz")):
            instances, nets = read_def(arguments.design)
        else:
            instances, nets = read_verilog(arguments.design)
        if not instances:
            raise LayoutError(f"{arguments.design} holds no instances")

        counts = Counter()
        left_out = Counter()
        flops = Counter()
        for instance, master_name in instances.items():
            master = library.macros.get(master_name)
            if master is None:
                raise LayoutError(f"no LEF for {master_name} ({instance})")
            kind = master["class"]
            if kind.startswith("BLOCK"):
                left_out["macros"] += 1
                continue
            if "SPACER" in kind or "WELLTAP" in kind or "ENDCAP" in kind:
                left_out[kind.lower()] += 1
                continue
            match = FLAVOUR.search(master_name)
            if not match:
                raise LayoutError(f"{master_name} has no Vt suffix")
            flavour = FLAVOURS[match.group(1)]
            counts[flavour] += 1
            if SEQUENTIAL.match(master_name) and not master_name.startswith("ICG"):
                flops[flavour] += 1

        clock, sinks = clock_cells(instances, nets, library, arguments.clock)
        clock_flavours = Counter(FLAVOURS[FLAVOUR.search(instances[c]).group(1)] for c in clock)
    except (LayoutError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"vt_mix: ERROR {type(error).__name__}: {error}")
        return 2

    total = sum(counts.values())
    share = 100.0 * counts["SLVT"] / total
    print(f"  {total} cells counted: " + ", ".join(f"{counts[f]} {f}" for f in sorted(counts)))
    print("  left out: " + (", ".join(f"{n} {k}" for k, n in sorted(left_out.items())) or "nothing"))
    print("  flops: " + ", ".join(f"{flops[f]} {f}" for f in sorted(flops)))
    print(f"  clock cells from {arguments.clock} to {sinks} sink pins: "
          + (", ".join(f"{clock_flavours[f]} {f}" for f in sorted(clock_flavours)) or "none"))
    misses = []
    if share > arguments.limit:
        misses.append(f"SLVT {share:.2f}% over {arguments.limit:g}%")
    if set(flops) - {"LVT"}:
        misses.append(f"{sum(n for f, n in flops.items() if f != 'LVT')} flops not LVT")
    if set(clock_flavours) - {"LVT"}:
        misses.append(f"{sum(n for f, n in clock_flavours.items() if f != 'LVT')} clock cells not LVT")
    if sinks == 0:
        misses.append(f"no register or macro clock pin reached from {arguments.clock}")
    verdict = "FAIL" if misses else "PASS"
    print(f"vt_mix: {verdict} SLVT {share:.2f}% of {total} cells (at most {arguments.limit:g}%), "
          f"flops {'all LVT' if set(flops) <= {'LVT'} else 'not all LVT'}, "
          f"{len(clock)} clock cells {'all LVT' if set(clock_flavours) <= {'LVT'} else 'not all LVT'}"
          + (f"; {'; '.join(misses)}" if misses else ""))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
