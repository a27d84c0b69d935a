# ===========================================================================
# config.mk : layout settings of frb by flow stage
# ===========================================================================

# ---------------------------------------------------------------------------
# Design and kit
# ---------------------------------------------------------------------------
export DESIGN_NAME       = frb_top
export NUM_BANKS        ?= 5
export FLOW_HOME        ?= /opt/orfs/flow
export PLATFORM_DIR      = $(FLOW_HOME)/platforms/asap7
export ASAP7_USE_VT      = LVT SLVT
export NUM_THREADS      ?= 8
export FLOW_BUILD       ?= build/flow
export SYNTH_NETLIST    ?= $(FLOW_BUILD)/1_synth/frb.v
export SDC_FILE         ?= constraints/frb_func.sdc

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# CORE_ASPECT_RATIO is height over width, so 0.625 is the 1.6:1 outline
export CORE_UTILIZATION  = 52
# outline frozen at RTL freeze: core 212.976 x 133.110 um, die 217.296 x 135.810 um
export FROZEN_CORE_ROWS  = 493
export FROZEN_CORE_SITES = 3944
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN_ROWS  = 5
export MACRO_HALO_X      = 1.08
export MACRO_HALO_Y      = 2.16
export MACRO_CHANNEL_MIN = 12
# M4's spacing table asks 0.072 um beside wide metal, the most of M1 to M4
export MACRO_BACK_SPACING = 0.072
export TAP_CELL_NAME     = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE      = 25
export TAP_ROW_MIN       = 14

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
# every third M7 track from the die's west edge stays free for the GPU buses
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export RESERVED_LAYER    = M7
export RESERVED_STRIDE   = 3

# ---------------------------------------------------------------------------
# Placement and scan
# ---------------------------------------------------------------------------
export PLACE_DENSITY     = 0.60
export SCAN_CHAINS       = 8
export SCAN_EN_FANOUT    = 24
# scan pins stay this far from clk, whose neighbours rst_n and scan_en are at 1 um
export SCAN_PIN_CLOCK_KEEP = 2.0
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_USE_CELLS         = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# 60 clusters of 5.724 um, 1% of the cell area, on a 10 x 6 grid whose
# worst site lies 15.4 um from its point. The mix is derived in the
# specification, and the suffix gives their Vt.
export SPARE_COLUMNS     = 10
export SPARE_ROWS        = 6
export SPARE_MIX         = INVx1:3 NAND2x1:2 NOR2x1:2 AOI21x1:1 OAI21x1:1 AOI22x1:1 XOR2x1:1 BUFx4:1 SDFHx1:1
export SPARE_SUFFIX      = ASAP7_75t_L
export SPARE_MACRO_HALO  = $(MACRO_HALO_X)

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
# Liberty's clock power at one access a cycle plus the specification's figure
export MACRO_POWER_fakeregfile_128x64 = 9.7e-3
export MACRO_POWER_fakeram_256x64     = 5.9e-3
export GRT_LAYER_ADJUSTMENT           = 0.25

# ---------------------------------------------------------------------------
# Clock tree, routing, ECO and final views
# ---------------------------------------------------------------------------
# Setup is judged at SS and hold at SS and FF. Clock wires are priced on M5,
# where the tree is routed, and clock nets stay below M7, whose reserved
# tracks carry the GPU's buses. The pin guards are explained in
# pin_guards.tcl.
export CORNERS               = slow fast
export CORNER_PROCESS_slow   = SS
export CORNER_PROCESS_fast   = FF
export CLOCK_WIRE_LAYER      = M5
export MIN_CLOCK_LAYER       = M2
export MAX_CLOCK_LAYER       = M6
# Short, strong leaves: no clock buffer under BUFx8, 16 sinks within 25 um
# and a 40 ps slew. The tree is built to half the register skew limit, since
# routing and repair add about as much again.
export CTS_ROOT_BUFFER       = BUFx16f_ASAP7_75t_L
export CTS_BUFFERS           = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_MAX_SLEW          = 40
export CTS_MAX_SKEW          = 30
export CTS_BUILD_SKEW        = 15
export CTS_CLUSTER_SIZE      = 16
export CTS_CLUSTER_DIAMETER  = 25
export CTS_NDR               = root_only
# The lane SRAMs' and the state macros' read clock gates hang this many tree
# levels higher than the tree builder put them, and drive their memory pin
# without a buffer (flow/clock_hoist.tcl).
export MACRO_CLOCK_GATES     = *u_lane.u_sram.u_gate.u_icg *u_state.u_read_gate.u_icg
export MACRO_CLOCK_HOIST     = 1
export MACRO_CLOCK_GATE_CELL = ICGx8DC_ASAP7_75t_L
# Repairs after the tree and on global routes see switching neighbours
# (tools/aim_hook.tcl).
export REPAIR_CROSSTALK_AIM  = 1
export SETUP_SLACK_MARGIN    = 0
export HOLD_SLACK_MARGIN     = 5
export HOLD_CELLS            = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export HOLD_SHARED_CELL      = BUFx2_ASAP7_75t_L
export ECO_HOLD_SLACK_MARGIN = 6
# The ECO repairs on the per-victim crosstalk analysis's parasitics in both
# modes, with couplings kept from 0.001 fF up and setup repaired with room
# for the nets it reroutes. Each round's rerouted nets couple anew, and the
# misses of one round move to other bits in the next, so it runs three
# rounds, each on the layout of the one before.
export SHIFT_SDC_FILE         = constraints/frb_shift.sdc
export ECO_ROUNDS             = 3
export ECO_VICTIM_DELTA       = 25
export ECO_XTALK_TOLERANCE    = 2
export CROSSTALK_BUFFER       = BUFx4_ASAP7_75t_L
# A glitching net with a load farther than this from its driver (um) gets a
# copy of its driver or a buffer at its judged receivers, and is left out
# of sizing where its driver has no stronger size (flow/glitch_repair.tcl).
export GLITCH_REPAIR_REACH    = 10
export COUPLING_THRESHOLD     = 0.001
export ECO_SETUP_SLACK_MARGIN = 5
export PIN_GUARD_LAYER       = M5
export PIN_GUARD_INNER       = 0.1
export PIN_GUARD_OUTER       = 0.006
export DROUTE_END_ITER       = 64
export DROUTE_TIME_LIMIT     = 5400
export FILL_CELLS            = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
