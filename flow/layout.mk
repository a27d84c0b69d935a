# ===========================================================================
# layout.mk : floorplan, power grid and placement stages of frb
# ===========================================================================

include flow/config.mk

FLOORPLAN_DIR  := $(FLOW_BUILD)/2_floorplan
PDN_DIR        := $(FLOW_BUILD)/3_pdn
PLACE_DIR      := $(FLOW_BUILD)/4_place
PLACED_DEF     := $(PLACE_DIR)/frb.def
PLACED_NETLIST := $(PLACE_DIR)/frb.v
PLACE_REPORTS  := $(PLACE_DIR)/reports
FAILS_DIR      ?= $(FLOW_BUILD)/check_floorplan_fails

LAYOUT_COMMON  := flow/config.mk flow/layout.mk flow/load.tcl tools/tools.mk
PICTURE_RUN    ?= QT_QPA_PLATFORM=offscreen openroad -no_init -exit

.PHONY: floorplan pdn place place-report check-floorplan check-floorplan-fails

# A stage runs its script from the project root and keeps its log beside
# its outputs.
define layout_stage
mkdir -p $(2)
$(LAYOUT_RUN) flow/$(1).tcl > $(2)/$(1).log 2>&1 || { tail -30 $(2)/$(1).log; exit 1; }
endef

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
floorplan_INPUTS   = $(SYNTH_NETLIST) $(SDC_FILES) flow/floorplan.tcl $(LAYOUT_COMMON)
floorplan_SETTINGS = $(LAYOUT_VERSION) $(NUM_THREADS)

floorplan: $(FLOORPLAN_DIR)/frb.odb

$(STAMP_DIR)/floorplan.sha256: $(SYNTH_NETLIST)

$(FLOORPLAN_DIR)/frb.odb: $(STAMP_DIR)/floorplan.sha256
	$(call layout_stage,floorplan,$(FLOORPLAN_DIR))

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
pdn_INPUTS   = $(FLOORPLAN_DIR)/frb.odb flow/pdn.tcl $(LAYOUT_COMMON)
pdn_SETTINGS = $(LAYOUT_VERSION) $(NUM_THREADS)

pdn: $(PDN_DIR)/frb.odb

$(STAMP_DIR)/pdn.sha256: $(FLOORPLAN_DIR)/frb.odb

$(PDN_DIR)/frb.odb: $(STAMP_DIR)/pdn.sha256
	$(call layout_stage,pdn,$(PDN_DIR))

# ---------------------------------------------------------------------------
# Scan swap, placement and chains
# ---------------------------------------------------------------------------
place_INPUTS   = $(PDN_DIR)/frb.odb $(SDC_FILES) flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/spares.tcl $(LAYOUT_COMMON)
place_SETTINGS = $(LAYOUT_VERSION) $(NUM_THREADS)

place: $(PLACE_DIR)/frb.odb

$(STAMP_DIR)/place.sha256: $(PDN_DIR)/frb.odb

$(PLACE_DIR)/frb.odb: $(STAMP_DIR)/place.sha256
	$(call layout_stage,place,$(PLACE_DIR))

$(PLACED_DEF) $(PLACED_NETLIST): $(PLACE_DIR)/frb.odb

# ---------------------------------------------------------------------------
# Placed reports and picture
# ---------------------------------------------------------------------------
place-report: $(PLACE_DIR)/frb.odb
	$(call layout_stage,place_report,$(PLACE_REPORTS))
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(PLACE_REPORTS)/frb_placed.png \
	  $(PICTURE_RUN) flow/picture.tcl > $(PLACE_REPORTS)/picture.log 2>&1 \
	  || { tail -20 $(PLACE_REPORTS)/picture.log; exit 1; }
	test -s $(PLACE_REPORTS)/frb_placed.png

# ---------------------------------------------------------------------------
# Floorplan and scan targets
# ---------------------------------------------------------------------------
check-floorplan: $(PLACE_DIR)/frb.odb
	python3 flow/check_floorplan.py flow/config.mk $(FLOORPLAN_DIR)/frb.def $(PLACED_DEF)

# One state macro is turned back to R0, so its pins face its back-to-back
# neighbour, in a second copy lane 4's SRAM moves one site west, to 20 nm
# from lane 3's, and in a third a spare flop's scan input is left open; the
# check must fail on all three.
check-floorplan-fails: $(PLACE_DIR)/frb.odb
	mkdir -p $(FAILS_DIR)
	sed -e '0,/\( fakeregfile_128x64 + [A-Z]* ( [0-9]* [0-9]* )\) FN ;/s//\1 N ;/' $(PLACED_DEF) > $(FAILS_DIR)/frb.def
	! cmp -s $(PLACED_DEF) $(FAILS_DIR)/frb.def
	if python3 flow/check_floorplan.py flow/config.mk $(FLOORPLAN_DIR)/frb.def $(FAILS_DIR)/frb.def > $(FAILS_DIR)/check.log; \
	  then echo "check_floorplan passed a damaged DEF"; exit 1; fi
	grep 'faces a channel of' $(FAILS_DIR)/check.log
	awk '/g_lane\\\[4\\\]\.u_lane\.u_sram\.u_macro fakeram_256x64 \+ FIXED/ { $$7 -= 54 } { print }' \
	  $(PLACED_DEF) > $(FAILS_DIR)/frb_gap.def
	! cmp -s $(PLACED_DEF) $(FAILS_DIR)/frb_gap.def
	if python3 flow/check_floorplan.py flow/config.mk $(FLOORPLAN_DIR)/frb.def $(FAILS_DIR)/frb_gap.def > $(FAILS_DIR)/check_gap.log; \
	  then echo "check_floorplan passed a DEF without the back-to-back gap"; exit 1; fi
	grep 'stand back to back with their M4 obstructions 0.020 um apart' $(FAILS_DIR)/check_gap.log
	sed -e 's/ ( spare_0_sdfhx1_0 SI )//' $(PLACED_DEF) > $(FAILS_DIR)/frb_spare.def
	! cmp -s $(PLACED_DEF) $(FAILS_DIR)/frb_spare.def
	if python3 flow/check_floorplan.py flow/config.mk $(FLOORPLAN_DIR)/frb.def $(FAILS_DIR)/frb_spare.def > $(FAILS_DIR)/check_spare.log; \
	  then echo "check_floorplan passed a spare flop with an open scan input"; exit 1; fi
	grep 'spare flop pins are not tied, such as spare_0_sdfhx1_0/SI on None' $(FAILS_DIR)/check_spare.log

# ---------------------------------------------------------------------------
# Constraints on the placed design
# ---------------------------------------------------------------------------
# Fails on an object that a constraint names and the design lacks, and on an
# unconstrained endpoint, an unclocked register or a loop in either mode.
CONSTRAINT_LOG      := $(PLACE_REPORTS)/constraints.log
CONSTRAINT_FINDINGS := not found|[Uu]nconstrained|no clock|[Ll]oop|multiple clocks

.PHONY: check-constraints check-constraints-fails
check-constraints: $(PLACE_DIR)/frb.odb
	mkdir -p $(PLACE_REPORTS)
	CHECK_DB=$(PLACE_DIR)/frb.odb CHECK_SDC='$(FUNC_SDC) $(SHIFT_SDC)' \
	  $(LAYOUT_RUN) flow/check_constraints.tcl > $(CONSTRAINT_LOG) 2>&1
	grep -q '^=== checked' $(CONSTRAINT_LOG)
	if grep -E '$(CONSTRAINT_FINDINGS)' $(CONSTRAINT_LOG); then exit 1; fi
	@echo "constraints: every endpoint constrained, every object found, in both modes"

# A constraint on a port that the design lacks must fail the check.
check-constraints-fails: $(PLACE_DIR)/frb.odb
	mkdir -p $(FAILS_DIR)
	echo 'source $(FUNC_SDC)' > $(FAILS_DIR)/bad.sdc
	echo 'set_input_delay 100 -clock clk [get_ports no_such_port]' >> $(FAILS_DIR)/bad.sdc
	CHECK_DB=$(PLACE_DIR)/frb.odb CHECK_SDC=$(FAILS_DIR)/bad.sdc \
	  $(LAYOUT_RUN) flow/check_constraints.tcl > $(FAILS_DIR)/constraints.log 2>&1
	grep -E '$(CONSTRAINT_FINDINGS)' $(FAILS_DIR)/constraints.log

-include flow/finish.mk
