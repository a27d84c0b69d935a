# ===========================================================================
# coupling.mk : Miller-factor timing of the reserved-track bus wires
# ===========================================================================

# Miller factors in rising order; the coupling threshold is the ECO's.
export COUPLING_DB        ?= $(FLOW_BUILD)/7_eco/frb.odb
export COUPLING_OUT       ?= $(FLOW_BUILD)/reports/reserved_coupling.txt
export COUPLING_FACTORS   ?= 0 1 2
COUPLING_DIR              := $(patsubst %/,%,$(dir $(COUPLING_OUT)))
COUPLING_SPEF             := $(basename $(COUPLING_OUT))/factor_$(lastword $(COUPLING_FACTORS)).spef
COUPLING_FAILS_DIR        ?= $(COUPLING_DIR)/reserved_coupling_fails

.PHONY: reserved-coupling reserved-coupling-fails

# The check reads the routed database as it stands and never rebuilds it,
# so it names no prerequisite; it saves no database. Setup at SS is judged
# at the largest factor, and the SPEF of that factor is kept for the bus
# report.
reserved-coupling:
	test -s $(COUPLING_DB)
	$(call layout_stage,reserved_coupling,$(COUPLING_DIR))
	test -s $(COUPLING_OUT)
	test -s $(COUPLING_SPEF)

# One factor of 40 on the bus couplings is far past any slack the block has.
reserved-coupling-fails:
	test -s $(COUPLING_DB)
	status=0; $(MAKE) --no-print-directory reserved-coupling COUPLING_FACTORS=40 \
	  COUPLING_OUT=$(COUPLING_FAILS_DIR)/reserved_coupling.txt || status=$$?; test $$status -ne 0
	grep -q 'reserved coupling: setup misses at SS at Miller factor 40' $(COUPLING_FAILS_DIR)/reserved_coupling.log
