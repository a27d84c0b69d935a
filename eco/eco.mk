# ===========================================================================
# eco.mk : patched copy, cases and synthesis of ECO 1
# ===========================================================================

ECO1_DIR       := $(BUILD)/eco
ECO1_SRC       := $(ECO1_DIR)/src
ECO1_STAMP_DIR := $(ECO1_DIR)/.stamp
ECO1_PATCH     := eco/eco1.patch
ECO1_PYTHON    := /usr/bin/python3

.PHONY: eco eco-source eco-synth eco-equiv eco-function eco-mutants eco-mutants-fails eco-bench-base eco-bench-base-fails
.PHONY: eco-clean

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# The same rule as the base's, in a folder of the ECO's own.
$(ECO1_STAMP_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@set -o pipefail; { sha256sum $($*_INPUTS) && echo '$($*_SETTINGS)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------
# make eco gives the copy, its cases and its netlist, which is the ECO's
# files.synth; the layout's ECO stage of the base is make route-eco.
eco: eco-source eco-synth

# The committed cases are left out of the copy, which gets its own from the
# patched model.
ECO1_COPIED := design.json $(sort $(shell find rtl model tb tests -type f -not -path 'tests/cases/*' \
                                   -not -path '*/__pycache__/*' -not -name '*.pyc'))

eco1_source_INPUTS   = $(ECO1_COPIED) $(ECO1_PATCH) eco/eco_design.py eco/eco.mk
eco1_source_SETTINGS = $(ECO1_SRC)

eco-source: $(ECO1_SRC)/design.json

$(ECO1_SRC)/design.json: $(ECO1_STAMP_DIR)/eco1_source.sha256
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_COPIED) $(ECO1_SRC)/
	patch -p1 -s -F0 -N --no-backup-if-mismatch -d $(ECO1_SRC) < $(ECO1_PATCH)
	$(ECO1_PYTHON) $(ECO1_SRC)/tests/test_model.py
	$(ECO1_PYTHON) $(ECO1_SRC)/tests/gen_cases.py
	$(ECO1_PYTHON) eco/eco_design.py $@ $(ECO1_SRC)

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------
# The base's script and settings, with the copy's file list and folder.
ECO1_SYNTH_DIR     := $(ECO1_DIR)/1_synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/frb.v
ECO1_RTL_FILES      = $(shell $(ECO1_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                       $(ECO1_SRC)/design.json)

eco1_synth_INPUTS   = $(ECO1_RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk
eco1_synth_SETTINGS = $(TOP) $(SYNTH_VERSION)

eco-synth: $(ECO1_SYNTH_NETLIST)

$(ECO1_STAMP_DIR)/eco1_synth.sha256: $(ECO1_SRC)/design.json

$(ECO1_SYNTH_NETLIST): private SYNTH_DIR = $(ECO1_SYNTH_DIR)
$(ECO1_SYNTH_NETLIST): private RTL_FILES = $(ECO1_RTL_FILES)
$(ECO1_SYNTH_NETLIST): $(ECO1_STAMP_DIR)/eco1_synth.sha256
	$(SYNTH_RUN)

eco1_equiv_INPUTS   = $(ECO1_SYNTH_NETLIST) $(ECO1_RTL_FILES) $(EQUIV_INPUTS)
eco1_equiv_SETTINGS = $(TOP) $(EQUIV_VERSION)

eco-equiv: $(ECO1_DIR)/equiv/synth.pass

$(ECO1_STAMP_DIR)/eco1_equiv.sha256: $(ECO1_SYNTH_NETLIST)

$(ECO1_DIR)/equiv/synth.pass: $(ECO1_STAMP_DIR)/eco1_equiv.sha256
	rm -f $@
	$(EQUIV_RUN) --stages $(ECO1_SYNTH_DIR)/stages $(ECO1_SYNTH_NETLIST) $(ECO1_DIR)/equiv/synth $(TOP) $(ECO1_RTL_FILES)
	touch $@

# ---------------------------------------------------------------------------
# Function checks of the patched copy
# ---------------------------------------------------------------------------
# The base's configuration with the copy's design description and netlist.
ECO1_FUNCTION_CONFIG := $(ECO1_DIR)/frb_eco1_function.toml
ECO1_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

eco-function: $(ECO1_SRC)/design.json
	sed -e 's|^design *= *"design.json"|design  = "$(ECO1_SRC)/design.json"|' \
	    -e 's|^synth *= *"[^"]*"|synth = "$(ECO1_SYNTH_NETLIST)"|' $(SIGNOFF_CONFIG) > $(ECO1_FUNCTION_CONFIG)
	grep -q '^design *= *"$(ECO1_SRC)/design.json"' $(ECO1_FUNCTION_CONFIG)
	signoff run $(ECO1_FUNCTION_CONFIG) -j $(NUM_THREADS) --only $(ECO1_FUNCTION_CHECKS) --out $(ECO1_DIR)/signoff-function

# ---------------------------------------------------------------------------
# Mutants of the new logic
# ---------------------------------------------------------------------------
# Sign-off draws its mutants over the whole design and may miss the few new
# gates, so each mutant of the culled logic is run against the bench here.
ECO1_MUTANT_RUN = $(ECO1_PYTHON) eco/new_logic_mutants.py $(ECO1_SRC)/design.json \
                    --sim '$(SIM_RUN) --threads $(NUM_THREADS)' --models $(MACRO_MODELS)

eco-mutants: $(ECO1_SRC)/design.json
	$(ECO1_MUTANT_RUN) --out $(ECO1_DIR)/mutants

# The workload run culls nothing, so the mutants that lose the flag survive it.
eco-mutants-fails: $(ECO1_SRC)/design.json
	status=0; $(ECO1_MUTANT_RUN) --only '+test=workload' --out $(ECO1_DIR)/mutants_fails \
	  > $(ECO1_DIR)/mutants_fails.log 2>&1 || status=$$?; cat $(ECO1_DIR)/mutants_fails.log; test $$status -eq 1
	grep -q '^new_logic_mutants: FAIL .* survived' $(ECO1_DIR)/mutants_fails.log

# ---------------------------------------------------------------------------
# Patched bench on the base netlist
# ---------------------------------------------------------------------------
# The culled run at gate level must fail on bit 43 of every culled trailer
# and on nothing else. The simulator's exit code is not read, because the
# bench reports its own verdict.
ECO_BASE_NETLIST ?= $(SYNTH_NETLIST)
ECO1_BENCH_LOG    ?= $(ECO1_DIR)/bench_base/culled.log

define ECO1_GATE_RUN
mkdir -p $(dir $(ECO1_BENCH_LOG))
$(SIM_RUN) $(ECO_BASE_NETLIST) $(CELL_MODELS) $(SCAN_MODELS) $(ECO1_SRC)/tb/frb_tb.sv --top frb_tb \
  --threads $(NUM_THREADS) +test=culled > $(ECO1_BENCH_LOG) 2>&1 || true
grep -E '^(run culled|BENCH)' $(ECO1_BENCH_LOG) || true
endef

eco-bench-base: $(ECO1_SRC)/design.json $(CELL_MODELS) $(ECO_BASE_NETLIST)
	$(ECO1_GATE_RUN)
	$(ECO1_PYTHON) eco/bench_base.py $(ECO1_BENCH_LOG) $(ECO1_SRC)/tests/cases/culled.txt

# The patched netlist passes the run, so the check must fail on it.
eco-bench-base-fails: $(ECO1_SYNTH_NETLIST)
	status=0; $(MAKE) --no-print-directory eco-bench-base ECO_BASE_NETLIST=$(ECO1_SYNTH_NETLIST) \
	  ECO1_BENCH_LOG=$(ECO1_DIR)/bench_base_fails/culled.log > $(ECO1_DIR)/bench_base_fails.log 2>&1 || status=$$?; \
	  cat $(ECO1_DIR)/bench_base_fails.log; test $$status -ne 0
	grep -q '^BENCH PASS' $(ECO1_DIR)/bench_base_fails/culled.log
	grep -q '^eco_bench_base: FAIL the bench passes on this netlist' $(ECO1_DIR)/bench_base_fails.log

# ---------------------------------------------------------------------------
# Cleaning
# ---------------------------------------------------------------------------
eco-clean:
	rm -rf $(ECO1_DIR)
