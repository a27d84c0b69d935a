# ===========================================================================
# clock.mk : clock tree levels under the crosstalk analysis
# ===========================================================================

# The tree is walked from clk on the database that the crosstalk sessions
# analysed, at SS, with arrivals from the stage's own extraction beside it.
# Deltas come from each named session's table. CLOCK_LEVELS_DELTAS=0 leaves
# them out for a layout that has no analysis yet.
CLOCK_LEVELS_DB       ?= $(XTALK_DB)
CLOCK_LEVELS_SPEF     ?= $(dir $(CLOCK_LEVELS_DB))frb.spef
CLOCK_LEVELS_MODEL    ?= $(XTALK_MODEL)
CLOCK_LEVELS_SESSIONS ?= func_SS func_FF
CLOCK_LEVELS_DELTAS   ?= 1
CLOCK_LEVELS_THREADS  ?= 4
CLOCK_LEVELS_OUT      ?= $(XTALK_DIR)/clock_levels.txt
CLOCK_LEVELS_NETS      = $(basename $(CLOCK_LEVELS_OUT))_nets.tsv
CLOCK_LEVELS_LIBERTY  ?= $(foreach group,INVBUF SEQ,$(firstword $(sort \
                           $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib*))))

.PHONY: clock-levels clock-levels-fails

clock-levels: private NUM_THREADS = $(CLOCK_LEVELS_THREADS)
clock-levels:
	test -s $(CLOCK_LEVELS_DB)
	test -s $(CLOCK_LEVELS_SPEF)
	test -s $(CLOCK_LEVELS_MODEL)
	mkdir -p $(dir $(CLOCK_LEVELS_OUT))
	rm -f $(CLOCK_LEVELS_OUT) $(CLOCK_LEVELS_NETS)
	env CORNERS=SS CORNER_PROCESS_SS=SS NUM_THREADS=$(CLOCK_LEVELS_THREADS) \
	  CLOCK_LEVELS_DB=$(CLOCK_LEVELS_DB) CLOCK_LEVELS_SPEF=$(CLOCK_LEVELS_SPEF) \
	  CLOCK_LEVELS_NETS=$(CLOCK_LEVELS_NETS) \
	  $(LAYOUT_RUN) checks/crosstalk/clock_levels.tcl \
	  > $(basename $(CLOCK_LEVELS_OUT)).log 2>&1 || { tail -20 $(basename $(CLOCK_LEVELS_OUT)).log; exit 1; }
	grep -q '^clock_levels: [0-9]* clock nets in' $(basename $(CLOCK_LEVELS_OUT)).log
	$(XTALK_PYTHON) checks/crosstalk/clock_levels.py --nets $(CLOCK_LEVELS_NETS) \
	  --model $(CLOCK_LEVELS_MODEL) --title $(CLOCK_LEVELS_DB) --out $(CLOCK_LEVELS_OUT) \
	  --liberty $(CLOCK_LEVELS_LIBERTY) \
	  $(if $(filter 0,$(CLOCK_LEVELS_DELTAS)),--no-deltas,$(foreach session,$(CLOCK_LEVELS_SESSIONS),--deltas $(session)=$(XTALK_DIR)/$(session)/deltas.tsv))

# A cut net table, a clock net taken out of the model's names and a
# delta table without its clock rows must each stop the report.
CLOCK_LEVELS_FAILS = $(XTALK_DIR)/clock_levels_fails

clock-levels-fails:
	test -s $(CLOCK_LEVELS_NETS)
	rm -rf $(CLOCK_LEVELS_FAILS)
	mkdir -p $(CLOCK_LEVELS_FAILS)
	head -c 3000 $(CLOCK_LEVELS_NETS) > $(CLOCK_LEVELS_FAILS)/cut.tsv
	! $(XTALK_PYTHON) checks/crosstalk/clock_levels.py --nets $(CLOCK_LEVELS_FAILS)/cut.tsv \
	  --model $(CLOCK_LEVELS_MODEL) --no-deltas --out $(CLOCK_LEVELS_FAILS)/cut.txt 2> $(CLOCK_LEVELS_FAILS)/cut.log
	grep -q 'unparsed' $(CLOCK_LEVELS_FAILS)/cut.log
	sed '2s/\t[^\t]*\t/\tno_such_clock_net\t/' $(CLOCK_LEVELS_NETS) > $(CLOCK_LEVELS_FAILS)/renamed.tsv
	! $(XTALK_PYTHON) checks/crosstalk/clock_levels.py --nets $(CLOCK_LEVELS_FAILS)/renamed.tsv \
	  --model $(CLOCK_LEVELS_MODEL) --no-deltas --out $(CLOCK_LEVELS_FAILS)/renamed.txt 2> $(CLOCK_LEVELS_FAILS)/renamed.log
	grep -q 'no_such_clock_net is not in the extraction model' $(CLOCK_LEVELS_FAILS)/renamed.log
	printf 'net\tkind\tdriver_cell\ttotal_ff\tcoupling_ff\tswitching_ff\thold_kohm\tlate_rise_ps\tlate_fall_ps\tearly_rise_ps\tearly_fall_ps\n' \
	  > $(CLOCK_LEVELS_FAILS)/deltas.tsv
	printf 'some_data_net\tdata\tBUFx2_ASAP7_75t_L\t1.0\t0.5\t0.5\t2.0\t1.0\t1.0\t-0.5\t-0.5\n' >> $(CLOCK_LEVELS_FAILS)/deltas.tsv
	! $(XTALK_PYTHON) checks/crosstalk/clock_levels.py --nets $(CLOCK_LEVELS_NETS) \
	  --model $(CLOCK_LEVELS_MODEL) --deltas func_SS=$(CLOCK_LEVELS_FAILS)/deltas.tsv \
	  --out $(CLOCK_LEVELS_FAILS)/deltas.txt 2> $(CLOCK_LEVELS_FAILS)/deltas.log
	grep -q 'clock nets have no row in' $(CLOCK_LEVELS_FAILS)/deltas.log
	! $(XTALK_PYTHON) checks/crosstalk/clock_levels.py --nets $(CLOCK_LEVELS_NETS) \
	  --model $(CLOCK_LEVELS_MODEL) --out $(CLOCK_LEVELS_FAILS)/unnamed.txt 2> $(CLOCK_LEVELS_FAILS)/unnamed.log
	grep -q 'no delta table named' $(CLOCK_LEVELS_FAILS)/unnamed.log
