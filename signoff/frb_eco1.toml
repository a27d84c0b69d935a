# ===========================================================================
# frb_eco1.toml : sign-off configuration of ECO 1 on the frb base
# ===========================================================================

include  = "signoff/frb.limits.toml"
design   = "build/eco/src/design.json"
patience = 3

# ---------------------------------------------------------------------------
# Built files
# ---------------------------------------------------------------------------
# The netlist to compare is the patched RTL's, and the layout is the base's
# routed database after the metal-only change.

[files]
synth = "build/eco/1_synth/frb.v"
def   = "build/eco1/frb.def"
gds   = "build/eco1/frb.gds"

# ---------------------------------------------------------------------------
# Base layers
# ---------------------------------------------------------------------------

[frozen]
start  = "build/flow/final/frb.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "ports"]
reason = "ECO 1 is a metal-only change on the base layers of release 1.6"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"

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
reason = "flip-flops are swapped to scan flops after the floorplan and stitched in the layout; the ECO's flop joins a chain by metal"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
workload = "test=workload"
