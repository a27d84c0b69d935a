# ===========================================================================
# scan_wire.mk : routed length of the scan nets
# ===========================================================================

SCAN_WIRE_DEF    ?= $(FLOW_BUILD)/final/frb.def
SCAN_WIRE_NAME   ?= $(notdir $(patsubst %/,%,$(dir $(SCAN_WIRE_DEF))))
SCAN_WIRE_OUT    ?= $(BUILD)/scan_wire/$(SCAN_WIRE_NAME)
SCAN_WIRE_PYTHON ?= /usr/bin/python3
SCAN_WIRE_FAILS  := $(BUILD)/scan_wire_fails
SCAN_WIRE_PLACED ?= $(FLOW_BUILD)/4_place/frb.def

SCAN_WIRE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,$(subst VT,,$(ASAP7_USE_VT)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

scan_wire = $(SCAN_WIRE_PYTHON) flow/scan_wire.py $(1) --lef $(SCAN_WIRE_LEFS)

.PHONY: scan-wire scan-wire-fails

scan-wire:
	mkdir -p $(SCAN_WIRE_OUT)
	$(call scan_wire,$(SCAN_WIRE_DEF)) --tsv $(SCAN_WIRE_OUT)/nets.tsv > $(SCAN_WIRE_OUT)/report.txt \
	  || { cat $(SCAN_WIRE_OUT)/report.txt; exit 1; }
	cat $(SCAN_WIRE_OUT)/report.txt

# ---------------------------------------------------------------------------
# Failing runs
# ---------------------------------------------------------------------------
# A missing DEF, a DEF cut inside its nets, a scan_in net with a word that
# is no layer, via or point, and the placed DEF, which has no wires.
scan-wire-fails:
	rm -rf $(SCAN_WIRE_FAILS)
	mkdir -p $(SCAN_WIRE_FAILS)
	status=0; $(call scan_wire,$(SCAN_WIRE_FAILS)/absent.def) > $(SCAN_WIRE_FAILS)/absent.log 2>&1 || status=$$?; \
	  cat $(SCAN_WIRE_FAILS)/absent.log; test $$status -eq 2
	grep -q '^scan_wire: ERROR .*no file' $(SCAN_WIRE_FAILS)/absent.log
	lines=$$(grep -n '^END NETS' $(SCAN_WIRE_DEF) | cut -d: -f1); head -n $$((lines - 2)) $(SCAN_WIRE_DEF) \
	  > $(SCAN_WIRE_FAILS)/cut.def
	status=0; $(call scan_wire,$(SCAN_WIRE_FAILS)/cut.def) > $(SCAN_WIRE_FAILS)/cut.log 2>&1 || status=$$?; \
	  cat $(SCAN_WIRE_FAILS)/cut.log; test $$status -eq 2
	grep -q '^scan_wire: ERROR .*ends inside a statement\|^scan_wire: ERROR .*ends without END DESIGN' $(SCAN_WIRE_FAILS)/cut.log
	sed -e '/^    - scan_in\[0\] /,/;$$/s/+ ROUTED /+ ROUTED BOGUS /' $(SCAN_WIRE_DEF) > $(SCAN_WIRE_FAILS)/bogus.def
	! cmp -s $(SCAN_WIRE_DEF) $(SCAN_WIRE_FAILS)/bogus.def
	status=0; $(call scan_wire,$(SCAN_WIRE_FAILS)/bogus.def) > $(SCAN_WIRE_FAILS)/bogus.log 2>&1 || status=$$?; \
	  cat $(SCAN_WIRE_FAILS)/bogus.log; test $$status -eq 2
	grep -q "^scan_wire: ERROR .*net scan_in\[0\]: unparsed word 'M[0-9]*' on BOGUS" $(SCAN_WIRE_FAILS)/bogus.log
	status=0; $(call scan_wire,$(SCAN_WIRE_PLACED)) > $(SCAN_WIRE_FAILS)/placed.log 2>&1 || status=$$?; \
	  cat $(SCAN_WIRE_FAILS)/placed.log; test $$status -eq 2
	grep -q '^scan_wire: ERROR .*have no routed wire' $(SCAN_WIRE_FAILS)/placed.log
	@echo "scan-wire-fails: all four inputs failed"
