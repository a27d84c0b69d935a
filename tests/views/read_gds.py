# ===========================================================================
# read_gds.py : stream view against the LEF abstract
# ===========================================================================

import os
import re
import sys

import klayout.db as db


# The script host takes sys.exit with a message as success, so a failure
# prints its reason and exits with a code.
def fail(message):
    print(f"read_gds: {message}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
platform = os.environ["PLATFORM_DIR"]
folder = os.environ["VIEWS_DIR"]
empty_allowed = set(os.environ["VIEWS_EMPTY_CELLS"].split())

with open(os.path.join(platform, "KLayout", "asap7.lyt")) as stream:
    pairs = re.findall(r"'(\w+)(\.LABEL)? : (\d+)/(\d+)'", stream.read())
layers = {(int(number), int(datatype)): (name, bool(label)) for name, label, number, datatype in pairs}
label_layers = {key: name for key, (name, label) in layers.items() if label}
outline_layer = next((key for key, (name, label) in layers.items() if name == "DIEAREA" and not label), None)
if not label_layers or outline_layer is None:
    fail("the kit's layer map gives no label or outline layers")

# ---------------------------------------------------------------------------
# LEF abstract
# ---------------------------------------------------------------------------
with open(os.path.join(folder, "frb.lef")) as stream:
    lef = stream.read()
macro = re.search(r"^MACRO (\S+)", lef, re.M).group(1)
width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", lef).groups())
pins = {}
for block in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", lef, re.M | re.S):
    pins[block[0]] = set(re.findall(r"LAYER (\S+) ;", block[1]))

# ---------------------------------------------------------------------------
# Stream
# ---------------------------------------------------------------------------
layout = db.Layout()
layout.read(os.path.join(folder, "frb.gds"))
tops = [cell.name for cell in layout.top_cells()]
if tops != [macro]:
    fail(f"top cells {tops}, the LEF has {macro}")
top = layout.top_cell()
dbu = layout.dbu

outline = db.DBox(0, 0, width, height)
boundary = [shape.dbox for shape in top.shapes(layout.layer(*outline_layer)).each() if shape.is_box()]
if boundary != [outline]:
    fail(f"outline {boundary}, the LEF has {outline}")
extent = top.dbbox()
if not outline.contains(extent.p1) or not outline.contains(extent.p2):
    fail(f"shapes reach {extent}, beyond the outline {outline}")

# The macros have no layout of their own.
empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
if set(empty) - empty_allowed:
    fail(f"cells without layout: {', '.join(sorted(set(empty) - empty_allowed))}")

labelled = {}
for key, name in label_layers.items():
    index = layout.find_layer(*key)
    if index is None:
        continue
    for shape in top.shapes(index).each(db.Shapes.STexts):
        labelled.setdefault(shape.text_string, set()).add(name)
missing = [pin for pin, pin_layers in pins.items() if not pin_layers & labelled.get(pin, set())]
if missing:
    fail(f"{len(missing)} pins of the LEF have no label on their layer, first {missing[:5]}")

print(f"read_gds: top {macro}, outline {width:.3f} x {height:.3f} um as the LEF, {layout.cells()} cells, "
      f"without layout {' '.join(empty)}; all {len(pins)} LEF pins labelled on their layers")
