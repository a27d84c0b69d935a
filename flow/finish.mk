# ===========================================================================
# finish.mk : clock tree, routing, ECO and final views of frb
# ===========================================================================

CTS_DIR        := $(FLOW_BUILD)/5_cts
ROUTE_DIR      := $(FLOW_BUILD)/6_route
ECO_DIR        := $(FLOW_BUILD)/7_eco
FINAL_DIR      := $(FLOW_BUILD)/final
ROUTE_THREADS  ?= 8
FINISH_COMMON  := $(LAYOUT_COMMON) flow/finish.mk flow/load_corners.tcl flow/summary.tcl flow/pin_guards.tcl \
                  flow/hold_repair.tcl
KLAYOUT_RUN    ?= klayout -zz -r

.PHONY: cts route route-eco final summaries

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
cts_INPUTS   = $(PLACE_DIR)/frb.odb $(SDC_FILES) flow/cts.tcl flow/clock_hoist.tcl flow/scan_restitch.tcl $(FINISH_COMMON)
cts_SETTINGS = $(LAYOUT_VERSION) $(NUM_THREADS)

cts: $(CTS_DIR)/frb.odb

$(STAMP_DIR)/cts.sha256: $(PLACE_DIR)/frb.odb

$(CTS_DIR)/frb.odb: $(STAMP_DIR)/cts.sha256
	$(call layout_stage,cts,$(CTS_DIR))

$(CTS_DIR)/frb.v $(CTS_DIR)/chains.txt: $(CTS_DIR)/frb.odb

# ---------------------------------------------------------------------------
# Global and detailed route
# ---------------------------------------------------------------------------
# One route at a time fits in memory; it takes the threads of the machine's
# share.
route_INPUTS   = $(CTS_DIR)/frb.odb $(SDC_FILES) flow/route.tcl $(ROUTE_HOOK) $(FINISH_COMMON)
route_SETTINGS = $(LAYOUT_VERSION)

route: $(ROUTE_DIR)/frb.odb

$(STAMP_DIR)/route.sha256: $(CTS_DIR)/frb.odb

$(ROUTE_DIR)/frb.odb: private NUM_THREADS = $(ROUTE_THREADS)
$(ROUTE_DIR)/frb.odb: $(STAMP_DIR)/route.sha256
	$(call layout_stage,route,$(ROUTE_DIR))

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------
eco_INPUTS   = $(ROUTE_DIR)/frb.odb $(SDC_FILES) flow/eco_check.tcl flow/eco.tcl flow/bus_wires.tcl \
               flow/crosstalk_parasitics.tcl flow/glitch_repair.tcl $(XTALK_INPUTS) $(EXTRACT_HOOK) $(FINISH_COMMON)
eco_SETTINGS = $(LAYOUT_VERSION)

route-eco: $(ECO_DIR)/frb.odb

$(STAMP_DIR)/eco.sha256: $(ROUTE_DIR)/frb.odb

# Each round runs the crosstalk analysis on the layout before it, repairs on
# its parasitics and routes the changes. The rerouted nets couple anew, so
# a later round repairs what the earlier one's wires moved.
ECO_ROUND_LIST = $(shell seq 1 $(ECO_ROUNDS))

$(ECO_DIR)/frb.odb: private NUM_THREADS = $(ROUTE_THREADS)
$(ECO_DIR)/frb.odb: $(STAMP_DIR)/eco.sha256
	rm -rf $(ECO_DIR)
	input=$(ROUTE_DIR)/frb.odb; \
	for round in $(ECO_ROUND_LIST); do \
	  folder=$(ECO_DIR)/round$$round; mkdir -p $$folder; \
	  $(MAKE) --no-print-directory crosstalk-sessions XTALK_DB=$$input XTALK_DIR=$$folder/crosstalk \
	    XTALK_COMPARE=0 XTALK_TOLERANCE=$(ECO_XTALK_TOLERANCE) || exit 1; \
	  for step in eco_check eco; do \
	    ECO_INPUT=$$input ECO_FOLDER=$$folder $(LAYOUT_RUN) flow/$$step.tcl > $$folder/$$step.log 2>&1 \
	      || { tail -30 $$folder/$$step.log; exit 1; }; \
	  done; \
	  input=$$folder/frb.odb; \
	done; \
	for file in frb.odb frb.def frb.spef summary.txt; do cp $$(dirname $$input)/$$file $(ECO_DIR)/$$file || exit 1; done

# ---------------------------------------------------------------------------
# Final DEF, netlist, GDS and picture
# ---------------------------------------------------------------------------
FINAL_DEF := $(FINAL_DIR)/frb.def
FINAL_GDS := $(FINAL_DIR)/frb.gds
FINAL_PNG := $(FINAL_DIR)/frb_routed.png

GDS_LEF_FILES   = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,$(subst VT,,$(ASAP7_USE_VT)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
GDS_CELL_FILES  = $(foreach vt,$(subst VT,,$(ASAP7_USE_VT)),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY_CELLS = fakeram_256x64 fakeregfile_128x64

final_INPUTS   = $(ECO_DIR)/frb.odb flow/final.tcl flow/gds.py $(FINISH_COMMON)
final_SETTINGS = $(LAYOUT_VERSION)

final: $(FINAL_GDS) $(FINAL_PNG)

$(STAMP_DIR)/final.sha256: $(ECO_DIR)/frb.odb

$(FINAL_DEF): $(STAMP_DIR)/final.sha256
	$(call layout_stage,final,$(FINAL_DIR))

$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	rm -f $@
	GDS_DEF=$(FINAL_DEF) GDS_OUT=$@ GDS_LEF_FILES='$(GDS_LEF_FILES)' \
	  GDS_CELL_FILES='$(GDS_CELL_FILES)' GDS_EMPTY_CELLS='$(GDS_EMPTY_CELLS)' \
	  $(KLAYOUT_RUN) flow/gds.py > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	test -s $@

$(FINAL_PNG): $(FINAL_DEF) flow/picture.tcl
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ \
	  $(PICTURE_RUN) flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }
	test -s $@

# ---------------------------------------------------------------------------
# Stage figures
# ---------------------------------------------------------------------------
# The repair on global routes runs only where they miss timing.
summaries:
	@head -1 $(CTS_DIR)/summary.txt
	@for stage in 5_cts 6_route/global 6_route/repair 6_route \
	  $(foreach round,$(ECO_ROUND_LIST),7_eco/round$(round)/before 7_eco/round$(round)/crosstalk 7_eco/round$(round)); do \
	  if test -s $(FLOW_BUILD)/$$stage/summary.txt; then sed -n '2,$$p' $(FLOW_BUILD)/$$stage/summary.txt; \
	  elif test $$stage != 6_route/repair; then echo "no summary for $$stage"; exit 1; fi; \
	done

# ---------------------------------------------------------------------------
# Picture for the README
# ---------------------------------------------------------------------------
# doc/frb_layout.png is committed; this target draws it again from the
# final DEF as a floorplan, with the macros by role, the pins by port and the
# placed cells, and leaves the wires out.
.PHONY: doc-picture
doc-picture: $(FINAL_DEF) flow/floorplan_picture.py
	rm -f $(FINAL_DIR)/frb_layout.png
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(FINAL_DIR)/frb_layout.png PICTURE_LEF_FILES='$(GDS_LEF_FILES)' \
	  $(KLAYOUT_RUN) flow/floorplan_picture.py > $(FINAL_DIR)/doc_picture.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/doc_picture.log; exit 1; }
	test -s $(FINAL_DIR)/frb_layout.png
	cp $(FINAL_DIR)/frb_layout.png doc/frb_layout.png


# ---------------------------------------------------------------------------
# DRC draws
# ---------------------------------------------------------------------------
# Sign-off's DRC checks 62 of the die's 22 by 14 windows a run, drawn by a
# seed. The draws go on from make's own sign-off run until three in a row
# add no window; windows.txt lists those never checked.
DRC_DRAWS_DIR      ?= $(BUILD)/signoff/drc-draws
DRC_DRAWS_PARALLEL ?= 2
DRC_DRAWS_JOBS     ?= 4
DRC_DRAWS_GRID      = --die-width 217.296 --die-height 135.810 --columns 22 --rows 14

.PHONY: drc-draws drc-draws-fails
drc-draws:
	python3 flow/drc_draws.py --config $(SIGNOFF_CONFIG) --out $(DRC_DRAWS_DIR) --base $(BUILD)/signoff/frb \
	  --parallel $(DRC_DRAWS_PARALLEL) --jobs $(DRC_DRAWS_JOBS) $(DRC_DRAWS_GRID)

# A configuration that does not exist gives a draw without a report.
drc-draws-fails:
	mkdir -p $(BUILD)/drc_draws_fails
	status=0; python3 flow/drc_draws.py --config $(BUILD)/drc_draws_fails/none.toml --out $(BUILD)/drc_draws_fails \
	  --parallel 1 --max-draws 1 $(DRC_DRAWS_GRID) > $(BUILD)/drc_draws_fails/run.log 2>&1 || status=$$?; \
	  cat $(BUILD)/drc_draws_fails/run.log; test $$status -ne 0
	grep -q 'did not pass: no report' $(BUILD)/drc_draws_fails/run.log
