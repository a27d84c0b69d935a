# ===========================================================================
# coupling.mk : timing with grounded wires on the reserved M7 tracks
# ===========================================================================

export COUPLING_DB  ?= $(FLOW_BUILD)/7_eco/frb.odb
export COUPLING_OUT ?= $(FLOW_BUILD)/reports/reserved_coupling.txt
COUPLING_DIR        := $(patsubst %/,%,$(dir $(COUPLING_OUT)))

.PHONY: reserved-coupling

# The check reads the routed database as it stands and never rebuilds it,
# so it names no prerequisite; it saves no database.
reserved-coupling:
	test -s $(COUPLING_DB)
	$(call layout_stage,reserved_coupling,$(COUPLING_DIR))
	test -s $(COUPLING_OUT)
