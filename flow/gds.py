# ===========================================================================
# gds.py : final GDS from the DEF and the kit's cell layouts
# ===========================================================================

import os
import sys

import klayout.db as db


# The script host takes sys.exit with a message as success, so a failure
# prints its reason and exits with a code.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]
lef_files = os.environ["GDS_LEF_FILES"].split()
cell_gds = os.environ["GDS_CELL_FILES"].split()
empty_cells = os.environ["GDS_EMPTY_CELLS"].split()

# ---------------------------------------------------------------------------
# DEF with the platform's layer map
# ---------------------------------------------------------------------------
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ---------------------------------------------------------------------------
# Cell layouts
# ---------------------------------------------------------------------------
# Each standard cell of the DEF is emptied and then filled by name from the
# kit's GDS files; vias stay as the DEF reader drew them. The macros have
# no layout and stay empty, so sign-off takes them by their LEF pins.
library = set()
for path in cell_gds:
    other = db.Layout()
    other.read(path)
    library.update(cell.name for cell in other.each_cell())

missing = []
for cell in layout.each_cell():
    if cell.name in library or cell.name in empty_cells:
        cell.clear()
    elif "_ASAP7_75t_" in cell.name:
        missing.append(cell.name)
if missing:
    fail(f"gds: no layout for {', '.join(sorted(missing))}")

for path in cell_gds:
    layout.read(path)

orphans = [cell.name for cell in layout.top_cells() if cell.name != top.name]
for name in orphans:
    layout.delete_cell_rec(layout.cell(name).cell_index())

# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------
if len(layout.top_cells()) != 1:
    fail(f"gds: {len(layout.top_cells())} top cells")
layout.write(gds_file)
print(f"gds: {gds_file} from {def_file}, top {top.name}, {len(library)} library cells, empty {' '.join(empty_cells)}")
