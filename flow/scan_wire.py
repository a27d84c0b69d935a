#!/usr/bin/env python3
# ===========================================================================
# scan_wire.py : routed length of the scan nets
# ===========================================================================

import argparse
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from layout_views import Library, LayoutError, statements  # noqa: E402

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SCAN_PIN = "SI"
PASSING = ("BUF", "HB")
CLASSES = [
    ("pure", "SI nets whose every load is a scan input"),
    ("shared", "SI nets that also carry functional loads"),
    ("scan_in", "scan_in port nets, from the port to its buffer"),
    ("scan_out", "chain-end nets, from the last flop through the port buffer to scan_out"),
]
APART = ("link", "link nets ahead of a buffer or delay cell that drives an SI net")


class WireError(Exception):
    pass


# ---------------------------------------------------------------------------
# Wiring of one net
# ---------------------------------------------------------------------------
def wire_length(name, tokens, vias, dbu):
    """Length in um by layer of the regular wiring in the tokens after a net's pins."""
    lengths = Counter()
    index = 0
    routed = False
    while index < len(tokens):
        if tokens[index] != "+":
            raise WireError(f"net {name}: unparsed word {tokens[index]!r}")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword not in WIRING:
            while index < len(tokens) and tokens[index] != "+":
                index += 1
            continue
        routed = True
        index = wiring(name, tokens, index, vias, dbu, lengths)
    return lengths, routed


def wiring(name, tokens, index, vias, dbu, lengths):
    layer = None
    previous = None
    while index < len(tokens) and tokens[index] != "+":
        word = tokens[index]
        if layer is None or word == "NEW":
            if word == "NEW":
                index += 1
            if index >= len(tokens):
                raise WireError(f"net {name}: NEW without a layer")
            layer = tokens[index]
            previous = None
            index += 1
            while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                index += 1 if tokens[index] == "TAPER" else 2
            continue
        if word == "(":
            point, index = read_point(name, tokens, index, previous)
            if previous is not None:
                dx, dy = abs(point[0] - previous[0]), abs(point[1] - previous[1])
                if dx and dy:
                    raise WireError(f"net {name}: diagonal segment on {layer} at {previous} {point}")
                lengths[layer] += (dx + dy) / dbu
            previous = point
        elif word == "MASK":
            index += 2
        elif word == "RECT":
            if tokens[index + 1: index + 2] != ["("] or tokens[index + 6: index + 7] != [")"]:
                raise WireError(f"net {name}: unparsed RECT on {layer}")
            index += 7
        elif word == "VIRTUAL":
            point, index = read_point(name, tokens, index + 1, previous)
            previous = point
        elif word in vias:
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTS:
                index += 1
        else:
            raise WireError(f"net {name}: unparsed word {word!r} on {layer}")
    return index


def read_point(name, tokens, index, previous):
    if tokens[index] != "(":
        raise WireError(f"net {name}: a point is expected at {tokens[index]!r}")
    try:
        closing = tokens.index(")", index)
    except ValueError:
        raise WireError(f"net {name}: an open point") from None
    values = tokens[index + 1:closing]
    if len(values) not in (2, 3):
        raise WireError(f"net {name}: unparsed point ( {' '.join(values)} )")
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise WireError(f"net {name}: '*' in the first point of a path")
            point.append(previous[axis])
        else:
            try:
                point.append(int(value))
            except ValueError:
                raise WireError(f"net {name}: unparsed point ( {' '.join(values)} )") from None
    return tuple(point), closing + 1


# ---------------------------------------------------------------------------
# One pass over the DEF
# ---------------------------------------------------------------------------
def read_def(path, library):
    dbu = None
    vias = set(library.vias)
    masters = {}
    ports = {}
    found = []
    for section, tokens in statements(path, {None, "VIAS", "COMPONENTS", "PINS", "NETS"}):
        if section is None:
            if tokens[0] == "UNITS":
                dbu = int(tokens[3])
        elif section == "VIAS":
            vias.add(tokens[1])
        elif section == "COMPONENTS":
            masters[tokens[1].replace("\\", "")] = tokens[2]
        elif section == "PINS":
            if "NET" not in tokens or "DIRECTION" not in tokens:
                raise WireError(f"{path}: port {tokens[1]} has no NET or DIRECTION")
            ports[tokens[1].replace("\\", "")] = (tokens[tokens.index("NET") + 1].replace("\\", ""),
                                                   tokens[tokens.index("DIRECTION") + 1])
        elif section == "NETS":
            if dbu is None:
                raise WireError(f"{path} has nets before UNITS")
            if len(tokens) < 2 or tokens[0] != "-":
                raise WireError(f"{path}: unparsed net statement {' '.join(tokens[:6])}")
            pins = []
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                closing = tokens.index(")", index)
                if closing - index < 3:
                    raise WireError(f"{path}: net {tokens[1]} has a pin of one word")
                pins.append((tokens[index + 1].replace("\\", ""), tokens[index + 2]))
                index = closing + 1
            name = tokens[1].replace("\\", "")
            lengths, routed = wire_length(name, tokens[index:], vias, dbu)
            found.append({"name": name, "pins": pins, "lengths": lengths, "routed": routed})
    if dbu is None:
        raise WireError(f"{path} has no UNITS")
    return masters, ports, found


# ---------------------------------------------------------------------------
# Classes of scan nets
# ---------------------------------------------------------------------------
def direction(library, masters, ports, component, pin):
    if component == "PIN":
        if pin not in ports:
            raise WireError(f"a net names port {pin}, which the DEF lacks")
        return "OUTPUT" if ports[pin][1] == "INPUT" else "INPUT"
    master = library.macros.get(masters.get(component, ""))
    if master is None:
        raise WireError(f"no LEF cell {masters.get(component)} for {component}")
    if pin not in master["pins"]:
        raise WireError(f"{masters[component]} has no pin {pin} ({component})")
    return master["pins"][pin]["direction"]


def classify(library, masters, ports, found):
    is_scan = {master for master, cell in library.macros.items() if SCAN_PIN in cell["pins"] and "SE" in cell["pins"]}
    ties = {master for master, cell in library.macros.items() if "TIE" in cell["class"]}
    by_name = {net["name"]: net for net in found}
    driver_of = {}
    input_net = {}
    for net in found:
        for component, pin in net["pins"]:
            kind = direction(library, masters, ports, component, pin)
            if kind == "OUTPUT":
                driver_of[net["name"]] = (component, pin)
            elif kind == "INPUT" and component != "PIN" and masters[component].startswith(PASSING):
                input_net[component] = net["name"]

    classes = {}
    tied = []
    for net in found:
        scan_loads = [(c, p) for c, p in net["pins"] if p == SCAN_PIN and c != "PIN" and masters[c] in is_scan]
        if not scan_loads:
            continue
        driver = driver_of.get(net["name"])
        if driver and driver[0] != "PIN" and masters[driver[0]] in ties:
            tied.append(net["name"])
            continue
        others = [(c, p) for c, p in net["pins"] if (c, p) != driver and (c, p) not in scan_loads]
        classes[net["name"]] = "shared" if others else "pure"

    for port, (net_name, _) in ports.items():
        if not port.startswith(("scan_in", "scan_out")):
            continue
        if net_name not in by_name:
            raise WireError(f"port {port} names net {net_name}, which the DEF lacks")
        if port.startswith("scan_in") and net_name not in classes:
            classes[net_name] = "scan_in"
        if port.startswith("scan_out"):
            name = net_name
            while name is not None and name not in classes:
                classes[name] = "scan_out"
                driver = driver_of.get(name)
                if driver is None or driver[0] == "PIN" or not masters[driver[0]].startswith(PASSING):
                    break
                name = input_net.get(driver[0])

    link = []
    for name, kind in list(classes.items()):
        if kind not in ("pure", "shared"):
            continue
        driver = driver_of.get(name)
        while driver and driver[0] != "PIN" and masters[driver[0]].startswith(PASSING):
            upstream = input_net.get(driver[0])
            if upstream is None or upstream in classes:
                break
            classes[upstream] = "link"
            link.append(upstream)
            driver = driver_of.get(upstream)
    return classes, tied


def main():
    parser = argparse.ArgumentParser(description="Routed length of the nets that feed scan inputs.")
    parser.add_argument("def_path")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tsv")
    arguments = parser.parse_args()
    try:
        return measure(arguments)
    except (WireError, LayoutError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"scan_wire: ERROR {type(error).__name__}: {error}")
        return 2


def measure(arguments):
    for path in [arguments.def_path] + arguments.lef:
        if not Path(path).is_file():
            raise WireError(f"no file {path}")
    library = Library(arguments.lef)
    masters, ports, found = read_def(arguments.def_path, library)
    classes, tied = classify(library, masters, ports, found)
    by_name = {net["name"]: net for net in found}
    if not any(kind in ("pure", "shared") for kind in classes.values()):
        raise WireError(f"{arguments.def_path} has no net on a scan input")
    unrouted = sorted(name for name in classes if not by_name[name]["routed"])
    if unrouted:
        raise WireError(f"{len(unrouted)} of {len(classes)} scan nets have no routed wire "
                        f"({', '.join(unrouted[:3])}), so the DEF is not routed")

    totals = defaultdict(float)
    counts = Counter()
    layers = defaultdict(Counter)
    for name, kind in classes.items():
        length = sum(by_name[name]["lengths"].values())
        totals[kind] += length
        counts[kind] += 1
        layers[kind].update(by_name[name]["lengths"])
    whole = sum(sum(net["lengths"].values()) for net in found)

    lines = [f"# written by flow/scan_wire.py from {arguments.def_path}", ""]
    lines.append("Length is the sum of the regular wiring's segments between their points (centre lines, no")
    lines.append("extensions, vias or patches). An SI net holds an SI pin of a scan flop and is not driven by a tie cell.")
    lines.append("")
    header = f"{'class':<10}  {'nets':>6}  {'um':>10}  description"
    lines.append(header)
    lines.append("-" * len(header))
    for kind, text in CLASSES + [APART]:
        lines.append(f"{kind:<10}  {counts[kind]:>6}  {totals[kind]:>10.1f}  {text}")
    counted = [kind for kind, _ in CLASSES]
    lines.append(f"{'total':<10}  {sum(counts[k] for k in counted):>6}  {sum(totals[k] for k in counted):>10.1f}"
                 f"  every net that drives a scan input, with the ports' nets")
    lines.append(f"{'SI nets':<10}  {counts['pure'] + counts['shared']:>6}  {totals['pure'] + totals['shared']:>10.1f}"
                 f"  routed nets with SI pins alone (release 1.4's definition)")
    lines.append("")
    lines.append("Link nets are not in the total.")
    lines.append(f"{len(tied)} nets on SI pins are driven by tie cells (spare flops) and are not counted.")
    lines.append(f"The whole layout's regular wiring is {whole:.1f} um over {len(found)} nets.")
    lines.append("")
    layer_names = sorted({layer for counter in layers.values() for layer in counter},
                         key=lambda name: (len(name), name))
    lines.append("By layer, in um:")
    lines.append(f"{'class':<10}  " + "  ".join(f"{name:>8}" for name in layer_names))
    for kind, _ in CLASSES + [APART]:
        lines.append(f"{kind:<10}  " + "  ".join(f"{layers[kind][name]:>8.1f}" for name in layer_names))
    lines.append("")
    lines.append(f"scan_wire: {sum(totals[k] for k in counted):.1f} um on {sum(counts[k] for k in counted)} nets, "
                 f"{totals['shared']:.1f} um on {counts['shared']} nets with functional loads; "
                 f"SI nets {totals['pure'] + totals['shared']:.1f} um")
    print("\n".join(lines))

    if arguments.tsv:
        with open(arguments.tsv, "w") as stream:
            stream.write(f"# written by flow/scan_wire.py from {arguments.def_path}\n")
            stream.write("net\tclass\tum\tpins\n")
            for name in sorted(classes):
                stream.write(f"{name}\t{classes[name]}\t{sum(by_name[name]['lengths'].values()):.3f}\t"
                             f"{len(by_name[name]['pins'])}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
