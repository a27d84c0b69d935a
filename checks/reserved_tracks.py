#!/usr/bin/env python3
# ===========================================================================
# reserved_tracks.py : no block shape on the reserved M7 tracks
# ===========================================================================
"""Fails when a wire, via, pin or obstruction on M7 lies on or beside a reserved track.

Usage: reserved_tracks.py DEF TECH_LEF [--layer M7] [--stride 3]
       reserved_tracks.py ABSTRACT.lef TECH_LEF (--def DEF | --track-start UM) [--layer M7] [--stride 3]

Every third vertical track of the layer, counted from the first one at or
east of the die's west edge (index 0, 3, 6 ...), is kept free for the GPU's
buses, which are drawn at the layer's minimum width. A block shape fails
when it overlaps such a wire (the track plus and minus half the layer's
width) or comes closer to it than the spacing that the layer's rules ask
for, which is the minimum spacing unless the layer's spacing table asks
more for the wider shape over its parallel run. Signal and supply shapes
(regular and special wiring, vias and pins) are held to the same rule.

A LEF abstract of the block is judged the same way, on the shapes of its
pins and obstructions. Its tracks are those of the DEF given with --def,
whose die must match the macro's size, or start at --track-start microns
east of the macro's west edge. An obstruction's SPACING or DESIGNRULEWIDTH
takes the place of the shape's own spacing or width in the rule.
"""

import argparse
import re
import sys
from bisect import bisect_left
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_views import Design, Library, LayoutError, open_text, points_after, statements, turn  # noqa: E402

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
# LEF abstract
# ---------------------------------------------------------------------------
LEF_TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
LEF_BLOCKS = {"PROPERTYDEFINITIONS"}


class Abstract:
    """The one macro of a LEF abstract: its size, the use of each pin and every pin and obstruction shape."""

    def __init__(self, path, library):
        self.path = str(path)
        self.library = library
        self.dbu = 1000
        self.name = None
        self.size = None
        self.pins = {}
        self.shapes = []
        with open_text(path) as stream:
            text = "".join(line.split("#", 1)[0] if '"' not in line else line for line in stream)
        self.tokens = LEF_TOKEN.findall(text)
        self.index = 0
        self._library()
        if self.name is None or self.size is None:
            raise LayoutError(f"{path} has no MACRO with a SIZE")

    def _next(self):
        if self.index >= len(self.tokens):
            raise LayoutError(f"{self.path} ends inside a statement")
        word = self.tokens[self.index]
        self.index += 1
        return word

    def _statement(self):
        """The words up to the next ';', which is consumed."""
        words = []
        while True:
            word = self._next()
            if word == ";":
                return words
            words.append(word)

    def _microns(self, value):
        return round(float(value) * self.dbu)

    def _library(self):
        while self.index < len(self.tokens):
            word = self._next()
            if word == "END":
                if self._next() == "LIBRARY":
                    return
                raise LayoutError(f"{self.path}: END outside a block")
            if word == "MACRO":
                if self.name is not None:
                    raise LayoutError(f"{self.path} holds more than one MACRO")
                self.name = self._next()
                self._macro()
            elif word == "UNITS":
                while self.tokens[self.index] != "END":
                    words = self._statement()
                    if words[:2] == ["DATABASE", "MICRONS"]:
                        self.dbu = int(float(words[2]))
                self.index += 2
            elif word in LEF_BLOCKS:
                while not (self._next() == "END" and self.tokens[self.index] == word):
                    pass
                self.index += 1
            else:
                self._statement()

    def _macro(self):
        while True:
            word = self._next()
            if word == "END":
                if self._next() != self.name:
                    raise LayoutError(f"{self.path}: MACRO {self.name} ends with another name")
                return
            if word == "PIN":
                self._pin(self._next())
            elif word == "OBS":
                self._geometry("obstruction", "obstruction")
            else:
                words = self._statement()
                if word == "SIZE":
                    self.size = (self._microns(words[0]), self._microns(words[2]))
                elif word == "ORIGIN" and any(float(value) for value in words):
                    raise LayoutError(f"{self.path}: ORIGIN {' '.join(words)} is not read, only 0 0")

    def _pin(self, name):
        self.pins[name] = "SIGNAL"
        while True:
            word = self._next()
            if word == "END":
                if self._next() != name:
                    raise LayoutError(f"{self.path}: PIN {name} ends with another name")
                return
            if word == "PORT":
                self._geometry("pin", f"pin {name}")
            else:
                words = self._statement()
                if word == "USE":
                    self.pins[name] = words[0]

    def _geometry(self, kind, owner):
        """Shapes of a PORT or OBS up to its END: (kind, owner, layer, box, width, spacing) in DEF units."""
        layer, width, spacing = None, None, None
        while True:
            word = self._next()
            if word == "END":
                return
            words = self._statement()
            if word == "LAYER":
                layer, width, spacing = words[0], None, None
                for at, option in enumerate(words[1:-1], start=1):
                    if option == "SPACING":
                        spacing = self._microns(words[at + 1])
                    elif option == "DESIGNRULEWIDTH":
                        width = self._microns(words[at + 1])
                continue
            if words[:1] == ["MASK"]:
                words = words[2:]
            if word == "RECT":
                x1, y1, x2, y2 = (self._microns(v) for v in words[:4])
                self._add(kind, owner, layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), width, spacing)
            elif word == "POLYGON":
                values = [self._microns(v) for v in words]
                xs, ys = values[0::2], values[1::2]
                self._add(kind, owner, layer, (min(xs), min(ys), max(xs), max(ys)), width, spacing)
            elif word == "VIA":
                x, y = self._microns(words[0]), self._microns(words[1])
                name = words[2]
                if name not in self.library.vias:
                    raise LayoutError(f"{self.path}: via {name} is not in the technology LEF")
                for via_layer, box in self.library.vias[name]:
                    x1, y1, x2, y2 = (self._microns(v) for v in box)
                    self._add(kind, owner, via_layer, (x + x1, y + y1, x + x2, y + y2), None, None)
            elif word in ("WIDTH", "CLASS"):
                continue
            else:
                raise LayoutError(f"{self.path}: {word} in the geometry of {owner} is not read")

    def _add(self, kind, owner, layer, box, width, spacing):
        if layer is None:
            raise LayoutError(f"{self.path}: a shape of {owner} comes before its LAYER")
        self.shapes.append((kind, owner, layer, box, width, spacing))


def is_abstract(path):
    return str(path).endswith((".lef", ".lef.gz"))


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


def abstract_tracks(macro, library, layer, stride, reference_def, track_start):
    """Reserved tracks in the macro's own coordinates, from the DEF's grid or the given start."""
    width, height = macro.size
    if reference_def is not None:
        design = Design(reference_def)
        if design.dbu != macro.dbu:
            raise LayoutError(f"the DEF has {design.dbu} units a micron, the LEF {macro.dbu}")
        die_x, die_y = design.die[2] - design.die[0], design.die[3] - design.die[1]
        if (die_x, die_y) != (width, height):
            raise LayoutError(f"the DEF's die is {die_x / macro.dbu:.3f} x {die_y / macro.dbu:.3f} um, "
                              f"the macro {width / macro.dbu:.3f} x {height / macro.dbu:.3f} um")
        tracks, grid = reserved_tracks(design, library, layer, stride)
        shifted = dict(grid, start=grid["start"] - design.die[0])
        return [x - design.die[0] for x in tracks], shifted
    if track_start is None:
        raise LayoutError("a LEF abstract needs --def or --track-start for its track grid")
    pitch = library.layers[layer]["pitch"]
    if pitch is None:
        raise LayoutError(f"the technology LEF gives {layer} no pitch")
    step = round(pitch * macro.dbu)
    start = round(track_start * macro.dbu)
    half_width = round(library.layers[layer]["width"] * macro.dbu / 2)
    count = (width - half_width - start) // step + 1
    grid = {"start": start, "step": step, "count": count}
    return [start + i * step for i in range(count)][0::stride], grid


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", help="the block's DEF, or a LEF abstract of it (*.lef)")
    parser.add_argument("tech_lef")
    parser.add_argument("--def", dest="reference_def", help="DEF whose track grid a LEF abstract is judged on")
    parser.add_argument("--track-start", type=float, help="first track of a LEF abstract, um from its west edge")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--stride", type=int, default=3)
    parser.add_argument("--list", type=int, default=10, help="offending shapes to print")
    arguments = parser.parse_args()
    abstract = is_abstract(arguments.layout)
    kinds = ("obstruction", "pin") if abstract else ("signal", "supply")

    try:
        library = Library([arguments.tech_lef])
        layer = arguments.layer
        if layer not in library.layers:
            raise LayoutError(f"the LEF has no layer {layer}")
        if abstract:
            macro = Abstract(arguments.layout, library)
            dbu = macro.dbu
            reserved, grid = abstract_tracks(macro, library, layer, arguments.stride, arguments.reference_def,
                                             arguments.track_start)
        else:
            design = Design(arguments.layout)
            dbu = design.dbu
            reserved, grid = reserved_tracks(design, library, layer, arguments.stride)
        half_width = library.layers[layer]["width"] * dbu / 2
        spacing = library.layers[layer]["spacing"] * dbu
        table = spacing_table(arguments.tech_lef, layer)
        required = spacing_rule(table, spacing, dbu)
        widest = spacing
        if table is not None:
            widest = max([spacing] + [round(v * dbu) for _, row in table[1] for v in row])

        def crossing(box, rule_width=None, rule_spacing=None):
            """(overlaps, too close) against the nearest reserved tracks."""
            x1, y1, x2, y2 = box
            width = rule_width if rule_width is not None else max(min(x2 - x1, y2 - y1), 2 * half_width)
            needed = required(width, y2 - y1)
            if rule_spacing is not None:
                needed = max(needed, rule_spacing)
            reach = max(widest, needed)
            at = bisect_left(reserved, x1 - half_width - reach)
            overlap = near = False
            while at < len(reserved) and reserved[at] < x2 + half_width + reach:
                track = reserved[at]
                gap = max(track - half_width - x2, x1 - track - half_width)
                if gap < 0:
                    overlap = True
                elif gap < needed:
                    near = True
                at += 1
            return overlap, near

        counts = {kind: [0, 0] for kind in kinds}
        examples = {kind: [] for kind in kinds}
        shapes_seen = {kind: 0 for kind in kinds}

        def judge(kind, owner, shape_layer, box, rule_width=None, rule_spacing=None):
            if shape_layer != layer:
                return
            shapes_seen[kind] += 1
            overlap, near = crossing(box, rule_width, rule_spacing)
            if overlap:
                counts[kind][0] += 1
            elif near:
                counts[kind][1] += 1
            if (overlap or near) and len(examples[kind]) < arguments.list:
                what = "on" if overlap else "within spacing of"
                label = owner if abstract else f"{kind} {owner}"
                examples[kind].append(f"  {label}: {layer} ({box[0] / dbu:.3f} {box[1] / dbu:.3f}) "
                                      f"({box[2] / dbu:.3f} {box[3] / dbu:.3f}) {what} a reserved track")

        if abstract:
            for kind, owner, shape_layer, box, rule_width, rule_spacing in macro.shapes:
                judge(kind, owner, shape_layer, box, rule_width, rule_spacing)
            summary = (f"read macro {macro.name} of {macro.size[0] / dbu:.3f} x {macro.size[1] / dbu:.3f} um, "
                       f"{len(macro.pins)} pins")
        else:
            vias = lef_vias(library, dbu)
            vias.update(def_vias(arguments.layout))
            widths_for = rule_widths(arguments.layout, library, dbu)
            for name, pin in design.pins.items():
                kind = "supply" if pin["use"] in SUPPLY_USES else "signal"
                for shape_layer, box in design.pin_shapes(name):
                    judge(kind, f"pin {name}", shape_layer, box)
                for port in pin["ports"]:
                    if port["location"] is None:
                        continue
                    for via, (vx, vy) in port["vias"]:
                        for shape_layer, box in vias[via]:
                            x1, y1, x2, y2 = turn((box[0] + vx, box[1] + vy, box[2] + vx, box[3] + vy),
                                                  port["orient"])
                            px, py = port["location"]
                            judge(kind, f"pin {name}", shape_layer, (px + x1, py + y1, px + x2, py + y2))

            nets = {"NETS": 0, "SPECIALNETS": 0}
            for section, tokens in statements(arguments.layout, {"NETS", "SPECIALNETS"}):
                nets[section] += 1
                name, use, shapes = net_shapes(tokens, vias, widths_for, section == "SPECIALNETS")
                kind = "supply" if use in SUPPLY_USES else "signal"
                for shape_layer, box in shapes:
                    judge(kind, f"net {name}", shape_layer, box)
            summary = f"read {nets['NETS']} nets and {nets['SPECIALNETS']} special nets, {len(design.pins)} pins"
    except (LayoutError, OSError, ValueError, IndexError, KeyError, TypeError) as error:
        print(f"reserved_tracks: ERROR {type(error).__name__}: {error}")
        return 2

    first, second = kinds
    print(f"  {len(reserved)} reserved {layer} tracks of {grid['count']} (start {grid['start'] / dbu:.3f} um, "
          f"pitch {grid['step'] / dbu:.3f} um, every {arguments.stride}), keep-out "
          f"{half_width / dbu:.3f} um each side plus {spacing / dbu:.3f} um spacing "
          f"({widest / dbu:.3f} um at most by the spacing table)")
    print(f"  {summary}; {shapes_seen[first]} {first} and {shapes_seen[second]} {second} shapes on {layer}")
    for line in examples[first] + examples[second]:
        print(line)
    if shapes_seen[first] + shapes_seen[second] == 0:
        print(f"reserved_tracks: ERROR no shape on {layer} in {arguments.layout}")
        return 2
    verdict = "PASS" if sum(counts[first]) == 0 and sum(counts[second]) == 0 else "FAIL"
    print(f"reserved_tracks: {verdict} {sum(counts[first])} {first} shapes on reserved {layer} tracks "
          f"({counts[first][0]} overlapping, {counts[first][1]} within spacing), "
          f"{sum(counts[second])} {second} shapes ({counts[second][0]} overlapping, "
          f"{counts[second][1]} within spacing)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
