# ===========================================================================
# eco1.mk : ECO 1 on the base's routed database, and its sign-off
# ===========================================================================

ECO1_LAYOUT        := $(BUILD)/eco1
ECO1_LAYOUT_STAMP  := $(ECO1_LAYOUT)/.stamp
ECO1_CONFIG     := signoff/frb_eco1.toml
ECO1_CHAINS     := $(CTS_DIR)/chains.txt
ECO1_FAILS_DIR  := $(BUILD)/eco1_fails
# Farthest a spare may lie from its group's registers (um)
ECO1_SPARE_REACH ?= 60

.PHONY: eco1 eco1-layout eco1-signoff eco1-fails eco1-bench-base

ECO1_RUN = ECO1_INPUT=$(ECO_DIR)/frb.odb ECO1_CHAINS=$(ECO1_CHAINS) ECO1_SPARE_REACH=$(ECO1_SPARE_REACH)

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
eco1_INPUTS   = $(ECO_DIR)/frb.odb $(ECO1_CHAINS) flow/eco1.tcl $(SDC_FILES) $(FINISH_COMMON)
eco1_SETTINGS = $(LAYOUT_VERSION) $(ECO1_SPARE_REACH)

$(ECO1_LAYOUT_STAMP)/eco1.sha256: FORCE
	@mkdir -p $(@D)
	@set -o pipefail; { sha256sum $(eco1_INPUTS) && echo '$(eco1_SETTINGS)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi

$(ECO1_LAYOUT_STAMP)/eco1.sha256: $(ECO_DIR)/frb.odb

$(ECO1_LAYOUT)/frb.def: private NUM_THREADS = $(ROUTE_THREADS)
$(ECO1_LAYOUT)/frb.def: $(ECO1_LAYOUT_STAMP)/eco1.sha256
	rm -rf $(ECO1_LAYOUT)/reports $(ECO1_LAYOUT)/frb.*
	mkdir -p $(ECO1_LAYOUT)
	$(ECO1_RUN) ECO1_FOLDER=$(ECO1_LAYOUT) ECO1_SPARES_EXHAUSTED='' \
	  $(LAYOUT_RUN) flow/eco1.tcl > $(ECO1_LAYOUT)/eco1.log 2>&1 || { tail -30 $(ECO1_LAYOUT)/eco1.log; exit 1; }

$(ECO1_LAYOUT)/frb.v $(ECO1_LAYOUT)/frb_power.v $(ECO1_LAYOUT)/chains.txt: $(ECO1_LAYOUT)/frb.def

$(ECO1_LAYOUT)/frb.gds: $(ECO1_LAYOUT)/frb.def flow/gds.py
	rm -f $@
	GDS_DEF=$(ECO1_LAYOUT)/frb.def GDS_OUT=$@ GDS_LEF_FILES='$(GDS_LEF_FILES)' \
	  GDS_CELL_FILES='$(GDS_CELL_FILES)' GDS_EMPTY_CELLS='$(GDS_EMPTY_CELLS)' \
	  $(KLAYOUT_RUN) flow/gds.py > $(ECO1_LAYOUT)/gds.log 2>&1 || { tail -20 $(ECO1_LAYOUT)/gds.log; exit 1; }
	test -s $@

$(ECO1_LAYOUT)/frb_routed.png: $(ECO1_LAYOUT)/frb.def flow/picture.tcl
	PICTURE_DEF=$(ECO1_LAYOUT)/frb.def PICTURE_PNG=$@ \
	  $(PICTURE_RUN) flow/picture.tcl > $(ECO1_LAYOUT)/picture.log 2>&1 \
	  || { tail -20 $(ECO1_LAYOUT)/picture.log; exit 1; }
	test -s $@

eco1-layout: $(ECO1_LAYOUT)/frb.gds $(ECO1_LAYOUT)/frb_routed.png

# ---------------------------------------------------------------------------
# Sign-off of the ECO
# ---------------------------------------------------------------------------
# The configuration reads the patched copy's design description, bench and
# synthesized netlist, and the base's final DEF as its frozen start.
eco1-signoff: eco1-layout eco-source eco-synth $(FINAL_DEF)
	signoff run $(ECO1_CONFIG); verdict=$$?; \
	  $(MAKE) --no-print-directory eco1-checks; checks=$$?; \
	  [ $$verdict -eq 0 ] && [ $$checks -eq 0 ]

# Release 1.5 ships the ECO's layout, so its hand-off views are the ECO's.
.PHONY: eco1-views
eco1-views: eco1-layout
	$(MAKE) --no-print-directory views VIEWS_DB=$(ECO1_LAYOUT)/frb.odb VIEWS_FINAL=$(ECO1_LAYOUT) \
	  VIEWS_DIR=$(ECO1_LAYOUT)/views VIEWS_CHAINS=$(ECO1_LAYOUT)/chains.txt

# The reserved-track bound on the ECO's layout.
.PHONY: eco1-coupling
eco1-coupling: eco1-layout
	$(MAKE) --no-print-directory reserved-coupling COUPLING_DB=$(ECO1_LAYOUT)/frb.odb \
	  COUPLING_OUT=$(ECO1_LAYOUT)/reports/reserved_coupling.txt

# The spares left after the ECO, and the scan wire with the new link.
.PHONY: eco1-spares
eco1-spares: eco1-layout
	$(MAKE) --no-print-directory spares SPARES_DEF=$(ECO1_LAYOUT)/frb.def SPARES_SPEF=$(ECO1_LAYOUT)/frb.spef
	$(MAKE) --no-print-directory scan-wire SCAN_WIRE_DEF=$(ECO1_LAYOUT)/frb.def

# The patched culled run at gate level fails on the base's final netlist at
# bit 43 alone, and passes on the ECO's.
.PHONY: eco1-bench
eco1-bench: eco1-layout eco-source $(CELL_MODELS)
	mkdir -p $(ECO1_LAYOUT)/bench
	$(MAKE) --no-print-directory eco-bench-base ECO_BASE_NETLIST=$(FINAL_DIR)/frb.v ECO1_BENCH_LOG=$(ECO1_LAYOUT)/bench/base.log
	status=0; $(MAKE) --no-print-directory eco-bench-base ECO_BASE_NETLIST=$(ECO1_LAYOUT)/frb.v \
	  ECO1_BENCH_LOG=$(ECO1_LAYOUT)/bench/eco1.log > $(ECO1_LAYOUT)/bench/eco1_check.log 2>&1 || status=$$?; \
	  test $$status -ne 0
	grep '^run culled' $(ECO1_LAYOUT)/bench/eco1.log
	grep -q '^BENCH PASS' $(ECO1_LAYOUT)/bench/eco1.log

eco1: eco1-signoff eco1-coupling eco1-views eco1-spares eco1-bench

# The project's checks on the ECO's layout, netlist and chains, and the
# reset checks on the patched RTL and netlist. The RTL goes to the reset
# checks alone, which build nothing: given to the others, it would reach the
# base's stage stamps through their prerequisites.
ECO1_CHECK_VARS = CHECK_DESIGN=frb_eco1 CHECK_DEF=$(ECO1_LAYOUT)/frb.def CHECK_NETLIST=$(ECO1_LAYOUT)/frb.v CHECK_CHAINS=$(ECO1_LAYOUT)/chains.txt \
                  CLOCK_TREE_DB=$(ECO1_LAYOUT)/frb.odb SIGNOFF_REPORT=$(BUILD)/signoff/frb_eco1/report.json \
                  MEAS_DIR=$(BUILD)/meas_eco1 XTALK_DB=$(ECO1_LAYOUT)/frb.odb XTALK_DIR=$(BUILD)/crosstalk_eco1
ECO1_CHECKS     = check-reserved-tracks check-vt-mix check-pins check-utilization check-clock-tree \
                  check-scan-shift check-ir-drop crosstalk clock-levels

.PHONY: eco1-checks
eco1-checks:
	$(MAKE) --no-print-directory $(ECO1_CHECKS) $(ECO1_CHECK_VARS)
	$(MAKE) --no-print-directory check-reset-x check-reset-x-synth MEAS_DIR=$(BUILD)/meas_eco1 \
	  RTL_FILES='$(ECO1_RTL_FILES)' SYNTH_NETLIST=$(ECO1_SYNTH_NETLIST)

# ---------------------------------------------------------------------------
# Exhausted spares
# ---------------------------------------------------------------------------
# With every NAND2 spare taken, the script must stop before it rewires.
eco1-fails: $(ECO_DIR)/frb.odb
	rm -rf $(ECO1_FAILS_DIR)
	mkdir -p $(ECO1_FAILS_DIR)
	status=0; $(ECO1_RUN) ECO1_FOLDER=$(ECO1_FAILS_DIR) ECO1_SPARES_EXHAUSTED='spare_*_nand2x1_*' \
	  $(LAYOUT_RUN) flow/eco1.tcl > $(ECO1_FAILS_DIR)/eco1.log 2>&1 || status=$$?; \
	  test $$status -ne 0 || { echo "eco1 ran with every NAND2 spare taken"; exit 1; }
	grep 'eco1: no free NAND2x1 spare within' $(ECO1_FAILS_DIR)/eco1.log
	! test -e $(ECO1_FAILS_DIR)/frb.odb
