# ===========================================================================
# bus.mk : report of the long buses on the routed design
# ===========================================================================

export BUS_REPORT_DIR  ?= $(FLOW_BUILD)/reports
export BUS_REPORT_DB   ?= $(FLOW_BUILD)/7_eco/frb.odb
export BUS_REPORT_SPEF ?= $(FLOW_BUILD)/7_eco/frb.spef
export BUS_MILLER_SPEF ?= $(COUPLING_SPEF)
export BUS_CROSSTALK_DIR ?= $(XTALK_DIR)
BUS_REPORT             := $(BUS_REPORT_DIR)/bus_report.txt

.PHONY: bus-report

# The report reads the ECO database, its SPEF, the coupling check's factor-2
# SPEF and the crosstalk analysis's files as they stand and never rebuilds
# them, so it names no prerequisite; the script refuses a SPEF older than
# the database.
bus-report:
	$(call layout_stage,bus_report,$(BUS_REPORT_DIR))
	test -s $(BUS_REPORT)
