# ===========================================================================
# floorplan_picture.py : floorplan picture with macro roles and pins
# ===========================================================================

import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
def_file = os.environ["PICTURE_DEF"]
png_file = os.environ["PICTURE_PNG"]
lef_files = os.environ["PICTURE_LEF_FILES"].split()
width = int(os.environ.get("PICTURE_WIDTH", "460"))
left_out = set(os.environ["FILL_CELLS"].split()) | {os.environ["TAP_CELL_NAME"]}


# KLayout's batch mode exits with 0 on sys.exit with a message, so a
# failure prints its message and exits with 1.
def fail(message):
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------------------
# Roles and colors
# ---------------------------------------------------------------------------
# letter, key, instance pattern, fill, frame
MACRO_ROLES = (
    ("L", "lane SRAM",  r"g_lane\[(\d+)\]\.u_lane\.u_sram\.",    "#8db7e0", "#2f5f8f"),
    ("S", "bank state", r"g_bank\[(\d+)\]\.u_bank\.u_state\.",    "#f3b46b", "#a4621c"),
    ("T", "bank tail",  r"g_bank\[(\d+)\]\.u_bank\.u_tail[01]\.", "#9fd18f", "#3f7f32"),
)
# key, name prefixes, color
PORT_GROUPS = (
    ("prim port",  ("prim_",),       "#d62728"),
    ("chunk port", ("chunk_",),      "#7b3fb5"),
    ("clk, rst_n", ("clk", "rst_n"), "#111111"),
    ("scan",       ("scan_",),       "#d4339f"),
)
DIE_COLOR  = "#555555"
CELL_COLOR = "#98a1ab"
TEXT_COLOR = "#1a1a1a"

# ---------------------------------------------------------------------------
# LEF sizes
# ---------------------------------------------------------------------------
sizes = {}
blocks = set()
for path in lef_files:
    master = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:1] == ["SIZE"]:
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(master)

# ---------------------------------------------------------------------------
# DEF outline, components and pins
# ---------------------------------------------------------------------------
with open(def_file) as handle:
    text = handle.read()

units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = db.Box(*map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()))


def statements(section):
    start = text.index(f"\n{section} ")
    body = text[start:text.index(f"\nEND {section}", start)]
    return [statement for statement in body.split(";")[1:] if statement.strip()]


placement = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
cells = []
macros = []
for statement in statements("COMPONENTS"):
    match = placement.search(statement)
    if not match:
        fail(f"no placement in '{statement.strip()[:80]}'")
    name, master, x, y, orient = match.groups()
    if master in left_out:
        continue
    if master not in sizes:
        fail(f"no LEF size for {master}")
    w, h = (round(size * units) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    box = db.Box(int(x), int(y), int(x) + w, int(y) + h)
    if master in blocks:
        macros.append((name.replace("\\", ""), box))
    else:
        cells.append(box)

pin_location = re.compile(r"-\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
pins = []
for statement in statements("PINS"):
    if "+ SPECIAL" in statement:
        continue
    match = pin_location.search(statement)
    if not match:
        fail(f"no location in '{statement.strip()[:80]}'")
    pins.append((match.group(1), int(match.group(2)), int(match.group(3))))

if not (cells and macros and pins):
    fail(f"{len(cells)} cells, {len(macros)} macros and {len(pins)} pins in {def_file}")

# ---------------------------------------------------------------------------
# Drawing helpers
# ---------------------------------------------------------------------------
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("floorplan")
styles = []
font = db.TextGenerator.default_generator()
cap_height = font.text("L", layout.dbu, 1.0).bbox().height()


def layer(fill, frame=None):
    styles.append((len(styles) + 1, fill, frame or fill))
    return top.shapes(layout.layer(len(styles), 0))


def um(value):
    return round(value * units)


def label(shapes, string, x, y, height, centered=True):
    glyphs = font.text(string, layout.dbu, height / cap_height)
    box = glyphs.bbox()
    left = box.center().x if centered else box.left
    shapes.insert(glyphs.moved(x - left, y - box.center().y))


# ---------------------------------------------------------------------------
# Die, cells and macros
# ---------------------------------------------------------------------------
layer(DIE_COLOR).insert(db.Region(die.enlarged(um(0.6), um(0.6))) - db.Region(die))
layer(CELL_COLOR).insert(db.Region(cells).merged())

macro_layers = {letter: layer(fill, frame) for letter, key, pattern, fill, frame in MACRO_ROLES}
text_layer = layer(TEXT_COLOR)

# Labels stand as letter over index, because the register files are too
# narrow for two characters side by side at a legible size.
letter_height = um(7.0)
letter_offset = round(letter_height * 0.68)
for name, box in macros:
    for letter, key, pattern, fill, frame in MACRO_ROLES:
        match = re.search(pattern, name)
        if match:
            macro_layers[letter].insert(box)
            label(text_layer, letter, box.center().x, box.center().y + letter_offset, letter_height)
            label(text_layer, match.group(1), box.center().x, box.center().y - letter_offset, letter_height)
            break
    else:
        fail(f"macro {name} has no role")

# ---------------------------------------------------------------------------
# Pin ticks
# ---------------------------------------------------------------------------
tick_length = um(3.0)
tick_half = um(0.45)
port_layers = [layer(color) for key, prefixes, color in PORT_GROUPS]
for name, x, y in pins:
    group = next((index for index, port in enumerate(PORT_GROUPS) if name.startswith(port[1])), None)
    if group is None:
        fail(f"pin {name} is in no port group")
    side = min((x - die.left, "west"), (die.right - x, "east"), (y - die.bottom, "south"), (die.top - y, "north"))[1]
    if side == "west":
        tick = db.Box(die.left - tick_length, y - tick_half, die.left, y + tick_half)
    elif side == "east":
        tick = db.Box(die.right, y - tick_half, die.right + tick_length, y + tick_half)
    elif side == "south":
        tick = db.Box(x - tick_half, die.bottom - tick_length, x + tick_half, die.bottom)
    else:
        tick = db.Box(x - tick_half, die.top, x + tick_half, die.top + tick_length)
    port_layers[group].insert(tick)

# ---------------------------------------------------------------------------
# Key
# ---------------------------------------------------------------------------
key_height = um(4.6)
swatch = um(4.6)
column_pitch = die.width() // 4
row = die.bottom - tick_length - um(6.0)

entries = [(macro_layers[letter], letter, key) for letter, key, pattern, fill, frame in MACRO_ROLES]
entries.append((layer(CELL_COLOR), "", "std cells"))
for column, (shapes, letter, key) in enumerate(entries):
    x = die.left + column * column_pitch
    shapes.insert(db.Box(x, row - swatch // 2, x + swatch, row + swatch // 2))
    if letter:
        label(text_layer, letter, x + swatch // 2, row, round(key_height * 0.8))
    label(text_layer, key, x + swatch + um(1.5), row, key_height, centered=False)

row -= um(8.0)
for column, (key, prefixes, color) in enumerate(PORT_GROUPS):
    x = die.left + column * column_pitch + swatch // 2
    port_layers[column].insert(db.Box(x - 2 * tick_half, row - swatch // 2, x + 2 * tick_half, row + swatch // 2))
    label(text_layer, key, x + swatch // 2 + um(1.5), row, key_height, centered=False)

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, fill, frame in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# Oversampling smooths the glyphs and the sub-pixel cells at this size.
target = top.bbox().enlarged(um(1.0), um(1.0))
height = round(width * target.height() / target.width())
view.save_image_with_options(png_file, width, height, 0, 3, 0, target.to_dtype(layout.dbu), False)

# PNG note after the header chunk
with open(png_file, "rb") as handle:
    image = handle.read()
if image[12:16] != b"IHDR":
    fail(f"{png_file} does not start with a PNG header")
note = b"Comment\0generated by flow/floorplan_picture.py from the final DEF, do not edit"
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
with open(png_file, "wb") as handle:
    handle.write(image[:33] + chunk + image[33:])

print(f"picture: {png_file} ({width} x {height}) from {def_file}: "
      f"{len(cells)} cells, {len(macros)} macros, {len(pins)} pins")
