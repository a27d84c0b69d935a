# ===========================================================================
# Makefile : synthesis, layout, checks and sign-off of frb
# ===========================================================================

NUM_THREADS ?= 8
BUILD       := build
FLOW_BUILD  := $(BUILD)/flow
STAMP_DIR   := $(FLOW_BUILD)/.stamp

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth equiv equiv-place equiv-cts floorplan place early bench signoff clean FORCE
.PHONY: ci-function ci-flow ci-equiv ci-early ci-floorplan ci-constraints ci-crosstalk ci-eco

# The default target rebuilds every result from the committed files: the
# layout to GDS, the whole sign-off run and the project's checks, the
# placed netlist's equivalence, the coupling timing, the bus report, the
# hand-off views, the spare and scan-wire reports, and then ECO 1 on that
# layout with its own sign-off.
all: signoff equiv-place equiv-cts reserved-coupling bus-report views spares scan-wire eco1

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

ifneq ($(wildcard design.json),)
TOP       := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
TOP       := frb_top
RTL_FILES := rtl/frb_pkg.sv $(filter-out rtl/frb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

FUNC_SDC  := constraints/frb_func.sdc
SHIFT_SDC := constraints/frb_shift.sdc
MACRO_SDC := constraints/frb_macros.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/frb_common.sdc $(MACRO_SDC)

include tools/tools.mk

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stage depends on its stamp, which is rewritten only when the hash of the
# files in STAGE_INPUTS and the words in STAGE_SETTINGS changes. Stages are
# then redone for new content, never for new dates alone.
$(STAMP_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@set -o pipefail; { sha256sum $($*_INPUTS) && echo '$($*_SETTINGS)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_DIR     := $(FLOW_BUILD)/1_synth
SYNTH_NETLIST := $(SYNTH_DIR)/frb.v

synth_INPUTS   = $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk
synth_SETTINGS = $(TOP) $(SYNTH_VERSION)

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sha256
	$(SYNTH_RUN)

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# flow/layout.mk reads SYNTH_NETLIST and gives the floorplan and place
# targets, with the placed netlist and DEF in PLACED_NETLIST and PLACED_DEF.
include flow/layout.mk

PLACED_NETLIST ?= $(FLOW_BUILD)/4_place/frb.v
PLACED_DEF     ?= $(FLOW_BUILD)/4_place/frb.def
FINAL_TARGET   ?= final

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

EQUIV_DIR := $(FLOW_BUILD)/equiv

equiv_synth_INPUTS   = $(SYNTH_NETLIST) $(RTL_FILES) $(EQUIV_INPUTS)
equiv_synth_SETTINGS = $(TOP) $(EQUIV_VERSION)
equiv_place_INPUTS   = $(PLACED_NETLIST) $(RTL_FILES) $(EQUIV_INPUTS)
equiv_place_SETTINGS = $(TOP) $(EQUIV_VERSION) scan

equiv_cts_INPUTS     = $(FLOW_BUILD)/5_cts/frb.v $(RTL_FILES) $(EQUIV_INPUTS)
equiv_cts_SETTINGS   = $(TOP) $(EQUIV_VERSION) scan

equiv: $(EQUIV_DIR)/synth.pass
equiv-place: $(EQUIV_DIR)/place.pass
equiv-cts: $(EQUIV_DIR)/cts.pass

$(STAMP_DIR)/equiv_synth.sha256: $(SYNTH_NETLIST)
$(STAMP_DIR)/equiv_place.sha256: $(PLACED_NETLIST)
$(STAMP_DIR)/equiv_cts.sha256: $(FLOW_BUILD)/5_cts/frb.v

$(EQUIV_DIR)/synth.pass: $(STAMP_DIR)/equiv_synth.sha256
	rm -f $@
	$(EQUIV_RUN) --stages $(SYNTH_DIR)/stages $(SYNTH_NETLIST) $(EQUIV_DIR)/synth $(TOP) $(RTL_FILES)
	touch $@

# The placed netlist carries the stitched chains.
$(EQUIV_DIR)/place.pass: $(STAMP_DIR)/equiv_place.sha256
	rm -f $@
	$(EQUIV_RUN) --scan --stages $(SYNTH_DIR)/stages $(PLACED_NETLIST) $(EQUIV_DIR)/place $(TOP) $(RTL_FILES)
	touch $@

# The chains are ordered again by clock behind the tree, so the netlist of
# that stage is proved too, with scan_en at 0.
$(EQUIV_DIR)/cts.pass: $(STAMP_DIR)/equiv_cts.sha256
	rm -f $@
	$(EQUIV_RUN) --scan --stages $(SYNTH_DIR)/stages $(FLOW_BUILD)/5_cts/frb.v $(EQUIV_DIR)/cts $(TOP) $(RTL_FILES)
	touch $@

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

SIGNOFF_CONFIG  := signoff/frb.toml
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

bench:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff-bench

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# The project's own checks run after the command, whatever its verdict, and
# the target fails if either fails.
signoff: $(FINAL_TARGET)
	signoff run $(SIGNOFF_CONFIG); verdict=$$?; $(MAKE) checks; checks=$$?; \
	  [ $$verdict -eq 0 ] && [ $$checks -eq 0 ]

# ---------------------------------------------------------------------------
# Memory corner factors
# ---------------------------------------------------------------------------
# The memories' slow and fast timing is scaled from their typical view as the
# kit's own cells scale; the SDC that carries the factors is generated.
MACRO_FACTORS_RUN = python3 constraints/macro_factors.py --lib-dir $(PLATFORM_DIR)/lib/NLDM --vt LVT
MACRO_FAILS_DIR  := $(BUILD)/macro_factors_fails

.PHONY: macro-factors check-macro-factors check-macro-factors-fails
macro-factors:
	$(MACRO_FACTORS_RUN) --out $(MACRO_SDC)

check-macro-factors:
	$(MACRO_FACTORS_RUN) --check $(MACRO_SDC)

# A late factor of 1.10 at SS and a hold factor of 1.00 at SS must each fail
# the check.
check-macro-factors-fails:
	mkdir -p $(MACRO_FAILS_DIR)
	sed -e '/^    SS /s/{\([0-9.]*\) [0-9.]* [0-9.]* /{\1 1.10 1.10 /' $(MACRO_SDC) > $(MACRO_FAILS_DIR)/frb_macros.sdc
	! cmp -s $(MACRO_SDC) $(MACRO_FAILS_DIR)/frb_macros.sdc
	if $(MACRO_FACTORS_RUN) --check $(MACRO_FAILS_DIR)/frb_macros.sdc > $(MACRO_FAILS_DIR)/check.log 2>&1; \
	  then echo "macro_factors passed an SDC with the late SS factor at 1.10"; exit 1; fi
	grep 'differs from the factors' $(MACRO_FAILS_DIR)/check.log
	sed -e '/^    SS /s/ [0-9.]*} }$$/ 1.00} }/' $(MACRO_SDC) > $(MACRO_FAILS_DIR)/frb_macros_hold.sdc
	! cmp -s $(MACRO_SDC) $(MACRO_FAILS_DIR)/frb_macros_hold.sdc
	if $(MACRO_FACTORS_RUN) --check $(MACRO_FAILS_DIR)/frb_macros_hold.sdc > $(MACRO_FAILS_DIR)/check_hold.log 2>&1; \
	  then echo "macro_factors passed an SDC with the SS hold factor at 1.00"; exit 1; fi
	grep 'differs from the factors' $(MACRO_FAILS_DIR)/check_hold.log

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

ci-function: bench
ci-flow: synth place check-constraints check-constraints-fails
ci-equiv: equiv-place
ci-early: early
ci-floorplan: check-floorplan check-floorplan-fails
ci-constraints: check-macro-factors check-macro-factors-fails
ci-crosstalk: crosstalk-fails check-noise-thresholds-fails spice-cases-fails spice-calibration

# The ECO's function on the patched copy: its lock, design description and
# bench.
ci-eco: eco-source
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-eco1-bench

# ---------------------------------------------------------------------------
# Cleaning
# ---------------------------------------------------------------------------

clean:
	rm -rf $(FLOW_BUILD) $(BUILD)/signoff-bench
-include checks/checks.mk
-include flow/bus.mk
-include flow/coupling.mk
-include flow/views.mk
-include flow/hold.mk
-include flow/vt.mk
-include flow/eco1.mk
-include eco/eco.mk
-include tools/crosstalk.mk
include checks/crosstalk/crosstalk.mk
include checks/crosstalk/spice.mk
include checks/crosstalk/clock.mk
-include flow/spares.mk
-include flow/scan_wire.mk
