#!/usr/bin/env python3
# ===========================================================================
# reserved_tracks.py : no block shape on the reserved M7 tracks
# ===========================================================================
"""Fails when a wire, via or pin shape on M7 lies on or beside a reserved track.

Usage: reserved_tracks.py DEF TECH_LEF [--layer M7] [--stride 3]

Every third vertical track of the layer, counted from the first one at or
east of the die's west edge (index 0, 3, 6 ...), is kept free for the GPU's
buses, which are drawn at the layer's minimum width. A block shape fails
when it overlaps such a wire (the track plus and minus half the layer's
width) or comes closer to it than the spacing that the layer's rules ask
for, which is the minimum spacing unless the layer's spacing table asks
more for the wider shape over its parallel run. Signal and supply shapes
(regular and special wiring, vias and pins) are held to the same rule.
"""

import argparse
import re
import sys
from bisect import bisect_left
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_views import Design, Library, LayoutError, points_after, statements, turn  # noqa: E402

SUPPLY_USES = {"POWER", "GROUND"}


# ---------------------------------------------------------------------------
# Via geometry
# ---------------------------------------------------------------------------
def def_vias(path):
    """Shapes of the vias that the DEF defines, by name: [(layer, box)]."""
    vias = {}
    for _, tokens in statements(path, {"VIAS"}):
        name = tokens[1]
        fields = {}
        shapes = []
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                index += 1
                continue
            keyword = tokens[index + 1]
            if keyword in ("RECT", "POLYGON"):
                layer = tokens[index + 2]
                at = index + 3
                if tokens[at] == "+":
                    at += 3
                points, index = points_after(tokens, at)
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                continue
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            fields[keyword] = tokens[index + 2:end]
            index = end
        if "LAYERS" in fields:
            shapes.extend(generated_via(fields))
        vias[name] = shapes
    return vias


def generated_via(fields):
    bottom, _, top = fields["LAYERS"]
    cut_x, cut_y = (int(v) for v in fields["CUTSIZE"])
    space_x, space_y = (int(v) for v in fields.get("CUTSPACING", ["0", "0"]))
    rows, columns = (int(v) for v in fields.get("ROWCOL", ["1", "1"]))
    bottom_x, bottom_y, top_x, top_y = (int(v) for v in fields["ENCLOSURE"])
    origin_x, origin_y = (int(v) for v in fields.get("ORIGIN", ["0", "0"]))
    offsets = [int(v) for v in fields.get("OFFSET", ["0", "0", "0", "0"])]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes = []
    for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
            (bottom, (bottom_x, bottom_y), offsets[0:2]), (top, (top_x, top_y), offsets[2:4])):
        x = origin_x + shift_x
        y = origin_y + shift_y
        shapes.append((layer, (x - half_x - enclose_x, y - half_y - enclose_y,
                               x + half_x + enclose_x, y + half_y + enclose_y)))
    return shapes


def lef_vias(library, dbu):
    return {name: [(layer, tuple(round(v * dbu) for v in box)) for layer, box in shapes]
            for name, shapes in library.vias.items()}


# ---------------------------------------------------------------------------
# Wiring
# ---------------------------------------------------------------------------
def wiring_shapes(tokens, start, vias, widths, special):
    """Yields (layer, box) of the wiring that begins after ROUTED/FIXED/COVER/NOSHIELD at start."""
    index = start
    layer = None
    width = None
    previous = None
    while index < len(tokens):
        word = tokens[index]
        if word == "+":
            if tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            return
        if word == "NEW" or index == start:
            if word == "NEW":
                index += 1
            layer = tokens[index]
            index += 1
            width = widths(layer)
            if special and tokens[index] not in ("(", "+"):
                width = int(tokens[index])
                index += 1
            previous = None
            continue
        if word in ("TAPER", "VIRTUAL"):
            index += 1
            if word == "VIRTUAL":
                closing = tokens.index(")", index)
                previous = tuple(int(value) for value in tokens[index + 1:closing])
                index = closing + 1
            continue
        if word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
            continue
        if word == "RECT":
            points, index = points_after(tokens, index + 1)
            dx1, dy1, dx2, dy2 = points[0]
            x, y = previous
            yield layer, (x + dx1, y + dy1, x + dx2, y + dy2)
            continue
        if word == "(":
            closing = tokens.index(")", index)
            point = [int(value) if value != "*" else None for value in tokens[index + 1:closing]]
            index = closing + 1
            if previous is not None:
                x = point[0] if point[0] is not None else previous[0]
                y = point[1] if point[1] is not None else previous[1]
            else:
                x, y = point[0], point[1]
            extension = point[2] if len(point) > 2 else width // 2
            if previous is not None:
                x1, x2 = sorted((previous[0], x))
                y1, y2 = sorted((previous[1], y))
                if x1 == x2:
                    yield layer, (x1 - width / 2, y1 - extension, x2 + width / 2, y2 + extension)
                else:
                    yield layer, (x1 - extension, y1 - width / 2, x2 + extension, y2 + width / 2)
            previous = (x, y)
            continue
        # a via at the last point, perhaps an array (special wiring)
        if word not in vias:
            raise LayoutError(f"via {word} is defined neither in the DEF nor in the LEF")
        orient = "N"
        index += 1
        if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            orient = tokens[index]
            index += 1
        repeat = [(0, 0)]
        if index < len(tokens) and tokens[index] == "DO":
            count_x, count_y = int(tokens[index + 1]), int(tokens[index + 3])
            step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
            repeat = [(i * step_x, j * step_y) for i in range(count_x) for j in range(count_y)]
            index += 7
        x, y = previous
        for via_layer, box in vias[word]:
            x1, y1, x2, y2 = turn(box, orient)
            for dx, dy in repeat:
                yield via_layer, (x + dx + x1, y + dy + y1, x + dx + x2, y + dy + y2)
        routing = [via_layer for via_layer, _ in vias[word] if via_layer != layer]
        if layer in [via_layer for via_layer, _ in vias[word]] and routing:
            metal = [name for name in routing if name.startswith("M") or name.startswith("m")]
            if metal:
                layer = metal[0]
                width = widths(layer)


def net_shapes(tokens, vias, widths_for, special):
    """The net's name, its use, and every (layer, box) of its wiring."""
    name = tokens[1]
    use = None
    rule = None
    shapes = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        keyword = tokens[index + 1]
        if keyword == "USE":
            use = tokens[index + 2]
        elif keyword == "NONDEFAULTRULE":
            rule = tokens[index + 2]
        index += 2
    widths = widths_for(rule)
    index = 2
    while index < len(tokens):
        if tokens[index] == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            shapes.extend(wiring_shapes(tokens, index + 2, vias, widths, special))
        elif special and tokens[index] == "+" and tokens[index + 1] == "RECT":
            layer = tokens[index + 2]
            at = index + 3
            if tokens[at] == "+":
                at += 3
            points, _ = points_after(tokens, at)
            (x1, y1), (x2, y2) = points
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif special and tokens[index] == "+" and tokens[index + 1] == "VIA":
            via = tokens[index + 2]
            at = index + 3
            orient = "N"
            if tokens[at] != "(":
                orient = tokens[at]
                at += 1
            points, _ = points_after(tokens, at)
            for x, y in points:
                for via_layer, box in vias[via]:
                    x1, y1, x2, y2 = turn(box, orient)
                    shapes.append((via_layer, (x + x1, y + y1, x + x2, y + y2)))
        index += 1
    return name, use, shapes


def rule_widths(path, library, dbu):
    """Width of a wire on each layer for each non-default rule of the DEF."""
    rules = {}
    for _, tokens in statements(path, {"NONDEFAULTRULES"}):
        widths = {}
        for index, word in enumerate(tokens):
            if word == "LAYER" and "WIDTH" in tokens[index:index + 4]:
                widths[tokens[index + 1]] = int(tokens[tokens.index("WIDTH", index) + 1])
        rules[tokens[1]] = widths

    def widths_for(rule):
        def width(layer):
            if rule is not None and layer in rules.get(rule, {}):
                return rules[rule][layer]
            if layer not in library.layers or library.layers[layer]["width"] is None:
                raise LayoutError(f"no width for wires on {layer}")
            return round(library.layers[layer]["width"] * dbu)
        return width
    return widths_for


# ---------------------------------------------------------------------------
# Spacing rules
# ---------------------------------------------------------------------------
def spacing_table(path, layer):
    """The layer's parallel-run spacing table as (run lengths, [(width, spacings)]), or None."""
    with open(path) as stream:
        text = re.sub(r'"[^"]*"', " ", re.sub(r"#[^\n]*", "", stream.read()))
    block = re.search(rf"^\s*LAYER\s+{re.escape(layer)}\s*$(.*?)^\s*END\s+{re.escape(layer)}\s*$", text, re.M | re.S)
    if block is None:
        raise LayoutError(f"no LAYER {layer} in {path}")
    table = re.search(r"\bSPACINGTABLE\s+PARALLELRUNLENGTH\s+([^;]*);", block.group(1))
    if table is None:
        return None
    words = table.group(1).split()
    first = words.index("WIDTH")
    lengths = [float(w) for w in words[:first]]
    rows = []
    for chunk in " ".join(words[first:]).split("WIDTH")[1:]:
        values = [float(w) for w in chunk.split()]
        if len(values) != len(lengths) + 1:
            raise LayoutError(f"{layer} spacing table row 'WIDTH {chunk.strip()}' has {len(values) - 1} "
                              f"values for {len(lengths)} run lengths")
        rows.append((values[0], values[1:]))
    return lengths, rows


def spacing_rule(table, minimum, dbu):
    """Spacing in DEF units that a shape of the given width and parallel run needs to a minimum-width wire."""
    if table is None:
        return lambda width, run: minimum
    lengths, rows = table

    def rule(width, run):
        row = rows[0][1]
        for threshold, values in rows:
            if width > round(threshold * dbu):
                row = values
        column = 0
        for index, length in enumerate(lengths):
            if run > round(length * dbu):
                column = index
        return max(minimum, round(row[column] * dbu))
    return rule


# ---------------------------------------------------------------------------
# Reserved tracks
# ---------------------------------------------------------------------------
def reserved_tracks(design, library, layer, stride):
    grids = design.track_grid(layer, "X")
    if len(grids) != 1:
        raise LayoutError(f"{len(grids)} vertical track grids on {layer}, one expected")
    grid = grids[0]
    pitch = library.layers[layer]["pitch"]
    if pitch is None or round(pitch * design.dbu) != grid["step"]:
        raise LayoutError(f"{layer} tracks step {grid['step']} in the DEF but the LEF's pitch is {pitch}")
    offset = library.layers[layer]["offset"]
    if offset is not None and (grid["start"] - round(offset * design.dbu)) % grid["step"]:
        raise LayoutError(f"{layer} tracks start at {grid['start']}, off the LEF's offset {offset}")
    tracks = [grid["start"] + i * grid["step"] for i in range(grid["count"])]
    tracks = [x for x in tracks if design.die[0] <= x <= design.die[2]]
    return tracks[0::stride], grid


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("tech_lef")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--stride", type=int, default=3)
    parser.add_argument("--list", type=int, default=10, help="offending shapes to print")
    arguments = parser.parse_args()

    try:
        library = Library([arguments.tech_lef])
        design = Design(arguments.def_file)
        dbu = design.dbu
        layer = arguments.layer
        if layer not in library.layers:
            raise LayoutError(f"the LEF has no layer {layer}")
        reserved, grid = reserved_tracks(design, library, layer, arguments.stride)
        half_width = library.layers[layer]["width"] * dbu / 2
        spacing = library.layers[layer]["spacing"] * dbu
        table = spacing_table(arguments.tech_lef, layer)
        required = spacing_rule(table, spacing, dbu)
        widest = spacing
        if table is not None:
            widest = max([spacing] + [round(v * dbu) for _, row in table[1] for v in row])

        vias = lef_vias(library, dbu)
        vias.update(def_vias(arguments.def_file))
        widths_for = rule_widths(arguments.def_file, library, dbu)

        def crossing(box):
            """(overlaps, too close) against the nearest reserved tracks."""
            x1, y1, x2, y2 = box
            needed = required(max(min(x2 - x1, y2 - y1), 2 * half_width), y2 - y1)
            at = bisect_left(reserved, x1 - half_width - widest)
            overlap = near = False
            while at < len(reserved) and reserved[at] < x2 + half_width + widest:
                track = reserved[at]
                gap = max(track - half_width - x2, x1 - track - half_width)
                if gap < 0:
                    overlap = True
                elif gap < needed:
                    near = True
                at += 1
            return overlap, near

        counts = {"signal": [0, 0], "supply": [0, 0]}
        examples = {"signal": [], "supply": []}
        shapes_seen = {"signal": 0, "supply": 0}

        def judge(kind, owner, shape_layer, box):
            if shape_layer != layer:
                return
            shapes_seen[kind] += 1
            overlap, near = crossing(box)
            if overlap:
                counts[kind][0] += 1
            elif near:
                counts[kind][1] += 1
            if (overlap or near) and len(examples[kind]) < arguments.list:
                what = "on" if overlap else "within spacing of"
                examples[kind].append(f"  {kind} {owner}: {layer} ({box[0] / dbu:.3f} {box[1] / dbu:.3f}) "
                                f"({box[2] / dbu:.3f} {box[3] / dbu:.3f}) {what} a reserved track")

        for name, pin in design.pins.items():
            kind = "supply" if pin["use"] in SUPPLY_USES else "signal"
            for shape_layer, box in design.pin_shapes(name):
                judge(kind, f"pin {name}", shape_layer, box)
            for port in pin["ports"]:
                if port["location"] is None:
                    continue
                for via, (vx, vy) in port["vias"]:
                    for shape_layer, box in vias[via]:
                        x1, y1, x2, y2 = turn((box[0] + vx, box[1] + vy, box[2] + vx, box[3] + vy), port["orient"])
                        px, py = port["location"]
                        judge(kind, f"pin {name}", shape_layer, (px + x1, py + y1, px + x2, py + y2))

        nets = {"NETS": 0, "SPECIALNETS": 0}
        for section, tokens in statements(arguments.def_file, {"NETS", "SPECIALNETS"}):
            nets[section] += 1
            name, use, shapes = net_shapes(tokens, vias, widths_for, section == "SPECIALNETS")
            kind = "supply" if use in SUPPLY_USES else "signal"
            for shape_layer, box in shapes:
                judge(kind, f"net {name}", shape_layer, box)
    except (LayoutError, OSError, ValueError, IndexError, KeyError, TypeError) as error:
        print(f"reserved_tracks: ERROR {type(error).__name__}: {error}")
        return 2

    print(f"  {len(reserved)} reserved {layer} tracks of {grid['count']} (start {grid['start'] / dbu:.3f} um, "
          f"pitch {grid['step'] / dbu:.3f} um, every {arguments.stride}), keep-out "
          f"{half_width / dbu:.3f} um each side plus {spacing / dbu:.3f} um spacing "
          f"({widest / dbu:.3f} um at most by the spacing table)")
    print(f"  read {nets['NETS']} nets and {nets['SPECIALNETS']} special nets, {len(design.pins)} pins; "
          f"{shapes_seen['signal']} signal and {shapes_seen['supply']} supply shapes on {layer}")
    for line in examples["signal"] + examples["supply"]:
        print(line)
    signal = sum(counts["signal"])
    supply = sum(counts["supply"])
    if shapes_seen["signal"] + shapes_seen["supply"] == 0:
        print(f"reserved_tracks: ERROR no shape on {layer} in {arguments.def_file}")
        return 2
    verdict = "PASS" if signal == 0 and supply == 0 else "FAIL"
    print(f"reserved_tracks: {verdict} {signal} signal shapes on reserved {layer} tracks "
          f"({counts['signal'][0]} overlapping, {counts['signal'][1]} within spacing), "
          f"{supply} supply shapes ({counts['supply'][0]} overlapping, {counts['supply'][1]} within spacing)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
