# ===========================================================================
# tools.mk : command lines of synthesis, layout, simulation and equivalence
# ===========================================================================

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_VERSION  = $(shell gatesyn --version 2>/dev/null)
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_THREADS ?= $(NUM_THREADS)

# The run record makes the exit code tell how the run ended.
define SYNTH_RUN
rm -rf $(SYNTH_DIR)
mkdir -p $(SYNTH_DIR)
SYNTH_TOP='$(TOP)' SYNTH_FILES='$(RTL_FILES)' SYNTH_SDC='$(FUNC_SDC)' \
SYNTH_DIR='$(SYNTH_DIR)' NUM_THREADS='$(SYNTH_THREADS)' \
gatesyn --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
grep -E '^(ERROR|Warning|Note: \[(FLOW-04[0-9]|PROOF-001|BASE-009)\])' $(SYNTH_DIR)/synth.log \
  > $(SYNTH_DIR)/log_excerpt.txt || true
cat $(SYNTH_DIR)/cells.rpt
endef

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

LAYOUT_VERSION  = $(shell laypnr -version 2>/dev/null)
LAYOUT_RUN      = laypnr -exit -no_init -no_splash -threads $(NUM_THREADS)

# The route stage sources this before its first global route.
export ROUTE_HOOK := tools/route_hook.tcl

# Extraction with couplings kept by pairs of nets, for the coupling checks.
export EXTRACT_HOOK := tools/extraction.tcl

# Coupling-aware timing for the repairs after the tree and on global routes.
export AIM_HOOK := tools/aim_hook.tcl

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

SIM_VERSION  = $(shell poppy --version 2>/dev/null)
SIM_RUN      = poppy sim

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

EQUIV_VERSION  = $(shell eqcheck --version 2>/dev/null)
EQUIV_INPUTS  := tools/equiv.sh tools/eqcheck.yaml.in
EQUIV_RUN      = NUM_THREADS=$(NUM_THREADS) tools/equiv.sh

# ---------------------------------------------------------------------------
# Presence of the tools
# ---------------------------------------------------------------------------

.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
