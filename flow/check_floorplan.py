#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py : floorplan, pin and scan targets of the placed design
# ===========================================================================
"""Holds the floorplan and placed DEFs and the flow's settings to the plan.

Usage: check_floorplan.py CONFIG FLOORPLAN_DEF PLACED_DEF
"""

import glob
import math
import os
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.005
CHANNEL_MIN = 12.0
CHANNEL_MACROS_MAX = 2
SIGNAL_LAYERS = ("M2", "M7")
SCAN_CHAINS = 8
RESERVED_STRIDE = 3
WEST_PORTS = ("prim_",)
EAST_PORTS = ("chunk_",)
SOUTH_PORTS = ("clk", "rst_n", "scan_")
SIDE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5"}}
PASS_THROUGH = {"A": "Y"}
BACK_SPACING = {}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def note(message):
    print(f"ok   {message}")


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def read_config(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            if line.lstrip().startswith("#"):
                continue
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    for key, value in settings.items():
        settings[key] = re.sub(r"\$\((\w+)\)", lambda m: os.environ.get(m.group(1), settings.get(m.group(1), "")), value)
    return settings


def read_lef(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}, "obs": []}
                    obstruction = None
                elif name is None:
                    continue
                elif words[0] == "OBS":
                    obstruction = ""
                elif obstruction is not None and words[0] == "LAYER":
                    obstruction = words[1]
                elif obstruction is not None and words[0] == "RECT":
                    masters[name]["obs"].append((obstruction,) + tuple(float(w) for w in words[1:5]))
                elif obstruction is not None and words[0] == "END":
                    obstruction = None
                elif words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"use": "SIGNAL", "rects": []}
                elif words[0] == "USE" and pin:
                    masters[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "RECT" and pin:
                    masters[name]["pins"][pin]["rects"].append(tuple(float(w) for w in words[1:5]))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def def_sections(path):
    with open(path) as handle:
        text = handle.read()
    sections = {}
    for match in re.finditer(r"^(VIAS|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS) \d+ ;(.*?)^END \1", text, re.S | re.M):
        sections[match.group(1)] = [s.strip() for s in match.group(2).split(";") if s.strip()]
    header = text[: text.find("COMPONENTS")]
    return header, sections


def read_def(path):
    header, sections = def_sections(path)
    design = {"path": path}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header).groups()]
    design["die"] = die
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", header, re.M):
        site, x, y, count, _, step, _ = match.groups()
        rows.append((int(x), int(y), int(x) + int(count) * int(step), int(step)))
    design["rows"] = rows
    heights = sorted({r[1] for r in rows})
    design["row_height"] = min((b - a for a, b in zip(heights, heights[1:])), default=1)
    design["tracks"] = {}
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", header, re.M):
        axis, start, count, step, layer = match.groups()
        design["tracks"][(layer, axis)] = (int(start), int(count), int(step))

    components = {}
    for statement in sections.get("COMPONENTS", []):
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for statement in sections.get("PINS", []):
        match = re.match(r"- (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        special = "+ SPECIAL" in statement
        pins[match.group(1)] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "special": special,
        }
    design["pins"] = pins

    blockages = []
    for statement in sections.get("BLOCKAGES", []):
        match = re.search(r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement, re.S)
        if match:
            blockages.append((match.group(1),) + tuple(int(v) for v in match.groups()[1:]))
    design["blockages"] = blockages

    # M7 extents (x1, x2) of the vias that the DEF defines
    via_m7 = {}
    for statement in sections.get("VIAS", []):
        name = statement.split()[1]
        rects = re.findall(r"RECT M7 \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)", statement)
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
        if rects:
            via_m7[name] = [(int(a), int(b)) for a, b in rects]
        elif layers and "M7" in layers.groups():
            numbers = {key: [int(v) for v in values.split()] for key, values in
                       re.findall(r"\+ (CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL|ORIGIN|OFFSET) ([-\d ]+)", statement)}
            if "ORIGIN" in numbers or "OFFSET" in numbers:
                fail(f"via {name} has an origin or offset, which is not read")
                continue
            columns = numbers.get("ROWCOL", [1, 1])[1]
            half = (columns * numbers["CUTSIZE"][0] + (columns - 1) * numbers.get("CUTSPACING", [0, 0])[0]) // 2
            enclosure = numbers["ENCLOSURE"][0 if layers.group(1) == "M7" else 2]
            via_m7[name] = [(-half - enclosure, half + enclosure)]
        else:
            via_m7[name] = []

    # (layer, width, x, y, x2) of special wires, and M7 extents of special
    # wires and vias
    special_shapes = []
    special_m7 = []
    for statement in sections.get("SPECIALNETS", []):
        for match in re.finditer(r"(?:ROUTED|NEW) (M\d) (\d+) [^(]*\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", statement):
            layer, width, x1, y1, x2, y2 = match.groups()
            special_shapes.append((layer, int(width), int(x1), int(y1), int(x1) if x2 == "*" else int(x2)))
            if layer == "M7":
                low, high = sorted((int(x1), int(x1) if x2 == "*" else int(x2)))
                special_m7.append((low - int(width) // 2, high + int(width) // 2))
        for match in re.finditer(r"\( (-?\d+) (-?\d+)(?: -?\d+)? \) ([A-Za-z_]\w*)(?: DO (\d+) BY \d+ STEP (-?\d+) -?\d+)?", statement):
            x, _, via, columns, step = match.groups()
            if via in ("NEW", "DO", "RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE"):
                continue
            if via not in via_m7:
                fail(f"special wiring uses via {via}, which the DEF does not define")
                continue
            for column in range(int(columns or 1)):
                origin = int(x) + column * int(step or 0)
                special_m7.extend((origin + a, origin + b) for a, b in via_m7[via])
    design["special_shapes"] = special_shapes
    design["special_m7"] = special_m7

    nets = {}
    wires = defaultdict(set)
    for statement in sections.get("NETS", []):
        match = re.match(r"- (\S+)", statement)
        if not match:
            continue
        name = match.group(1)
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d)", statement):
            wires[name].add(layer)
    design["nets"] = nets
    design["wire_layers"] = wires
    return design


# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------
def check_settings(settings):
    expected = {
        "CORE_UTILIZATION": UTILIZATION,
        "CORE_ASPECT_RATIO": 1.0 / ASPECT,
        "SCAN_CHAINS": SCAN_CHAINS,
        "RESERVED_STRIDE": RESERVED_STRIDE,
    }
    for key, value in expected.items():
        if key not in settings:
            fail(f"setting {key} is missing")
        elif not math.isclose(float(settings[key]), value, rel_tol=1e-6):
            fail(f"setting {key} is {settings[key]}, the plan has {value:g}")
        else:
            note(f"setting {key} = {settings[key]}")
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    if layers != SIGNAL_LAYERS:
        fail(f"signal layers {layers[0]}..{layers[1]}, the plan has {SIGNAL_LAYERS[0]}..{SIGNAL_LAYERS[1]}")
    else:
        note(f"signal layers {layers[0]}..{layers[1]}")
    if settings.get("RESERVED_LAYER") != "M7":
        fail(f"reserved layer {settings.get('RESERVED_LAYER')}, the plan has M7")
    if float(settings.get("MACRO_CHANNEL_MIN", 0)) < CHANNEL_MIN:
        fail(f"MACRO_CHANNEL_MIN {settings.get('MACRO_CHANNEL_MIN')} is under {CHANNEL_MIN} um")


# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------
def core_box(design):
    if not design["rows"]:
        fail(f"{design['path']} has no rows")
        return design["die"]
    return [min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + design["row_height"]]


def check_outline(floorplan, masters):
    dbu = floorplan["dbu"]
    x1, y1, x2, y2 = floorplan["die"]
    ratio = (x2 - x1) / (y2 - y1)
    if abs(ratio - ASPECT) > ASPECT_TOLERANCE:
        fail(f"die is {(x2 - x1) / dbu:.3f} x {(y2 - y1) / dbu:.3f} um, ratio {ratio:.4f}, the plan has {ASPECT}")
    else:
        note(f"die {(x2 - x1) / dbu:.3f} x {(y2 - y1) / dbu:.3f} um, ratio {ratio:.4f}")
    core = core_box(floorplan)
    core_ratio = (core[2] - core[0]) / (core[3] - core[1])
    if abs(core_ratio - ASPECT) > ASPECT_TOLERANCE:
        fail(f"core ratio {core_ratio:.4f}, the plan has {ASPECT}")
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    used = 0.0
    for component in floorplan["components"].values():
        master = masters.get(component["master"])
        if master is None:
            fail(f"no LEF for {component['master']}")
            return
        if "WELLTAP" in master["class"] or "ENDCAP" in master["class"]:
            continue
        used += master["size"][0] * master["size"][1]
    utilization = 100.0 * used / core_area
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"utilization at the floorplan {utilization:.2f}%, the plan has {UTILIZATION} +/- {UTILIZATION_TOLERANCE}")
    else:
        note(f"utilization at the floorplan {utilization:.2f}% of {core_area:.1f} um2")


# ---------------------------------------------------------------------------
# Macros, channels and keep-outs
# ---------------------------------------------------------------------------
def pin_side(master):
    """The side of the master (R0) that holds every signal pin."""
    width, height = master["size"]
    sides = set()
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x1, y1, x2, y2 in pin["rects"]:
            if x1 <= 0.001:
                sides.add("west")
            elif x2 >= width - 0.001:
                sides.add("east")
            elif y1 <= 0.001:
                sides.add("south")
            else:
                sides.add("north")
    return sides.pop() if len(sides) == 1 else None


FACING = {("west", "N"): "west", ("west", "FN"): "east", ("east", "N"): "east", ("east", "FN"): "west",
          ("west", "S"): "east", ("west", "FS"): "west", ("east", "S"): "west", ("east", "FS"): "east"}


def check_macros(placed, masters, settings):
    dbu = placed["dbu"]
    core = core_box(placed)
    site = min(r[3] for r in placed["rows"])
    macros = []
    for name, component in placed["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] != "BLOCK":
            continue
        width, height = (round(v * dbu) for v in master["size"])
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        side = pin_side(master)
        face = FACING.get((side, component["orient"]))
        macros.append({"name": name, "box": box, "face": face, "orient": component["orient"],
                       "master": master})
        if component["status"] not in ("FIXED", "PLACED"):
            fail(f"macro {name} is not placed")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            fail(f"macro {name} lies outside the core")
        if (box[1] - core[1]) % placed["row_height"] or (box[0] - core[0]) % site:
            fail(f"macro {name} is off the row and site grid")
        if face not in ("west", "east"):
            fail(f"macro {name} in {component['orient']} has its pins facing {face}, not a channel")
    expected = 4 * int(settings["NUM_BANKS"])
    if len(macros) != expected:
        fail(f"{len(macros)} macros, the plan has {expected}")
    else:
        note(f"{len(macros)} macros inside the core on the row grid, orientations {sorted(set(m['orient'] for m in macros))}")

    # The channel in front of a pin edge runs to the nearest macro or core
    # edge across it, among macros that share some height with it.
    served = defaultdict(list)
    narrowest = None
    for macro in macros:
        x1, y1, x2, y2 = macro["box"]
        edge = x1 if macro["face"] == "west" else x2
        others = [m for m in macros if m is not macro and m["box"][1] < y2 and m["box"][3] > y1]
        if macro["face"] == "west":
            ahead = [m["box"][2] for m in others if m["box"][2] <= x1] + [core[0]]
            bound = max(ahead)
        else:
            ahead = [m["box"][0] for m in others if m["box"][0] >= x2] + [core[2]]
            bound = min(ahead)
        width = abs(edge - bound) / dbu
        narrowest = width if narrowest is None else min(narrowest, width)
        if width < CHANNEL_MIN:
            fail(f"macro {macro['name']} faces a channel of {width:.2f} um")
        row = "north" if y1 + y2 > core[1] + core[3] else "south"
        served[(min(edge, bound), max(edge, bound), row)].append(macro["name"])
    crowded = False
    for key, names in served.items():
        if len(names) > CHANNEL_MACROS_MAX:
            crowded = True
            fail(f"channel at {key[0] / dbu:.2f}..{key[1] / dbu:.2f} um serves {len(names)} macros: {names}")
    if narrowest is not None and narrowest >= CHANNEL_MIN and not crowded:
        note(f"every macro's pin edge faces a channel of at least {narrowest:.2f} um, at most "
             f"{max(len(n) for n in served.values())} macros a channel")

    check_back_gaps(macros, dbu)

    halo_x = round(float(settings["MACRO_HALO_X"]) * dbu)
    halo_y = round(float(settings["MACRO_HALO_Y"]) * dbu)
    intruders = 0
    for name, component in placed["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] == "BLOCK" or component["x"] is None:
            continue
        width, height = (round(v * dbu) for v in master["size"])
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        for macro in macros:
            mx1, my1, mx2, my2 = macro["box"]
            if box[0] < mx2 + halo_x and box[2] > mx1 - halo_x and box[1] < my2 + halo_y and box[3] > my1 - halo_y:
                intruders += 1
                if intruders <= 5:
                    fail(f"cell {name} lies within the halo of {macro['name']}")
    if intruders == 0:
        note(f"no cell within the macro halos of {halo_x / dbu} x {halo_y / dbu} um")


def obstructions(macro, dbu):
    """Obstruction boxes of a placed macro by layer, in database units."""
    width, height = macro["master"]["size"]
    x0, y0 = macro["box"][:2]
    mirror_x = macro["orient"] in ("FN", "S")
    mirror_y = macro["orient"] in ("FS", "S")
    shapes = defaultdict(list)
    for layer, x1, y1, x2, y2 in macro["master"]["obs"]:
        if mirror_x:
            x1, x2 = width - x2, width - x1
        if mirror_y:
            y1, y2 = height - y2, height - y1
        shapes[layer].append((x0 + round(x1 * dbu), y0 + round(y1 * dbu), x0 + round(x2 * dbu), y0 + round(y2 * dbu)))
    return shapes


def check_back_gaps(macros, dbu):
    """Macros that stand back to back keep their obstructions a spacing apart."""
    pairs = 0
    narrowest = None
    for west in macros:
        for east in macros:
            wx1, wy1, wx2, wy2 = west["box"]
            ex1, ey1, ex2, ey2 = east["box"]
            if east is west or ex1 < wx2 or ey1 >= wy2 or ey2 <= wy1:
                continue
            if ex1 - wx2 >= CHANNEL_MIN * dbu:
                continue
            pairs += 1
            west_shapes = obstructions(west, dbu)
            east_shapes = obstructions(east, dbu)
            for layer in sorted(set(west_shapes) & set(east_shapes)):
                spacing = BACK_SPACING.get(layer)
                if spacing is None:
                    fail(f"no spacing rule for {layer}, which the macros' obstructions use")
                    continue
                gap = min((b[0] - a[2] for a in west_shapes[layer] for b in east_shapes[layer]
                           if b[1] < a[3] and b[3] > a[1]), default=None)
                if gap is None:
                    continue
                narrowest = gap / dbu if narrowest is None else min(narrowest, gap / dbu)
                if gap < round(spacing * dbu):
                    fail(f"macros {west['name']} and {east['name']} stand back to back with their {layer} "
                         f"obstructions {gap / dbu:.3f} um apart, under the {spacing} um that {layer} asks")
    if pairs == 0:
        fail("no macros stand back to back, which the plan's rows have")
    elif narrowest is not None:
        note(f"{pairs} back-to-back macro pairs keep their obstructions at least {narrowest:.3f} um apart")


# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
def bit_index(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def check_pins(placed):
    x1, y1, x2, y2 = placed["die"]
    buses = defaultdict(list)
    counts = defaultdict(int)
    for name, pin in placed["pins"].items():
        if pin["special"]:
            continue
        if name.startswith(WEST_PORTS):
            side = "west"
        elif name.startswith(EAST_PORTS):
            side = "east"
        elif name.startswith(SOUTH_PORTS):
            side = "south"
        else:
            fail(f"port {name} has no side in the plan")
            continue
        if pin["x"] is None:
            fail(f"port {name} is not placed")
            continue
        near = placed["dbu"]
        if pin["x"] <= x1 + near:
            actual = "west"
        elif pin["x"] >= x2 - near:
            actual = "east"
        elif pin["y"] <= y1 + near:
            actual = "south"
        else:
            actual = "north or inside"
        if actual != side:
            fail(f"port {name} is on the {actual} edge, the plan has {side}")
        if pin["layer"] not in SIDE_LAYERS[side]:
            fail(f"port {name} is on {pin['layer']}, the plan has {sorted(SIDE_LAYERS[side])}")
        counts[side] += 1
        base, index = bit_index(name)
        if index is not None and side in ("west", "east"):
            buses[base].append((index, pin["y"]))
    for base, bits in buses.items():
        bits.sort()
        if any(later[1] <= earlier[1] for earlier, later in zip(bits, bits[1:])):
            fail(f"bus {base} is not in bit order up its edge")
        else:
            note(f"bus {base}[{bits[0][0]}:{bits[-1][0]}] in bit order")
    note(f"pins: {dict(counts)}")


# ---------------------------------------------------------------------------
# Reserved tracks and signal layers
# ---------------------------------------------------------------------------
def read_layer_rule(paths, name):
    """Width and minimum spacing of a routing layer, in microns, from the LEFs."""
    for path in paths:
        with open(path) as handle:
            text = re.sub(r'"[^"]*"', " ", handle.read())
        block = re.search(rf"^\s*LAYER {name}\s*$(.*?)^\s*END {name}\s*$", text, re.M | re.S)
        if block:
            width = re.search(r"^\s*WIDTH ([\d.]+) ;", block.group(1), re.M)
            spacing = re.search(r"^\s*SPACING ([\d.]+) ;", block.group(1), re.M)
            if width and spacing:
                return float(width.group(1)), float(spacing.group(1))
    return None


def widest_spacing(paths, name):
    """Largest spacing that a routing layer's rules ask, in microns.

    That is the plain SPACING or, where the layer has a spacing table, its
    last entry, which applies beside wide metal such as a macro's
    obstruction.
    """
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"#.*", "", re.sub(r'"[^"]*"', " ", handle.read()))
        block = re.search(rf"^\s*LAYER {name}\s*$(.*?)^\s*END {name}\s*$", text, re.M | re.S)
        if not block:
            continue
        values = [float(v) for v in re.findall(r"^\s*SPACING ([\d.]+)\s*;", block.group(1), re.M)]
        table = re.search(r"SPACINGTABLE(.*?);", block.group(1), re.S)
        if table:
            rows = re.findall(r"WIDTH\s+[\d.]+\s+([\d.\s]+)", table.group(1))
            values += [float(v) for row in rows for v in row.split()]
        if values:
            return max(values)
    return None


def check_tracks(placed, rule):
    die = placed["die"]
    track = placed["tracks"].get(("M7", "X"))
    if track is None:
        fail("no M7 tracks")
        return
    start, count, step = track
    obstructions = [b for b in placed["blockages"] if b[0] == "M7"]
    covered = set()
    for _, bx1, by1, bx2, by2 in obstructions:
        if by1 > die[1] or by2 < die[3]:
            continue
        for index in range(count):
            x = start + index * step
            if bx1 <= x <= bx2:
                covered.add(index)
    reserved = set(range(0, count, RESERVED_STRIDE))
    missing = reserved - covered
    extra = covered - reserved
    if missing:
        fail(f"{len(missing)} of {len(reserved)} reserved M7 tracks have no obstruction, the first index {min(missing)}")
    if extra:
        fail(f"{len(extra)} free M7 tracks are obstructed, the first index {min(extra)}")
    if not missing and not extra:
        note(f"{len(reserved)} reserved M7 tracks obstructed over the die height, every {RESERVED_STRIDE}rd from index 0")
    # The GPU's bus wires are of the layer's minimum width, and every M7
    # supply shape, vias included, keeps the minimum spacing to them.
    if rule is None:
        fail("no width and spacing for M7 in the LEFs")
    elif not placed["special_m7"]:
        fail("no M7 supply shape in the placed DEF")
    else:
        half_wire = round(rule[0] * placed["dbu"]) // 2
        spacing = round(rule[1] * placed["dbu"])
        period = step * RESERVED_STRIDE
        on = near = 0
        for x1, x2 in placed["special_m7"]:
            first = max(0, (x1 - half_wire - spacing - start) // period)
            last = min((count - 1) // RESERVED_STRIDE, (x2 + half_wire + spacing - start) // period + 1)
            gaps = [max(x - half_wire - x2, x1 - x - half_wire) for x in
                    (start + j * period for j in range(first, last + 1))]
            gap = min(gaps, default=spacing)
            if gap < 0:
                on += 1
            elif gap < spacing:
                near += 1
        if on or near:
            fail(f"{on} M7 supply shapes on reserved M7 tracks and {near} within {rule[1]} um of their wires")
        else:
            note(f"{len(placed['special_m7'])} M7 supply shapes keep {rule[1]} um from the reserved tracks' wires")
    low, high = int(SIGNAL_LAYERS[0][1:]), int(SIGNAL_LAYERS[1][1:])
    outside = [n for n, layers in placed["wire_layers"].items() if any(not low <= int(l[1:]) <= high for l in layers)]
    if outside:
        fail(f"{len(outside)} signal nets routed outside {SIGNAL_LAYERS}, such as {outside[0]}")
    elif placed["wire_layers"]:
        note(f"signal wires only on {SIGNAL_LAYERS[0]}..{SIGNAL_LAYERS[1]}")
    else:
        note("no signal wires yet; the layer range is held by the settings")


# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
def check_chains(placed, spare_flops_expected):
    components = placed["components"]
    spares = {n for n, c in components.items() if c["master"].startswith("SDF") and n.startswith("spare_")}
    flops = {n for n, c in components.items() if c["master"].startswith("SDF") and n not in spares}
    unswapped = [n for n, c in components.items() if c["master"].startswith("DFF")]
    if unswapped:
        fail(f"{len(unswapped)} flops are no scan flops, such as {unswapped[0]}")
    net_of = {}
    for net, terms in placed["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net

    def next_step(net, seen):
        """Scan input or scan output port reached from a net through buffers."""
        found = []
        for inst, pin in placed["nets"].get(net, []):
            if inst == "PIN" and pin.startswith("scan_out"):
                found.append(("port", pin))
            elif inst in flops and pin == "SI":
                found.append(("flop", inst))
            elif inst in components and pin in PASS_THROUGH and re.match(r"(BUF|INV|HB)", components[inst]["master"]):
                out = net_of.get((inst, PASS_THROUGH[pin]))
                if out and out not in seen:
                    seen.add(out)
                    found += next_step(out, seen)
        return found

    lengths = []
    chained = set()
    for c in range(SCAN_CHAINS):
        port = f"scan_in[{c}]"
        net = net_of.get(("PIN", port))
        if net is None:
            fail(f"port {port} drives nothing")
            continue
        length = 0
        end = None
        while True:
            steps = next_step(net, {net})
            if len(steps) != 1:
                fail(f"chain {c} forks or stops after {length} flops ({steps[:3]})")
                break
            kind, name = steps[0]
            if kind == "port":
                end = name
                break
            if name in chained:
                fail(f"chain {c} loops at {name}")
                break
            chained.add(name)
            length += 1
            net = net_of.get((name, "QN"))
            if net is None:
                fail(f"chain {c} stops at {name}, whose QN drives nothing")
                break
        if end is not None and end != f"scan_out[{c}]":
            fail(f"chain {c} ends at {end}")
        lengths.append(length)
    if lengths and max(lengths) - min(lengths) > 1:
        fail(f"chains are not balanced within one flop: {lengths}")
    if len(chained) != len(flops):
        fail(f"{len(flops) - len(chained)} of {len(flops)} scan flops are in no chain")
    if lengths and max(lengths) - min(lengths) <= 1 and len(chained) == len(flops):
        note(f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops cover all {len(flops)} scan flops")

    # Spare flops stand outside the chains with D, SI and SE on their tie net.
    if len(spares) != spare_flops_expected:
        fail(f"{len(spares)} spare flops, against {spare_flops_expected} clusters")
    loose = []
    for name in sorted(spares):
        for pin in ("D", "SI", "SE"):
            net = net_of.get((name, pin))
            if net is None or not re.match(r"spare_\d+_tie_low$", net):
                loose.append(f"{name}/{pin} on {net}")
    if loose:
        fail(f"{len(loose)} spare flop pins are not tied, such as {loose[0]}")
    elif len(spares) == spare_flops_expected:
        note(f"{len(spares)} spare flops stand outside the chains with D, SI and SE tied")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    config_path, floorplan_path, placed_path = sys.argv[1:]
    settings = read_config(config_path)
    platform = settings.get("PLATFORM_DIR", "")
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    if not lefs:
        print(f"FAIL no LEF files under {platform!r}; is FLOW_HOME set?")
        return 1
    masters = read_lef(lefs)
    for layer in ("M1", "M2", "M3", "M4"):
        spacing = widest_spacing(lefs, layer)
        if spacing is not None:
            BACK_SPACING[layer] = spacing
    for path in (floorplan_path, placed_path):
        if not os.path.isfile(path):
            print(f"FAIL {path} does not exist")
            return 1
    floorplan = read_def(floorplan_path)
    placed = read_def(placed_path)
    check_settings(settings)
    check_outline(floorplan, masters)
    check_macros(placed, masters, settings)
    check_pins(placed)
    check_tracks(placed, read_layer_rule(lefs, "M7"))
    check_chains(placed, int(settings.get("SPARE_COLUMNS", 0)) * int(settings.get("SPARE_ROWS", 0)))

    if failures:
        print(f"check_floorplan: {len(failures)} failed")
        return 1
    print("check_floorplan: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
