# ===========================================================================
# views.mk : hand-off views of frb for chip integration
# ===========================================================================

export VIEWS_DB    ?= $(FLOW_BUILD)/7_eco/frb.odb
export VIEWS_FINAL ?= $(FLOW_BUILD)/final
export VIEWS_DIR   ?= $(BUILD)/views
VIEWS_WORK         := $(VIEWS_DIR)/work
VIEWS_PINS         := doc/frb_pins.csv
VIEWS_PYTHON       := /usr/bin/python3
VIEWS_TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# The chains as ordered behind the clock tree, from the same run as the database
VIEWS_CHAINS       ?= $(dir $(VIEWS_DB))../5_cts/chains.txt

# Models and extraction corners
VIEWS_TIMING       := func:SS func:TT func:FF shift:SS shift:FF
VIEWS_SPEF_CORNERS := SS TT FF

# Abstract layers
VIEWS_SUPPLY_LAYER := M9
VIEWS_COVER_LAYERS := M1 M2 M3 M4 M5 M6
VIEWS_METAL_LAYERS := M7 M8

VIEWS_FILES := frb.gds frb.lef frb.v frb_power.v frb_func.sdc frb_shift.sdc frb_scan_chains.txt frb_pins.csv \
               $(foreach corner,$(VIEWS_SPEF_CORNERS),frb_$(corner).spef) \
               $(foreach view,$(VIEWS_TIMING),frb_$(subst :,_,$(view)).lib)

.PHONY: views views-inputs views-pins views-copies views-spef views-lef views-sdc views-liberty views-chains
.PHONY: views-read views-manifest pin-order check-reserved-tracks-lef check-reserved-tracks-lef-fails

# The views read the final database and views as they stand and never
# rebuild them, so no target names a stage's output as a prerequisite. The
# steps run one at a time, each layout run on the machine's share of threads.
.NOTPARALLEL: views
views: views-inputs views-pins views-copies views-spef views-lef check-reserved-tracks-lef \
       check-reserved-tracks-lef-fails views-sdc \
       views-liberty views-chains views-read views-manifest

# Layout run with its log
define views_run
$(LAYOUT_RUN) $(1) > $(VIEWS_WORK)/$(2).log 2>&1 || { tail -30 $(VIEWS_WORK)/$(2).log; exit 1; }
endef

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
# Old views are removed first, so that a failed run leaves none behind.
views-inputs:
	test -s $(VIEWS_DB)
	for file in frb.def frb.v frb_power.v frb.gds; do \
	  test -s $(VIEWS_FINAL)/$$file || { echo "views: no $(VIEWS_FINAL)/$$file"; exit 1; }; \
	done
	test -s $(VIEWS_CHAINS)
	rm -rf $(VIEWS_WORK) $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES) MANIFEST)
	mkdir -p $(VIEWS_WORK)

# ---------------------------------------------------------------------------
# Pin order
# ---------------------------------------------------------------------------
# The committed pin table is written by pin-order, and the views fail while
# it differs from the final DEF.
pin-order:
	test -s $(VIEWS_FINAL)/frb.def
	$(VIEWS_PYTHON) flow/pin_order.py $(VIEWS_FINAL)/frb.def $(VIEWS_PINS)

views-pins:
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_PYTHON) flow/pin_order.py $(VIEWS_FINAL)/frb.def $(VIEWS_WORK)/frb_pins.csv
	diff -u $(VIEWS_PINS) $(VIEWS_WORK)/frb_pins.csv > $(VIEWS_WORK)/frb_pins.diff \
	  || { head -20 $(VIEWS_WORK)/frb_pins.diff; echo "views: $(VIEWS_PINS) differs from the final DEF (make pin-order)"; exit 1; }
	cp $(VIEWS_WORK)/frb_pins.csv $(VIEWS_DIR)/frb_pins.csv

# ---------------------------------------------------------------------------
# Stream and netlists
# ---------------------------------------------------------------------------
# Copied byte for byte, so the stream is the one that sign-off passed.
views-copies:
	cp $(VIEWS_FINAL)/frb.gds $(VIEWS_DIR)/frb.gds
	cp $(VIEWS_FINAL)/frb.v $(VIEWS_DIR)/frb.v
	cp $(VIEWS_FINAL)/frb_power.v $(VIEWS_DIR)/frb_power.v

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
views-spef:
	VIEWS_SPEF_CORNERS='$(VIEWS_SPEF_CORNERS)' $(call views_run,flow/view_parasitics.tcl,parasitics)
	for corner in $(VIEWS_SPEF_CORNERS); do test -s $(VIEWS_DIR)/frb_$$corner.spef || exit 1; done
	grep -c '^\*D_NET' $(VIEWS_DIR)/frb_SS.spef | sed -e 's/^/views: nets in each SPEF: /'

# ---------------------------------------------------------------------------
# LEF abstract
# ---------------------------------------------------------------------------
views-lef:
	VIEWS_RAW_LEF=$(VIEWS_WORK)/frb_raw.lef VIEWS_DB_DEF=$(VIEWS_WORK)/frb_db.def \
	  $(call views_run,flow/view_abstract.tcl,abstract)
	cmp -s $(VIEWS_WORK)/frb_db.def $(VIEWS_FINAL)/frb.def \
	  || { echo "views: $(VIEWS_FINAL)/frb.def is not the DEF of $(VIEWS_DB)"; exit 1; }
	rm -f $(VIEWS_WORK)/frb_db.def
	$(VIEWS_PYTHON) flow/view_abstract.py $(VIEWS_WORK)/frb_raw.lef $(VIEWS_DIR)/frb.lef \
	  --pins $(VIEWS_WORK)/frb_pins.csv --cover $(VIEWS_COVER_LAYERS) --metal $(VIEWS_METAL_LAYERS) \
	  --supply $(VIEWS_SUPPLY_LAYER) --clocks clk
	rm -f $(VIEWS_WORK)/frb_raw.lef

# The LEF is judged on the DEF's own track grid, and the DEF with it.
check-reserved-tracks-lef:
	test -s $(VIEWS_DIR)/frb.lef
	$(VIEWS_PYTHON) checks/reserved_tracks.py $(VIEWS_DIR)/frb.lef $(VIEWS_TECH_LEF) --def $(VIEWS_FINAL)/frb.def
	$(VIEWS_PYTHON) checks/reserved_tracks.py $(VIEWS_FINAL)/frb.def $(VIEWS_TECH_LEF)

# An obstruction is laid on reserved track 100 (x = 19.216 um).
check-reserved-tracks-lef-fails:
	test -s $(VIEWS_DIR)/frb.lef
	mkdir -p $(VIEWS_WORK)/reserved_tracks
	sed -e '0,/^    LAYER M7 ;$$/s//&\n      RECT 19.200 10.000 19.232 20.000 ;/' \
	  $(VIEWS_DIR)/frb.lef > $(VIEWS_WORK)/reserved_tracks/damaged.lef
	! cmp -s $(VIEWS_DIR)/frb.lef $(VIEWS_WORK)/reserved_tracks/damaged.lef
	status=0; $(VIEWS_PYTHON) checks/reserved_tracks.py $(VIEWS_WORK)/reserved_tracks/damaged.lef $(VIEWS_TECH_LEF) \
	  --def $(VIEWS_FINAL)/frb.def > $(VIEWS_WORK)/reserved_tracks/damaged.log || status=$$?; \
	  cat $(VIEWS_WORK)/reserved_tracks/damaged.log; test $$status -eq 1
	grep -q 'FAIL 1 obstruction shapes on reserved M7 tracks (1 overlapping' $(VIEWS_WORK)/reserved_tracks/damaged.log

# ---------------------------------------------------------------------------
# Constraints of each mode
# ---------------------------------------------------------------------------
# Written on all three corners at once, so the port budgets' reference
# register is the one nearest the mean arrival at each of them. The three
# SPEF files hold the same parasitics, so the first serves all corners.
views-sdc:
	for mode in func shift; do \
	  CORNERS='SS TT FF' CORNER_PROCESS_SS=SS CORNER_PROCESS_TT=TT CORNER_PROCESS_FF=FF \
	  SDC_FILE=constraints/frb_$$mode.sdc VIEWS_MODE=$$mode VIEWS_SPEF=$(VIEWS_DIR)/frb_SS.spef \
	  VIEWS_SDC=$(VIEWS_DIR)/frb_$$mode.sdc $(call views_run,flow/view_sdc.tcl,sdc_$$mode); \
	  if grep -nE '^[[:space:]]*source[[:space:]]|/opt/' $(VIEWS_DIR)/frb_$$mode.sdc; then \
	    echo "views: frb_$$mode.sdc is not self-contained"; exit 1; fi; \
	  grep '^views:' $(VIEWS_WORK)/sdc_$$mode.log; \
	done

# ---------------------------------------------------------------------------
# Liberty models
# ---------------------------------------------------------------------------
# The run-time copy of the constraints drops set_driving_cell, whose cell
# the model would otherwise count into every arc. Each model is written in a
# session with its one corner loaded, since with several the fast model
# takes the slow clock-to-output, and names that corner in TIMING_CORNER, so
# that the memories get that corner's factors.
views-liberty:
	mkdir -p $(VIEWS_WORK)/sdc
	for file in $(SDC_FILES); do sed -e '/^ *set_driving_cell/d' $$file > $(VIEWS_WORK)/sdc/$$(basename $$file); done
	if grep -n set_driving_cell $(VIEWS_WORK)/sdc/*; then exit 1; fi
	for view in $(VIEWS_TIMING); do \
	  mode=$${view%:*}; process=$${view#*:}; \
	  env CORNERS=$$process CORNER_PROCESS_$$process=$$process TIMING_CORNER=$$process SDC_FILE=$(VIEWS_WORK)/sdc/frb_$$mode.sdc \
	    VIEWS_MODE=$$mode VIEWS_SPEF=$(VIEWS_DIR)/frb_$$process.spef VIEWS_LIBERTY=$(VIEWS_DIR)/frb_$${mode}_$$process.lib \
	    $(call views_run,flow/view_timing.tcl,liberty_$${mode}_$$process); \
	  test -s $(VIEWS_DIR)/frb_$${mode}_$$process.lib || exit 1; \
	done

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
views-chains:
	$(VIEWS_PYTHON) flow/view_chains.py $(VIEWS_FINAL)/frb.v $(VIEWS_DIR)/frb_scan_chains.txt \
	  --record $(VIEWS_CHAINS) --chains $(SCAN_CHAINS)

# ---------------------------------------------------------------------------
# Read-back
# ---------------------------------------------------------------------------
# Stream against the LEF, the LEF and each model in the test top, and both
# netlists in the timer on the SPEF and constraints of each model's corner
# and mode.
views-read:
	VIEWS_EMPTY_CELLS='$(GDS_EMPTY_CELLS)' $(KLAYOUT_RUN) tests/views/read_gds.py > $(VIEWS_WORK)/read_gds.log 2>&1 \
	  || { cat $(VIEWS_WORK)/read_gds.log; exit 1; }
	cat $(VIEWS_WORK)/read_gds.log
	for view in $(VIEWS_TIMING); do \
	  mode=$${view%:*}; process=$${view#*:}; tag=models_$${mode}_$$process; \
	  VIEWS_MODE=$$mode VIEWS_PROCESS=$$process VIEWS_TOP=tests/views/frb_views_top.v \
	    VIEWS_SUPPLY_LAYER=$(VIEWS_SUPPLY_LAYER) VIEWS_REPORT=$(VIEWS_WORK)/read_$$tag.txt \
	    $(call views_run,tests/views/read_models.tcl,read_$$tag); \
	  echo "== frb.lef and frb_$${mode}_$$process.lib in the test top"; cat $(VIEWS_WORK)/read_$$tag.txt; \
	done
	for view in $(VIEWS_TIMING); do \
	  mode=$${view%:*}; process=$${view#*:}; tag=netlist_$${mode}_$$process; \
	  VIEWS_MODE=$$mode VIEWS_PROCESS=$$process VIEWS_NETLIST=$(VIEWS_DIR)/frb.v VIEWS_REPORT=$(VIEWS_WORK)/read_$$tag.txt \
	    $(call views_run,tests/views/read_netlist.tcl,read_$$tag); \
	  echo "== frb.v, frb_$$process.spef and frb_$$mode.sdc in the timer"; cat $(VIEWS_WORK)/read_$$tag.txt; \
	done
	VIEWS_MODE=func VIEWS_PROCESS=SS VIEWS_NETLIST=$(VIEWS_DIR)/frb_power.v VIEWS_REPORT=$(VIEWS_WORK)/read_power_netlist.txt \
	  $(call views_run,tests/views/read_netlist.tcl,read_power_netlist)
	echo "== frb_power.v, frb_SS.spef and frb_func.sdc in the timer"; cat $(VIEWS_WORK)/read_power_netlist.txt

# ---------------------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------------------
views-manifest:
	cd $(VIEWS_DIR) && for file in $(VIEWS_FILES); do test -s $$file || { echo "views: no $$file"; exit 1; }; done
	{ echo "# generated by flow/views.mk, do not edit"; \
	  echo "# views of frb from $(VIEWS_DB) and $(VIEWS_FINAL), checked with: grep -v '^#' MANIFEST | sha256sum -c"; \
	  cd $(VIEWS_DIR) && sha256sum $(VIEWS_FILES); } > $(VIEWS_DIR)/MANIFEST.next
	mv -f $(VIEWS_DIR)/MANIFEST.next $(VIEWS_DIR)/MANIFEST
	cd $(VIEWS_DIR) && ls -l $(VIEWS_FILES)
