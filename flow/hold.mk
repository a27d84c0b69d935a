# ===========================================================================
# hold.mk : hold buffers of the final layout classed by cause
# ===========================================================================

# The file also runs on its own from the project root:
#   make -f flow/hold.mk hold-classes HOLD_FLOW=... HOLD_SPEF=... HOLD_OUT=...
ifndef CORNERS
include flow/config.mk
endif
ifndef LAYOUT_RUN
include tools/tools.mk
endif

BUILD        ?= build
FLOW_BUILD   ?= $(BUILD)/flow
HOLD_FLOW    ?= $(FLOW_BUILD)
HOLD_OUT     ?= $(BUILD)/meas/hold_classes
HOLD_SPEF    ?= $(BUILD)/signoff/frb/parasitics/FF.spef
HOLD_THREADS ?= 4
HOLD_PYTHON  ?= /usr/bin/python3
HOLD_ROUNDS  := $(shell seq 1 $(ECO_ROUNDS))
HOLD_TIMING  := $(HOLD_OUT)/timing
HOLD_CHAINS  ?= $(firstword $(wildcard $(HOLD_FLOW)/5_cts/chains.txt) $(HOLD_FLOW)/4_place/chains.txt)

HOLD_STAGES := --before $(HOLD_FLOW)/6_route/frb.def \
               $(foreach round,$(HOLD_ROUNDS),--round $(HOLD_FLOW)/7_eco/round$(round)/frb.def)
HOLD_COMMAND = make -f flow/hold.mk hold-classes ECO_ROUNDS=$(ECO_ROUNDS) HOLD_FLOW=$(HOLD_FLOW) HOLD_SPEF=$(HOLD_SPEF) HOLD_OUT=$(HOLD_OUT)

.PHONY: hold-classes hold-classes-fails

# ---------------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------------
# Hold is judged at FF alone, so each timing session loads that corner
# only: the final layout on HOLD_SPEF in each mode, then each ECO round's
# input layout on that round's crosstalk sessions. Round 1 starts from the
# routed layout and each later round from the one before.
hold_session = CORNERS=fast TIMING_CORNER=FF HOLD_PINS=$(HOLD_TIMING)/pins.tsv \
  HOLD_TABLE=$(HOLD_TIMING)/$$table.tsv HOLD_SELECTED_TABLE=$(HOLD_TIMING)/$${table}_selected.tsv $(LAYOUT_RUN) flow/hold_timing.tcl > $(HOLD_TIMING)/$$table.log 2>&1 \
  || { tail -20 $(HOLD_TIMING)/$$table.log; exit 1; }; \
  grep '^hold_timing:' $(HOLD_TIMING)/$$table.log

# ECO_ROUNDS comes from flow/config.mk, so a build of another round count
# must be given its own on the command line (ECO_ROUNDS=2 for release 1.3).
hold-classes: private NUM_THREADS = $(HOLD_THREADS)
hold-classes:
	rounds=$$(ls -d $(HOLD_FLOW)/7_eco/round[0-9]* 2>/dev/null | wc -l); test "$$rounds" = "$(ECO_ROUNDS)" \
	  || { echo "hold.mk: ERROR $(HOLD_FLOW)/7_eco holds $$rounds rounds, ECO_ROUNDS is '$(ECO_ROUNDS)'"; exit 1; }
	mkdir -p $(HOLD_TIMING)
	$(HOLD_PYTHON) flow/hold_classes.py $(HOLD_FLOW)/final/frb.v $(HOLD_STAGES) --pins $(HOLD_TIMING)/pins.tsv
	for mode in func shift; do \
	  table=final_$$mode; sdc=$$(test $$mode = func && echo $(SDC_FILE) || echo $(SHIFT_SDC_FILE)); \
	  SDC_FILE=$$sdc HOLD_MODE=$$mode HOLD_DB=$(HOLD_FLOW)/7_eco/frb.odb HOLD_SPEF=$(HOLD_SPEF) $(hold_session) || exit 1; \
	done
	input=$(HOLD_FLOW)/6_route/frb.odb; \
	for round in $(HOLD_ROUNDS); do \
	  for mode in func shift; do \
	    table=eco$${round}_$$mode; sdc=$$(test $$mode = func && echo $(SDC_FILE) || echo $(SHIFT_SDC_FILE)); \
	    SDC_FILE=$$sdc HOLD_MODE=$$mode HOLD_DB=$$input HOLD_CROSSTALK=$(HOLD_FLOW)/7_eco/round$$round/crosstalk \
	      $(hold_session) || exit 1; \
	  done; \
	  input=$(HOLD_FLOW)/7_eco/round$$round/frb.odb; \
	done
	$(HOLD_PYTHON) flow/hold_classes.py $(HOLD_FLOW)/final/frb.v $(HOLD_STAGES) \
	  --timing $(HOLD_TIMING) --chains $(HOLD_CHAINS) \
	  --margin $(HOLD_SLACK_MARGIN) --eco-margin $(ECO_HOLD_SLACK_MARGIN) \
	  --tables $(HOLD_OUT)/tables.rst --tsv $(HOLD_OUT)/buffers.tsv --command '$(HOLD_COMMAND)'

# ---------------------------------------------------------------------------
# Failing runs
# ---------------------------------------------------------------------------
# The netlist loses its hold buffers' names, a timing table holds a line of
# two fields, the netlist is missing, a timing session lacks its SPEF, the
# build has another round count than ECO_ROUNDS, and round 1's input layout
# lacks every end pin. The last case reads the tables of hold-classes.
hold-classes-fails: private NUM_THREADS = $(HOLD_THREADS)
hold-classes-fails:
	test -f $(HOLD_TIMING)/eco1_func_selected.tsv || { echo "hold.mk: ERROR no tables in $(HOLD_TIMING), run hold-classes first"; exit 1; }
	mkdir -p $(HOLD_OUT)/fails/timing $(HOLD_OUT)/fails/absent
	sed -e 's/ hold\([0-9]*\) / buffer\1 /' $(HOLD_FLOW)/final/frb.v > $(HOLD_OUT)/fails/no_holds.v
	status=0; $(HOLD_PYTHON) flow/hold_classes.py $(HOLD_OUT)/fails/no_holds.v \
	  > $(HOLD_OUT)/fails/no_holds.log 2>&1 || status=$$?; cat $(HOLD_OUT)/fails/no_holds.log; test $$status -ne 0
	grep -q 'holds no hold buffer' $(HOLD_OUT)/fails/no_holds.log
	printf 'kind\tinstance\tpin\tnet\tslack_rise\tslack_fall\tarrival_min_rise\tarrival_min_fall\tarrival_max_rise\tstart\tend\nend\tbroken\n# done\n' \
	  > $(HOLD_OUT)/fails/timing/final_func.tsv
	status=0; $(HOLD_PYTHON) flow/hold_classes.py $(HOLD_FLOW)/final/frb.v $(HOLD_STAGES) \
	  --timing $(HOLD_OUT)/fails/timing --chains $(HOLD_CHAINS) \
	  --tables $(HOLD_OUT)/fails/tables.rst --tsv $(HOLD_OUT)/fails/buffers.tsv \
	  > $(HOLD_OUT)/fails/unparsed.log 2>&1 || status=$$?; cat $(HOLD_OUT)/fails/unparsed.log; test $$status -ne 0
	grep -q 'unparsed line' $(HOLD_OUT)/fails/unparsed.log
	status=0; $(HOLD_PYTHON) flow/hold_classes.py $(HOLD_OUT)/fails/missing.v \
	  > $(HOLD_OUT)/fails/missing.log 2>&1 || status=$$?; cat $(HOLD_OUT)/fails/missing.log; test $$status -ne 0
	grep -q 'no file' $(HOLD_OUT)/fails/missing.log
	status=0; CORNERS=fast TIMING_CORNER=FF SDC_FILE=$(SDC_FILE) HOLD_MODE=func HOLD_DB=$(HOLD_FLOW)/7_eco/frb.odb \
	  HOLD_SPEF=$(HOLD_OUT)/fails/missing.spef HOLD_PINS=$(HOLD_OUT)/fails/timing/final_func.tsv \
	  HOLD_TABLE=$(HOLD_OUT)/fails/timing/table.tsv $(LAYOUT_RUN) flow/hold_timing.tcl \
	  > $(HOLD_OUT)/fails/session.log 2>&1 || status=$$?; grep '^hold_timing:' $(HOLD_OUT)/fails/session.log; test $$status -ne 0
	grep -q 'hold_timing: ERROR no file' $(HOLD_OUT)/fails/session.log
	status=0; $(MAKE) --no-print-directory -f flow/hold.mk hold-classes ECO_ROUNDS=$$(($(ECO_ROUNDS) + 1)) HOLD_FLOW=$(HOLD_FLOW) \
	  HOLD_SPEF=$(HOLD_SPEF) HOLD_OUT=$(HOLD_OUT)/fails/rounds > $(HOLD_OUT)/fails/rounds.log 2>&1 || status=$$?; \
	  cat $(HOLD_OUT)/fails/rounds.log; test $$status -ne 0
	grep -q 'hold.mk: ERROR .* rounds, ECO_ROUNDS is' $(HOLD_OUT)/fails/rounds.log
	cp $(HOLD_TIMING)/*.tsv $(HOLD_OUT)/fails/absent/
	awk -F '\t' -v OFS='\t' '$$1 == "end" { $$4 = "absent"; for (field = 5; field <= 11; field++) $$field = "-" } { print }' \
	  $(HOLD_TIMING)/eco1_func_selected.tsv > $(HOLD_OUT)/fails/absent/eco1_func_selected.tsv
	status=0; $(HOLD_PYTHON) flow/hold_classes.py $(HOLD_FLOW)/final/frb.v $(HOLD_STAGES) \
	  --timing $(HOLD_OUT)/fails/absent --chains $(HOLD_CHAINS) \
	  --tables $(HOLD_OUT)/fails/absent/tables.rst --tsv $(HOLD_OUT)/fails/absent/buffers.tsv \
	  > $(HOLD_OUT)/fails/absent.log 2>&1 || status=$$?; cat $(HOLD_OUT)/fails/absent.log; test $$status -ne 0
	grep -q 'is absent before its round' $(HOLD_OUT)/fails/absent.log
