# ===========================================================================
# layout_views.py : DEF and LEF readers for the project's own checks
# ===========================================================================

import gzip
import re

TOKEN = re.compile(r'"[^"]*"|\S+')
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS",
            "NETS", "SCANCHAINS", "GROUPS", "STYLES", "BEOL", "TECHNOLOGY", "EXTENSION"}


class LayoutError(Exception):
    pass


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# ---------------------------------------------------------------------------
# Orientations
# ---------------------------------------------------------------------------
# A shape of a pin or a via, relative to its origin, turned by a DEF
# orientation. Pins place their origin at the location; components use the
# lower-left corner of the turned cell, which these checks never need.
def turn(box, orient):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    rules = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    if orient not in rules:
        raise LayoutError(f"unknown orientation {orient}")
    points = [rules[orient](x, y) for x, y in corners]
    return (min(p[0] for p in points), min(p[1] for p in points),
            max(p[0] for p in points), max(p[1] for p in points))


# ---------------------------------------------------------------------------
# DEF statements
# ---------------------------------------------------------------------------
def statements(path, wanted=None):
    """Yields (section, tokens) for each statement, the header's with section None."""
    section = None
    tokens = []
    with open_text(path) as stream:
        for line in stream:
            if not tokens:
                stripped = line.strip()
                if not stripped or stripped.startswith("#"):
                    continue
                if stripped.startswith("END ") and section is not None and stripped.split()[1] == section:
                    section = None
                    continue
                if stripped.startswith("END DESIGN") and section is None:
                    return
            parts = TOKEN.findall(line)
            if not parts:
                continue
            if parts[0].startswith("#") and not tokens:
                continue
            tokens.extend(parts)
            if tokens[-1] != ";":
                continue
            if section is None and tokens[0] in SECTIONS:
                section = tokens[0]
            elif wanted is None or section in wanted:
                yield section, tokens[:-1]
            tokens = []
    if tokens:
        raise LayoutError(f"{path} ends inside a statement: {' '.join(tokens[:8])}")
    raise LayoutError(f"{path} ends without END DESIGN")


def points_after(tokens, index):
    """Reads '( x y ) ( x y )' from index; returns the points and the next index."""
    points = []
    while index < len(tokens) and tokens[index] == "(":
        closing = tokens.index(")", index)
        points.append([int(value) if value != "*" else None for value in tokens[index + 1:closing]])
        index = closing + 1
    return points, index


def nets(path):
    """Yields (name, pins, rest) for each net, pins as (component, pin) and rest the tokens after them."""
    for _, tokens in statements(path, {"NETS"}):
        if len(tokens) < 2 or tokens[0] != "-":
            raise LayoutError(f"{path}: unparsed net statement {' '.join(tokens[:6])}")
        pins = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            try:
                closing = tokens.index(")", index)
            except ValueError:
                raise LayoutError(f"{path}: net {tokens[1]} has an open pin list") from None
            if closing - index < 3:
                raise LayoutError(f"{path}: net {tokens[1]} has a pin of one word")
            pins.append((tokens[index + 1].replace("\\", ""), tokens[index + 2]))
            index = closing + 1
        yield tokens[1].replace("\\", ""), pins, tokens[index:]


class Design:
    """The header, components and pins of a DEF; nets stay on disk."""

    def __init__(self, path):
        self.path = str(path)
        self.dbu = None
        self.die = None
        self.rows = []
        self.tracks = []
        self.components = {}
        self.pins = {}
        for section, tokens in statements(path, {None, "COMPONENTS", "PINS"}):
            if section is None:
                self._header(tokens)
            elif section == "COMPONENTS":
                self._component(tokens)
            elif section == "PINS":
                self._pin(tokens)
        if self.dbu is None or self.die is None:
            raise LayoutError(f"{path} has no UNITS or DIEAREA")

    def _header(self, tokens):
        keyword = tokens[0]
        if keyword == "UNITS":
            self.dbu = int(tokens[3])
        elif keyword == "DIEAREA":
            points, _ = points_after(tokens, 1)
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        elif keyword == "ROW":
            x, y = int(tokens[3]), int(tokens[4])
            count_x, count_y, step_x, step_y = 1, 1, 0, 0
            if "DO" in tokens:
                at = tokens.index("DO")
                count_x, count_y = int(tokens[at + 1]), int(tokens[at + 3])
                if "STEP" in tokens:
                    step_x, step_y = int(tokens[at + 5]), int(tokens[at + 6])
            self.rows.append({"name": tokens[1], "site": tokens[2], "x": x, "y": y,
                              "count_x": count_x, "count_y": count_y, "step_x": step_x, "step_y": step_y})
        elif keyword == "TRACKS":
            at = tokens.index("LAYER")
            self.tracks.append({"axis": tokens[1], "start": int(tokens[2]), "count": int(tokens[4]),
                                "step": int(tokens[6]), "layers": tokens[at + 1:]})

    def _component(self, tokens):
        name, master = tokens[1], tokens[2]
        status, location, orient = "UNPLACED", None, None
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in tokens:
                at = tokens.index(keyword)
                status = keyword
                location = (int(tokens[at + 2]), int(tokens[at + 3]))
                orient = tokens[at + 5]
        self.components[name.replace("\\", "")] = {"master": master, "status": status,
                                                   "location": location, "orient": orient}

    def _pin(self, tokens):
        name = tokens[1]
        pin = {"net": None, "direction": None, "use": "SIGNAL", "ports": []}
        port = None
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word != "+":
                index += 1
                continue
            keyword = tokens[index + 1]
            if keyword == "NET":
                pin["net"] = tokens[index + 2]
            elif keyword == "DIRECTION":
                pin["direction"] = tokens[index + 2]
            elif keyword == "USE":
                pin["use"] = tokens[index + 2]
            elif keyword == "PORT" or (port is None and keyword in ("LAYER", "POLYGON", "VIA")):
                port = {"shapes": [], "vias": [], "location": None, "orient": "N"}
                pin["ports"].append(port)
            if keyword == "LAYER":
                at = index + 3
                while tokens[at] != "(":
                    at += 2
                points, _ = points_after(tokens, at)
                (x1, y1), (x2, y2) = points
                port["shapes"].append((tokens[index + 2], (x1, y1, x2, y2)))
            elif keyword == "POLYGON":
                at = index + 3
                while tokens[at] != "(":
                    at += 2
                points, _ = points_after(tokens, at)
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                port["shapes"].append((tokens[index + 2], (min(xs), min(ys), max(xs), max(ys))))
            elif keyword == "VIA":
                at = index + 3
                while tokens[at] != "(":
                    at += 2
                points, _ = points_after(tokens, at)
                port["vias"].append((tokens[index + 2], tuple(points[0])))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                port["location"] = (int(tokens[index + 3]), int(tokens[index + 4]))
                port["orient"] = tokens[index + 6]
            index += 2
        self.pins[name.replace("\\", "")] = pin

    def pin_shapes(self, name):
        """Each (layer, box) of a pin, in die coordinates."""
        shapes = []
        for port in self.pins[name]["ports"]:
            if port["location"] is None:
                continue
            x, y = port["location"]
            for layer, box in port["shapes"]:
                x1, y1, x2, y2 = turn(box, port["orient"])
                shapes.append((layer, (x + x1, y + y1, x + x2, y + y2)))
        return shapes

    def core(self):
        """The box of the rows, which the flow takes as the core."""
        if not self.rows:
            raise LayoutError(f"{self.path} has no rows")
        boxes = []
        for row in self.rows:
            boxes.append((row["x"], row["y"],
                          row["x"] + row["count_x"] * max(row["step_x"], 0),
                          row["y"] + row["count_y"] * max(row["step_y"], 0)))
        return boxes

    def track_grid(self, layer, axis):
        grids = [t for t in self.tracks if layer in t["layers"] and t["axis"] == axis]
        if not grids:
            raise LayoutError(f"{self.path} has no TRACKS {axis} on {layer}")
        return grids


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------
class Library:
    """Layers and vias of a technology LEF, and sites, sizes, classes and pins of cell LEFs."""

    def __init__(self, paths):
        self.layers = {}
        self.vias = {}
        self.macros = {}
        self.sites = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        with open_text(path) as stream:
            lines = [line.split("#", 1)[0] for line in stream]
        kind, name, inner, pin = None, None, None, None
        quoted = False
        for line in lines:
            # rules inside quoted LEF58 properties are not read
            inside, quoted = quoted, quoted ^ (line.count('"') % 2 == 1)
            words = line.split()
            if inside or not words or words[0].startswith('"'):
                continue
            head = words[0]
            if kind is None:
                if head == "LAYER" and len(words) >= 2:
                    kind, name = "layer", words[1]
                    self.layers[name] = {"type": None, "direction": None, "pitch": None,
                                         "offset": None, "width": None, "spacing": None}
                elif head == "VIA" and len(words) >= 2:
                    kind, name, inner = "via", words[1], None
                    self.vias[name] = []
                elif head == "MACRO":
                    kind, name = "macro", words[1]
                    self.macros[name] = {"class": "", "size": None, "pins": {}}
                elif head == "SITE" and len(words) >= 2:
                    kind, name = "site", words[1]
                    self.sites.setdefault(name, None)
                elif head in ("VIARULE", "NONDEFAULTRULE", "SPACING", "PROPERTYDEFINITIONS"):
                    kind, name = "skip", words[1] if len(words) > 1 else head
                continue
            if head == "END" and len(words) >= 2 and words[1] == name and pin is None:
                kind, name = None, None
                continue
            if kind == "site":
                if head == "SIZE" and len(words) >= 4:
                    self.sites[name] = (float(words[1]), float(words[3]))
            elif kind == "layer":
                layer = self.layers[name]
                if head == "TYPE":
                    layer["type"] = words[1]
                elif head == "DIRECTION":
                    layer["direction"] = words[1]
                elif head in ("PITCH", "OFFSET", "WIDTH") and len(words) >= 2 and layer[head.lower()] is None:
                    layer[head.lower()] = float(words[1])
                elif head == "SPACING" and len(words) >= 2 and layer["spacing"] is None:
                    layer["spacing"] = float(words[1])
            elif kind == "via":
                if head == "LAYER":
                    inner = words[1]
                elif head == "RECT" and inner is not None:
                    self.vias[name].append((inner, tuple(float(v) for v in words[1:5])))
            elif kind == "macro":
                macro = self.macros[name]
                if pin is not None:
                    if head == "END" and len(words) >= 2 and words[1] == pin:
                        pin = None
                    elif head == "DIRECTION":
                        macro["pins"][pin]["direction"] = words[1]
                    elif head == "USE":
                        macro["pins"][pin]["use"] = words[1]
                    continue
                if head == "CLASS":
                    macro["class"] = " ".join(w for w in words[1:] if w != ";")
                elif head == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif head == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}


def kit_lefs(platform):
    """The technology LEF, the LVT and SLVT cell LEFs and the two macros' LEFs."""
    lef = f"{platform}/lef"
    return [f"{lef}/asap7_tech_1x_201209.lef", f"{lef}/asap7sc7p5t_28_L_1x_220121a.lef",
            f"{lef}/asap7sc7p5t_28_SL_1x_220121a.lef", f"{lef}/fakeram_256x64.lef",
            f"{lef}/fakeregfile_128x64.lef"]
