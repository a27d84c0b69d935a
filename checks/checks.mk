# ===========================================================================
# checks.mk : the project's own checks and their failing runs
# ===========================================================================

MEAS_DIR      := $(BUILD)/meas
CHECK_PYTHON  := /usr/bin/python3
CHECK_THREADS ?= 2

.PHONY: checks checks-fails
.PHONY: check-reserved-tracks check-vt-mix check-pins check-utilization check-clock-tree
.PHONY: check-scan-shift check-reset-x check-reset-x-synth check-ir-drop
.PHONY: check-reserved-tracks-fails check-vt-mix-fails check-pins-fails check-utilization-fails
.PHONY: check-clock-tree-fails check-scan-shift-fails check-reset-x-fails check-ir-drop-fails

# The crosstalk analysis's SPICE calibration (make crosstalk-calibration)
# runs on its own after make, on the same layout, within the budget that
# checks/crosstalk/crosstalk.mk sets.
checks: check-reserved-tracks check-vt-mix check-pins check-utilization check-clock-tree \
        check-scan-shift check-reset-x check-reset-x-synth check-ir-drop crosstalk clock-levels
checks-fails: check-reserved-tracks-fails check-vt-mix-fails check-pins-fails check-utilization-fails \
              check-clock-tree-fails check-scan-shift-fails check-reset-x-fails check-ir-drop-fails \
              crosstalk-fails

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
# Each check takes the latest stage that exists, so it runs on the placed
# design until the routed one is written.
TECH_LEF        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CHECK_LEFS      := $(TECH_LEF) \
                   $(foreach vt,$(subst VT,,$(ASAP7_USE_VT)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
FLOORPLAN_DEF   ?= $(FLOW_BUILD)/2_floorplan/frb.def
CHECK_DEF       ?= $(firstword $(wildcard $(FLOW_BUILD)/final/frb.def) $(PLACED_DEF))
CHECK_NETLIST   ?= $(firstword $(wildcard $(FLOW_BUILD)/final/frb.v) $(PLACED_NETLIST))
CHECK_CHAINS    ?= $(FLOW_BUILD)/5_cts/chains.txt
CLOCK_TREE_DB   ?= $(firstword $(wildcard $(FLOW_BUILD)/7_eco/frb.odb $(FLOW_BUILD)/6_route/frb.odb) \
                     $(FLOW_BUILD)/5_cts/frb.odb)
SIGNOFF_REPORT  ?= $(BUILD)/signoff/frb/report.json
PROJECT_PENDING ?= signoff/pending
CHECK_DESIGN    ?= frb
FLOW_IR_REPORTS ?= $(firstword $(wildcard $(FLOW_BUILD)/final/reports/ir_VDD.csv) $(FLOW_BUILD)/4_place/reports/ir_VDD.csv)
MACRO_MODELS    := tb/models/icg_cell.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv

# The flow's drop estimate is taken at the slow corner's supply.
FLOW_IR_SUPPLY  := 0.63

# ---------------------------------------------------------------------------
# Reserved M7 tracks
# ---------------------------------------------------------------------------
check-reserved-tracks:
	$(CHECK_PYTHON) checks/reserved_tracks.py $(CHECK_DEF) $(TECH_LEF)

# A signal wire is added on reserved track 100 (x = 19.216 um).
check-reserved-tracks-fails:
	mkdir -p $(MEAS_DIR)/reserved_tracks
	sed -e '/^NETS [0-9]* ;/a\    - reserved_track_probe + ROUTED M7 ( 19216 10000 ) ( 19216 20000 ) ;' \
	  $(CHECK_DEF) > $(MEAS_DIR)/reserved_tracks/damaged.def
	status=0; $(CHECK_PYTHON) checks/reserved_tracks.py $(MEAS_DIR)/reserved_tracks/damaged.def $(TECH_LEF) \
	  > $(MEAS_DIR)/reserved_tracks/damaged.log || status=$$?; cat $(MEAS_DIR)/reserved_tracks/damaged.log; \
	  test $$status -eq 1
	grep -q 'FAIL 1 signal shapes on reserved M7 tracks (1 overlapping' $(MEAS_DIR)/reserved_tracks/damaged.log

# ---------------------------------------------------------------------------
# Vt mix
# ---------------------------------------------------------------------------
check-vt-mix:
	$(CHECK_PYTHON) checks/vt_mix.py $(CHECK_DEF) $(CHECK_LEFS)
	$(CHECK_PYTHON) checks/vt_mix.py $(CHECK_NETLIST) $(CHECK_LEFS)

# One flop of the netlist is turned SLVT.
check-vt-mix-fails:
	mkdir -p $(MEAS_DIR)/vt_mix
	sed -e '0,/^ SDFHx1_ASAP7_75t_L /s//SDFHx1_ASAP7_75t_SL /' $(CHECK_NETLIST) > $(MEAS_DIR)/vt_mix/damaged.v
	status=0; $(CHECK_PYTHON) checks/vt_mix.py $(MEAS_DIR)/vt_mix/damaged.v $(CHECK_LEFS) \
	  > $(MEAS_DIR)/vt_mix/damaged.log || status=$$?; cat $(MEAS_DIR)/vt_mix/damaged.log; test $$status -eq 1
	grep -q '1 flops not LVT' $(MEAS_DIR)/vt_mix/damaged.log

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
check-pins:
	$(CHECK_PYTHON) checks/pins.py $(CHECK_DEF)

# prim_data[5] is moved to the north end of the west edge, and in a second
# copy scan_out[0] to 0.144 um beside clk.
check-pins-fails:
	mkdir -p $(MEAS_DIR)/pins
	sed -e '/- prim_data\[5\] /,/FIXED/s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 140000 )/' \
	  $(CHECK_DEF) > $(MEAS_DIR)/pins/damaged.def
	status=0; $(CHECK_PYTHON) checks/pins.py $(MEAS_DIR)/pins/damaged.def \
	  > $(MEAS_DIR)/pins/damaged.log || status=$$?; cat $(MEAS_DIR)/pins/damaged.log; test $$status -eq 1
	grep -q 'prim_data is out of bit order' $(MEAS_DIR)/pins/damaged.log
	sed -e '/- scan_out\[0\] /,/FIXED/s/FIXED ( [0-9]* \([0-9]*\) )/FIXED ( 108780 \1 )/' \
	  $(CHECK_DEF) > $(MEAS_DIR)/pins/crowded.def
	! cmp -s $(CHECK_DEF) $(MEAS_DIR)/pins/crowded.def
	status=0; $(CHECK_PYTHON) checks/pins.py $(MEAS_DIR)/pins/crowded.def \
	  > $(MEAS_DIR)/pins/crowded.log || status=$$?; cat $(MEAS_DIR)/pins/crowded.log; test $$status -eq 1
	grep -q 'scan_out\[0\] stands 0.144 um from clk' $(MEAS_DIR)/pins/crowded.log

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------
check-utilization:
	$(CHECK_PYTHON) checks/utilization.py $(FLOORPLAN_DEF) $(CHECK_DEF) $(CHECK_LEFS)

# The floorplan's first row is stretched east, which widens the core.
check-utilization-fails:
	mkdir -p $(MEAS_DIR)/utilization
	sed -e '0,/^\(ROW .* DO \)[0-9]*/s//\14500/' $(FLOORPLAN_DEF) > $(MEAS_DIR)/utilization/damaged.def
	status=0; $(CHECK_PYTHON) checks/utilization.py $(MEAS_DIR)/utilization/damaged.def $(CHECK_DEF) $(CHECK_LEFS) \
	  > $(MEAS_DIR)/utilization/damaged.log || status=$$?; cat $(MEAS_DIR)/utilization/damaged.log; test $$status -eq 1
	grep -q '^utilization: FAIL' $(MEAS_DIR)/utilization/damaged.log

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# One corner is loaded a run, so that every arrival is that corner's. The
# register skew limit is the tree's own (CTS_MAX_SKEW) and holds at SS; a
# miss that stands has its design's entry in the pending row clock_tree.
CLOCK_TREE_PENDING ?= $(PROJECT_PENDING)
CLOCK_SKEW_LIMIT   ?= $(CTS_MAX_SKEW)
CLOCK_SKEW_CORNERS ?= SS
CLOCK_TREE_GREP    := ^(  [0-9]+ clock pins|  (latest|earliest|register|memory|clock network)|    [^ ]+ +[0-9.]+ ps|clock_tree:)|skew$$
export CLOCK_TREE_PENDING CLOCK_SKEW_CORNERS CHECK_DESIGN

check-clock-tree: private NUM_THREADS = $(CHECK_THREADS)
check-clock-tree:
	mkdir -p $(MEAS_DIR)/clock_tree
	for corner in $(CORNERS); do \
	  CORNERS=$$corner CLOCK_TREE_DB=$(CLOCK_TREE_DB) CLOCK_TREE_SPEF=$(MEAS_DIR)/clock_tree/$$corner.spef \
	    CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) $(LAYOUT_RUN) checks/clock_tree.tcl \
	    > $(MEAS_DIR)/clock_tree/$$corner.log 2>&1; status=$$?; \
	  grep -E '$(CLOCK_TREE_GREP)' $(MEAS_DIR)/clock_tree/$$corner.log; \
	  test $$status -eq 0 && grep -qE '^clock_tree: (PASS|PENDING)' $(MEAS_DIR)/clock_tree/$$corner.log || exit 1; \
	done

# The placed database has no tree, and the routed one exceeds a limit of
# 5 ps: with no pending entry, with an entry of 5.1 ps that it is worse
# than, and, at a limit of 500 ps, with an entry that names no miss.
check-clock-tree-fails: private NUM_THREADS = $(CHECK_THREADS)
check-clock-tree-fails:
	mkdir -p $(MEAS_DIR)/clock_tree
	status=0; CORNERS=slow CLOCK_TREE_DB=$(PLACE_DIR)/frb.odb CLOCK_TREE_SPEF=$(MEAS_DIR)/clock_tree/placed.spef \
	  CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) $(LAYOUT_RUN) checks/clock_tree.tcl \
	  > $(MEAS_DIR)/clock_tree/placed.log 2>&1 || status=$$?; grep '^clock_tree:' $(MEAS_DIR)/clock_tree/placed.log; \
	  test $$status -ne 0
	grep -q 'has no clock tree' $(MEAS_DIR)/clock_tree/placed.log
	status=0; CORNERS=slow CLOCK_TREE_DB=$(CLOCK_TREE_DB) CLOCK_TREE_SPEF=$(MEAS_DIR)/clock_tree/tight.spef \
	  CLOCK_SKEW_LIMIT=5 CLOCK_TREE_PENDING=/dev/null $(LAYOUT_RUN) checks/clock_tree.tcl \
	  > $(MEAS_DIR)/clock_tree/tight.log 2>&1 || status=$$?; grep '^clock_tree:' $(MEAS_DIR)/clock_tree/tight.log; \
	  test $$status -eq 1
	grep -q '^clock_tree: FAIL slow register skew .* has no entry $(CHECK_DESIGN) SS' $(MEAS_DIR)/clock_tree/tight.log
	printf 'clock_tree  $(CHECK_DESIGN) SS 5.1 ps: a bound below the measured skew\n' > $(MEAS_DIR)/clock_tree/tight.pending
	status=0; CORNERS=slow CLOCK_TREE_DB=$(CLOCK_TREE_DB) CLOCK_TREE_SPEF=$(MEAS_DIR)/clock_tree/tight.spef \
	  CLOCK_SKEW_LIMIT=5 CLOCK_TREE_PENDING=$(MEAS_DIR)/clock_tree/tight.pending $(LAYOUT_RUN) checks/clock_tree.tcl \
	  > $(MEAS_DIR)/clock_tree/bound.log 2>&1 || status=$$?; grep '^clock_tree:' $(MEAS_DIR)/clock_tree/bound.log; \
	  test $$status -eq 1
	grep -q "^clock_tree: FAIL slow register skew .*, worse than the pending row's 5.1 ps" $(MEAS_DIR)/clock_tree/bound.log
	printf 'clock_tree  $(CHECK_DESIGN) SS 600 ps: an entry above a limit that is met\n' > $(MEAS_DIR)/clock_tree/met.pending
	status=0; CORNERS=slow CLOCK_TREE_DB=$(CLOCK_TREE_DB) CLOCK_TREE_SPEF=$(MEAS_DIR)/clock_tree/tight.spef \
	  CLOCK_SKEW_LIMIT=500 CLOCK_TREE_PENDING=$(MEAS_DIR)/clock_tree/met.pending $(LAYOUT_RUN) checks/clock_tree.tcl \
	  > $(MEAS_DIR)/clock_tree/met.log 2>&1 || status=$$?; grep '^clock_tree:' $(MEAS_DIR)/clock_tree/met.log; \
	  test $$status -eq 1
	grep -q "^clock_tree: FAIL slow register skew .*entry $(CHECK_DESIGN) SS (600.0 ps) names no miss" $(MEAS_DIR)/clock_tree/met.log

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------
# Cell models come from the kit's Liberty, whose names match the netlist's
# Vt flavours; the clock gate, which Liberty leaves without a function,
# takes the project's model.
CELL_LIBERTY := $(foreach vt,$(ASAP7_USE_VT),\
                  $(foreach group,AO INVBUF OA SIMPLE,$(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
                  $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib)))
CELL_MODELS  := $(MEAS_DIR)/cells/asap7_cells.v

$(CELL_MODELS): checks/checks.mk
	mkdir -p $(@D)
	yosys -q -p 'read_liberty -ignore_miss_func $(CELL_LIBERTY); write_verilog -noattr $@.next' > $(@D)/yosys.log 2>&1
	mv -f $@.next $@

# The final netlist also holds the larger clock gates that the layout swaps in.
SCAN_MODELS := $(MACRO_MODELS) checks/models/icg_sized.sv

check-scan-shift: $(CELL_MODELS)
	$(CHECK_PYTHON) checks/scan_shift/scan_shift.py $(CHECK_NETLIST) $(CHECK_CHAINS) $(CELL_MODELS) \
	  $(MEAS_DIR)/scan_shift/design $(addprefix --model ,$(SCAN_MODELS)) --threads $(CHECK_THREADS)

# The 5000th scan flop takes its scan input from scan_en, which breaks one chain.
check-scan-shift-fails: $(CELL_MODELS)
	mkdir -p $(MEAS_DIR)/scan_shift
	awk '/^ *SDFH/ { count++; if (count == 5000) hit = 1 } \
	     hit && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(scan_en)"); hit = 0 } { print }' \
	  $(CHECK_NETLIST) > $(MEAS_DIR)/scan_shift/damaged.v
	! cmp -s $(CHECK_NETLIST) $(MEAS_DIR)/scan_shift/damaged.v
	status=0; $(CHECK_PYTHON) checks/scan_shift/scan_shift.py $(MEAS_DIR)/scan_shift/damaged.v $(CHECK_CHAINS) \
	  $(CELL_MODELS) $(MEAS_DIR)/scan_shift/damaged $(addprefix --model ,$(SCAN_MODELS)) --threads $(CHECK_THREADS) \
	  > $(MEAS_DIR)/scan_shift/damaged.log || status=$$?; cat $(MEAS_DIR)/scan_shift/damaged.log; test $$status -eq 1
	grep -q '^scan_shift: FAIL 7 of 8 chains' $(MEAS_DIR)/scan_shift/damaged.log

# ---------------------------------------------------------------------------
# Reset from unknown
# ---------------------------------------------------------------------------
RESET_X_BENCH := $(MACRO_MODELS) checks/reset_x/reset_x_tb.sv

check-reset-x:
	mkdir -p $(MEAS_DIR)/reset_x
	$(SIM_RUN) $(RTL_FILES) $(RESET_X_BENCH) --top reset_x_tb > $(MEAS_DIR)/reset_x/rtl.log 2>&1; status=$$?; \
	  grep -E '^  |reset_x:' $(MEAS_DIR)/reset_x/rtl.log; \
	  test $$status -eq 0 && grep -q '^reset_x: PASS' $(MEAS_DIR)/reset_x/rtl.log

check-reset-x-synth: $(CELL_MODELS)
	mkdir -p $(MEAS_DIR)/reset_x
	$(SIM_RUN) $(SYNTH_NETLIST) $(CELL_MODELS) $(RESET_X_BENCH) --top reset_x_tb > $(MEAS_DIR)/reset_x/synth.log 2>&1; \
	  status=$$?; grep -E '^  |reset_x:' $(MEAS_DIR)/reset_x/synth.log; \
	  test $$status -eq 0 && grep -q '^reset_x: PASS' $(MEAS_DIR)/reset_x/synth.log

# The input port's closed flag loses its reset in a copy of its RTL.
check-reset-x-fails:
	mkdir -p $(MEAS_DIR)/reset_x/damaged
	sed -e "s/^\(      closed  *\)<= 1'b0;/\1<= closed;/" rtl/frb_input_port.sv > $(MEAS_DIR)/reset_x/damaged/frb_input_port.sv
	! cmp -s rtl/frb_input_port.sv $(MEAS_DIR)/reset_x/damaged/frb_input_port.sv
	status=0; $(SIM_RUN) $(filter-out rtl/frb_input_port.sv,$(RTL_FILES)) $(MEAS_DIR)/reset_x/damaged/frb_input_port.sv \
	  $(RESET_X_BENCH) --top reset_x_tb > $(MEAS_DIR)/reset_x/damaged.log 2>&1 || status=$$?; \
	  grep -E '^  |reset_x:' $(MEAS_DIR)/reset_x/damaged.log; test $$status -ne 0
	grep -q 'reset_x: FAIL' $(MEAS_DIR)/reset_x/damaged.log

# ---------------------------------------------------------------------------
# Static drop
# ---------------------------------------------------------------------------
# The flow's own drop comes from the placed design's reports, which are made
# here when the build has none.
$(FLOW_BUILD)/4_place/reports/ir_VDD.csv: $(FLOW_BUILD)/4_place/frb.odb
	$(MAKE) place-report

check-ir-drop: $(FLOW_IR_REPORTS)
	$(CHECK_PYTHON) checks/ir_drop.py $(SIGNOFF_REPORT) $(dir $(FLOW_IR_REPORTS)) signoff/frb.limits.toml \
	  --supply $(FLOW_IR_SUPPLY)

# A report without the ir check must stop it, and one with a drop over the
# limit must fail it.
check-ir-drop-fails: $(FLOW_IR_REPORTS)
	mkdir -p $(MEAS_DIR)/ir_drop
	echo '{"checks": {"lock": {"status": "pass", "items": []}}}' > $(MEAS_DIR)/ir_drop/no_ir.json
	status=0; $(CHECK_PYTHON) checks/ir_drop.py $(MEAS_DIR)/ir_drop/no_ir.json $(dir $(FLOW_IR_REPORTS)) \
	  signoff/frb.limits.toml --supply $(FLOW_IR_SUPPLY) || status=$$?; test $$status -eq 2
	echo '{"checks": {"ir": {"status": "fail", "items": [' \
	  '{"name": "drop/VDD", "status": "fail", "text": "3.5 % (at most 3), 24.5 mV at probe (1, 1)"},' \
	  '{"name": "drop/VSS", "status": "pass", "text": "1 % (at most 3), 7 mV at probe (1, 1)"}]}}}' \
	  > $(MEAS_DIR)/ir_drop/over.json
	status=0; $(CHECK_PYTHON) checks/ir_drop.py $(MEAS_DIR)/ir_drop/over.json $(dir $(FLOW_IR_REPORTS)) \
	  signoff/frb.limits.toml --supply $(FLOW_IR_SUPPLY) > $(MEAS_DIR)/ir_drop/over.log || status=$$?; \
	  cat $(MEAS_DIR)/ir_drop/over.log; test $$status -eq 1
	grep -q 'VDD 3.50% over 3%' $(MEAS_DIR)/ir_drop/over.log
