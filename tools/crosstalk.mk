# ===========================================================================
# crosstalk.mk : the layout tool's own crosstalk timing of frb
# ===========================================================================

# For comparison with the Miller bound of the reserved-coupling check; it
# judges nothing.
CROSSTALK_AIM_OUT ?= $(FLOW_BUILD)/reports/crosstalk_aim.txt

.PHONY: crosstalk-aim
crosstalk-aim:
	test -s $(COUPLING_DB)
	mkdir -p $(dir $(CROSSTALK_AIM_OUT))
	COUPLING_DB=$(COUPLING_DB) CROSSTALK_AIM_OUT=$(CROSSTALK_AIM_OUT) \
	  $(LAYOUT_RUN) tools/crosstalk_aim.tcl > $(basename $(CROSSTALK_AIM_OUT)).log 2>&1 \
	  || { tail -30 $(basename $(CROSSTALK_AIM_OUT)).log; exit 1; }
	test -s $(CROSSTALK_AIM_OUT)
