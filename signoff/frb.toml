# ===========================================================================
# frb.toml : sign-off configuration of the level frb
# ===========================================================================

include = "signoff/frb.limits.toml"
design  = "design.json"
patience = 3

# ---------------------------------------------------------------------------
# Built files
# ---------------------------------------------------------------------------

[files]
synth = "build/flow/1_synth/frb.v"
def   = "build/flow/final/frb.def"
gds   = "build/flow/final/frb.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/frb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/frb_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros: the kit's views, the project's own simulation models
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------------------
# Scan, added in the layout
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped to scan flops after the floorplan, stitched by location after global placement and ordered again by clock behind the tree"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
workload = "test=workload"
