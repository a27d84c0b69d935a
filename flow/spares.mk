# ===========================================================================
# spares.mk : report and check of the spare cells
# ===========================================================================

SPARES_DEF        ?= $(FLOW_BUILD)/final/frb.def
SPARES_SPEF       ?= $(FLOW_BUILD)/7_eco/frb.spef
SPARES_NAME       ?= $(notdir $(patsubst %/,%,$(dir $(SPARES_DEF))))
SPARES_OUT        ?= $(BUILD)/spares/$(SPARES_NAME)
SPARES_LIMIT      ?= 25
SPARES_THREADS    ?= 2
SPARES_PYTHON     ?= /usr/bin/python3
SPARES_FAILS      := $(BUILD)/spares_fails
SPARES_OTHER_SPEF ?= $(FLOW_BUILD)/6_route/frb.spef

SPARES_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,$(subst VT,,$(ASAP7_USE_VT)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# The same Liberty files as the flow's, the first of each group by name.
spares_liberty = $(foreach vt,$(ASAP7_USE_VT),$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))))

SPARES_REPORT = $(SPARES_PYTHON) flow/spares_report.py --lef $(SPARES_LEFS) \
  --liberty-tt $(call spares_liberty,TT) --liberty-ss $(call spares_liberty,SS) \
  --mix '$(SPARE_MIX)' --suffix '$(SPARE_SUFFIX)' --columns '$(SPARE_COLUMNS)' --rows '$(SPARE_ROWS)'

.PHONY: spares spares-settings spares-fails

# ---------------------------------------------------------------------------
# Spare report
# ---------------------------------------------------------------------------
# The spares' settings are placement's, in flow/config.mk.
spares-settings:
	@test -n '$(SPARE_MIX)' && test -n '$(SPARE_SUFFIX)' && test -n '$(SPARE_COLUMNS)' && test -n '$(SPARE_ROWS)' \
	  || { echo "spares.mk: ERROR SPARE_MIX, SPARE_SUFFIX, SPARE_COLUMNS and SPARE_ROWS are not all set"; exit 2; }

spares: private NUM_THREADS = $(SPARES_THREADS)
spares: spares-settings
	rm -rf $(SPARES_OUT)
	mkdir -p $(SPARES_OUT)/clock
	SPARES_DEF=$(SPARES_DEF) SPARES_SPEF=$(SPARES_SPEF) SPARES_CLOCK_DIR=$(SPARES_OUT)/clock \
	  SDC_FILE=$(FUNC_SDC) NUM_THREADS=$(SPARES_THREADS) \
	  $(LAYOUT_RUN) flow/spares_clock.tcl > $(SPARES_OUT)/clock/session.log 2>&1 \
	  || { tail -20 $(SPARES_OUT)/clock/session.log; exit 1; }
	grep '^spares_clock:' $(SPARES_OUT)/clock/session.log
	$(SPARES_REPORT) $(SPARES_DEF) --limit $(SPARES_LIMIT) --clock $(SPARES_OUT)/clock --out $(SPARES_OUT)

# ---------------------------------------------------------------------------
# Failing runs
# ---------------------------------------------------------------------------
# Cluster 12 loses every cell and pin, the limit drops to 10 um, the DEF is
# cut short, and the clock power is taken on the routed stage's SPEF. Two
# spares taken by hand must then be read as used, which the check itself
# does not judge. The counts hold for the base DEF, where every spare is free.
spares-fails: spares-settings
	rm -rf $(SPARES_FAILS)
	mkdir -p $(SPARES_FAILS)
	sed -e '/^COMPONENTS/,/^END COMPONENTS/{/^    - spare_12_/d}' -e 's/( spare_12_[a-z0-9]*_[0-9]* [A-Z0-9]* ) \{0,1\}//g' \
	  $(SPARES_DEF) > $(SPARES_FAILS)/no_cluster.def
	! cmp -s $(SPARES_DEF) $(SPARES_FAILS)/no_cluster.def
	status=0; $(SPARES_REPORT) $(SPARES_FAILS)/no_cluster.def --limit $(SPARES_LIMIT) --out $(SPARES_FAILS)/no_cluster \
	  > $(SPARES_FAILS)/no_cluster.log 2>&1 || status=$$?; tail -1 $(SPARES_FAILS)/no_cluster.log; test $$status -eq 1
	grep -q '^cluster 12 lacks 1 TIELOx1_.*1 SDFHx1_' $(SPARES_FAILS)/no_cluster.log
	status=0; $(SPARES_REPORT) $(SPARES_DEF) --limit 10 --out $(SPARES_FAILS)/limit \
	  > $(SPARES_FAILS)/limit.log 2>&1 || status=$$?; tail -1 $(SPARES_FAILS)/limit.log; test $$status -eq 1
	grep -q '^spares: FAIL [0-9]* sites over 10 um from a cluster' $(SPARES_FAILS)/limit.log
	sed -e '/^END COMPONENTS/,$$d' $(SPARES_DEF) > $(SPARES_FAILS)/cut.def
	status=0; $(SPARES_REPORT) $(SPARES_FAILS)/cut.def --limit $(SPARES_LIMIT) --out $(SPARES_FAILS)/cut \
	  > $(SPARES_FAILS)/cut.log 2>&1 || status=$$?; cat $(SPARES_FAILS)/cut.log; test $$status -eq 2
	grep -q '^spares: ERROR' $(SPARES_FAILS)/cut.log
	status=0; $(MAKE) --no-print-directory spares SPARES_SPEF=$(SPARES_OTHER_SPEF) SPARES_OUT=$(SPARES_FAILS)/other_spef \
	  > $(SPARES_FAILS)/other_spef.log 2>&1 || status=$$?; tail -2 $(SPARES_FAILS)/other_spef.log; test $$status -ne 0
	grep -q '^spares: ERROR .*drivers are partly annotated' $(SPARES_FAILS)/other_spef.log
	sed -e '/^NETS [0-9]* ;/a\    - spares_probe ( spare_5_nand2x1_0 Y ) ( spare_5_invx1_0 A ) + USE SIGNAL ;' \
	  -e 's/( spare_5_invx1_0 A ) //' $(SPARES_DEF) > $(SPARES_FAILS)/taken.def
	$(SPARES_REPORT) $(SPARES_FAILS)/taken.def --limit $(SPARES_LIMIT) --out $(SPARES_FAILS)/taken \
	  > $(SPARES_FAILS)/taken.log 2>&1 || { tail -5 $(SPARES_FAILS)/taken.log; exit 1; }
	grep -q '^spare_5_nand2x1_0 .* used  *Y on spares_probe' $(SPARES_FAILS)/taken/report.txt
	grep -q '^spare_5_invx1_0 .* used  *A on spares_probe' $(SPARES_FAILS)/taken/report.txt
	grep -q '778 of 780 spares free' $(SPARES_FAILS)/taken.log
	@echo "spares-fails: every damaged input failed and both taken spares were read as used"
