# ===========================================================================
# eco.mk : patched copy, cases and synthesis of ECO 1
# ===========================================================================

ECO1_DIR       := $(BUILD)/eco
ECO1_SRC       := $(ECO1_DIR)/src
ECO1_STAMP_DIR := $(ECO1_DIR)/.stamp
ECO1_PATCH     := eco/eco1.patch
ECO1_PYTHON    := /usr/bin/python3

.PHONY: eco-source eco-synth eco-function eco-clean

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

# ---------------------------------------------------------------------------
# Function checks of the patched copy
# ---------------------------------------------------------------------------
# The base's configuration with the copy's design description and netlist.
ECO1_FUNCTION_CONFIG := $(ECO1_DIR)/function.toml
ECO1_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

eco-function: $(ECO1_SRC)/design.json
	sed -e 's|^design *= *"design.json"|design  = "$(ECO1_SRC)/design.json"|' \
	    -e 's|^synth *= *"[^"]*"|synth = "$(ECO1_SYNTH_NETLIST)"|' $(SIGNOFF_CONFIG) > $(ECO1_FUNCTION_CONFIG)
	grep -q '^design *= *"$(ECO1_SRC)/design.json"' $(ECO1_FUNCTION_CONFIG)
	signoff run $(ECO1_FUNCTION_CONFIG) -j $(NUM_THREADS) --only $(ECO1_FUNCTION_CHECKS) --out $(ECO1_DIR)/signoff-function

# ---------------------------------------------------------------------------
# Cleaning
# ---------------------------------------------------------------------------
eco-clean:
	rm -rf $(ECO1_DIR)
