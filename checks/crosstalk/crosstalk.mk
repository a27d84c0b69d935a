# ===========================================================================
# crosstalk.mk : crosstalk delay and glitch analysis of frb
# ===========================================================================

# Modes and corners: setup is judged at SS, hold at SS and FF, in the
# functional mode and in scan shift. Late paths count couplings to
# aggressors whose windows overlap at XTALK_LATE_FACTOR, early paths at
# XTALK_EARLY_FACTOR, and glitch bounds are raised by XTALK_GLITCH_FACTOR.
# The specification's crosstalk section derives all three from the SPICE
# cases, which raised them from 2, 0 and 1.
XTALK_DB        ?= $(FLOW_BUILD)/7_eco/frb.odb
XTALK_DIR       ?= $(BUILD)/crosstalk
XTALK_SESSIONS  ?= func_SS func_FF shift_SS shift_FF
XTALK_THREADS   ?= 3
XTALK_PASSES    ?= 20
XTALK_PYTHON    ?= python3
XTALK_COUPLING_THRESHOLD ?= 0.001
XTALK_LUMP      ?= 0
export XTALK_SHIELD ?=
export XTALK_GLITCH ?= 1
export XTALK_LATE_FACTOR  ?= 4.0
export XTALK_EARLY_FACTOR ?= -1.0
export XTALK_GLITCH_FACTOR ?= 1.1
export XTALK_NOISE_FACTOR ?= 1.0
export XTALK_TOLERANCE    ?= 0.5
export XTALK_WINDOW_GUARD ?= 5
export XTALK_WORKERS      ?= 3
export XTALK_COMPARE      ?= 1
# The deltas go on the wire arcs, which the SDC's net derates scale.
export XTALK_LATE_DERATE  := $(shell sed -n 's/^set_timing_derate -late  *\([0-9.]*\) -net_delay$$/\1/p' constraints/frb_common.sdc)
export XTALK_EARLY_DERATE := $(shell sed -n 's/^set_timing_derate -early  *\([0-9.]*\) -net_delay$$/\1/p' constraints/frb_common.sdc)
export XTALK_THRESHOLDS   ?= checks/crosstalk/noise_thresholds.csv
# Input ports are driven by the SDC's driving cell; output ports and memory
# inputs take the threshold rows named here.
export XTALK_PORT_DRIVER   ?= BUFx4_ASAP7_75t_L
export XTALK_PORT_RECEIVER ?= port

XTALK_INPUTS := checks/crosstalk/crosstalk.mk checks/crosstalk/extract.tcl checks/crosstalk/xtalk.tcl \
                checks/crosstalk/xtalk.py
XTALK_SPEF   = $(XTALK_DIR)/coupled.spef
XTALK_MODEL  = $(XTALK_DIR)/model.pkl
XTALK_REPORT = $(XTALK_DIR)/crosstalk.txt
XTALK_FAILS  = $(XTALK_DIR)/fails
XTALK_PENDING ?= $(PROJECT_PENDING)
XTALK_REPAIR_CELLS = $(XTALK_DIR)/repair_cells.tsv

.PHONY: crosstalk crosstalk-sessions crosstalk-calibration crosstalk-fails

# The check reads the final database as it stands and names no
# prerequisite, like the other checks on the routed layout. The sessions
# run side by side, on a few threads each. The ECO runs the same sessions
# on the routed database and repairs on their parasitics.
# On the final layout the glitch bound also judges the inputs of the cells
# that the ECO's glitch repair placed or moved, as its rounds' logs list
# them. The ECO's own sessions are given no list, so its repair sees what
# it saw before.
crosstalk: XTALK_REPAIR_LOGS ?= $(foreach round,$(shell seq 1 $(ECO_ROUNDS)),$(FLOW_BUILD)/7_eco/round$(round)/eco.log)
crosstalk: crosstalk-sessions
	$(XTALK_PYTHON) checks/crosstalk/xtalk.py judge --dir $(XTALK_DIR) --sessions '$(XTALK_SESSIONS)' \
	  --report $(XTALK_REPORT) $(if $(wildcard $(XTALK_PENDING)),--pending $(XTALK_PENDING)) \
	  --design $(CHECK_DESIGN) --repair-cells $(XTALK_REPAIR_CELLS)

crosstalk-sessions: private NUM_THREADS = $(XTALK_THREADS)
crosstalk-sessions:
	test -s $(XTALK_DB)
	test -n '$(XTALK_LATE_DERATE)' -a -n '$(XTALK_EARLY_DERATE)' || { echo "crosstalk: no net derates in the SDC"; exit 1; }
	rm -rf $(XTALK_DIR)
	mkdir -p $(XTALK_DIR)
	$(if $(XTALK_REPAIR_LOGS),$(XTALK_PYTHON) checks/crosstalk/xtalk.py repair-cells --logs $(XTALK_REPAIR_LOGS) \
	  --out $(XTALK_REPAIR_CELLS))
	XTALK_DB=$(XTALK_DB) XTALK_SPEF=$(XTALK_SPEF) XTALK_COUPLING_THRESHOLD=$(XTALK_COUPLING_THRESHOLD) \
	  $(LAYOUT_RUN) checks/crosstalk/extract.tcl > $(XTALK_DIR)/extract.log 2>&1 \
	  || { tail -30 $(XTALK_DIR)/extract.log; exit 1; }
	$(XTALK_PYTHON) checks/crosstalk/xtalk.py prepare --spef $(XTALK_SPEF) \
	  --bus-pattern '^reserved_track_[0-9]+$$' --out $(XTALK_MODEL)
	status=0; \
	for session in $(XTALK_SESSIONS); do \
	  mode=$${session%_*}; process=$${session#*_}; \
	  env CORNERS=$$process CORNER_PROCESS_$$process=$$process TIMING_CORNER=$$process \
	    OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 \
	    SDC_FILE=constraints/frb_$$mode.sdc NUM_THREADS=$(XTALK_THREADS) XTALK_MODE=$$mode \
	    XTALK_DB=$(XTALK_DB) XTALK_MODEL=$(XTALK_MODEL) XTALK_SPEF=$(XTALK_SPEF) \
	    XTALK_WORK=$(XTALK_DIR)/$$session XTALK_PYTHON=$(XTALK_PYTHON) XTALK_LUMP=$(XTALK_LUMP) \
	    XTALK_PASSES=$(XTALK_PASSES) XTALK_REPAIR_CELLS=$(if $(XTALK_REPAIR_LOGS),$(XTALK_REPAIR_CELLS)) \
	    $(LAYOUT_RUN) checks/crosstalk/xtalk.tcl \
	    > $(XTALK_DIR)/$$session.log 2>&1 & \
	done; \
	for session in $(XTALK_SESSIONS); do wait -n || status=1; done; \
	for session in $(XTALK_SESSIONS); do \
	  test -s $(XTALK_DIR)/$$session/report.txt || { echo "crosstalk: $$session ended without a report"; \
	    tail -20 $(XTALK_DIR)/$$session.log; status=1; }; \
	done; \
	test $$status -eq 0

# ---------------------------------------------------------------------------
# Calibration in SPICE
# ---------------------------------------------------------------------------
# Coupled cases drawn from the analysed layout by the rule of the
# specification's crosstalk section are simulated with the kit's netlists,
# and each must find the analysis's delta and glitch no smaller than SPICE's
# unless a pending row names it.
XTALK_LIBERTY_SS = $(foreach vt,$(ASAP7_USE_VT),$(foreach group,AO INVBUF OA SIMPLE SEQ, \
                     $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))) \
                   $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The cases run on XTALK_SPICE_JOBS cores of their own, one ngspice run
# pinned to each of XTALK_SPICE_CPUS, because an unpinned run keeps a second
# thread busy. One run fails after XTALK_SPICE_RUN_TIMEOUT seconds, and the
# simulation of all cases after XTALK_SPICE_BUDGET seconds, so a time-out of
# either kind fails the calibration. Release 1.3's 52 cases took 34 minutes
# on five cores of a shared machine, and their slowest run 25 s.
XTALK_SPICE_JOBS        ?= 6
XTALK_SPICE_CPUS        ?= $(shell seq -s, 1 $(XTALK_SPICE_JOBS))
XTALK_SPICE_BUDGET      ?= 5400
XTALK_SPICE_RUN_TIMEOUT ?= 300
XTALK_PERIOD := $(shell sed -n 's/^create_clock -name clk -period \([0-9.]*\) .*/\1/p' constraints/frb_func.sdc)

crosstalk-calibration:
	test -n '$(XTALK_PERIOD)' || { echo "crosstalk: no clock period in the SDC"; exit 1; }
	$(XTALK_PYTHON) checks/crosstalk/xtalk.py cases --model $(XTALK_MODEL) --dir $(XTALK_DIR) \
	  --out $(XTALK_DIR)/cases --port-driver $(XTALK_PORT_DRIVER) --liberty $(XTALK_LIBERTY_SS) \
	  --period $(XTALK_PERIOD)
	status=0; timeout $(XTALK_SPICE_BUDGET) $(MAKE) --no-print-directory spice-cases CROSSTALK_DIR=$(XTALK_DIR) \
	  SPICE_JOBS=$(XTALK_SPICE_JOBS) SPICE_CPUS=$(XTALK_SPICE_CPUS) SPICE_RUN_TIMEOUT=$(XTALK_SPICE_RUN_TIMEOUT) \
	  SPICE_FLAGS='--require-bound $(if $(wildcard $(XTALK_PENDING)),--pending $(XTALK_PENDING)) --design $(CHECK_DESIGN)' \
	  || status=$$?; \
	test $$status -ne 124 || echo "crosstalk: the SPICE cases ran past their budget of $(XTALK_SPICE_BUDGET) s"; \
	test $$status -eq 0

# ---------------------------------------------------------------------------
# Fail cases
# ---------------------------------------------------------------------------
# A hand-written extraction plants a 5 fF coupling between a weakly held
# register input and a fast aggressor whose windows overlap, beside a
# smaller one whose windows do not. The check must count the first and not
# the second, find the glitch over its threshold, refuse a cut extraction
# and a net without a window, and fail a session that misses. The same
# victim ending at a buffer of the glitch repair must be judged at that
# buffer's input only where an ECO log lists it, and the list must come
# from well-formed logs and reach every session's bound. A miss stands as
# pending only under its design's entry and within its figure, and an
# entry that names no miss fails.
XTALK_CASE := checks/crosstalk/fails
XTALK_CASE_LIBERTY = $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib*))) \
                     $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib)))

crosstalk-fails:
	rm -rf $(XTALK_FAILS)
	mkdir -p $(XTALK_FAILS)/judge/func_SS
	$(XTALK_PYTHON) checks/crosstalk/xtalk.py prepare --spef $(XTALK_CASE)/planted.spef \
	  --bus-pattern '^reserved_track_[0-9]+$$' --out $(XTALK_FAILS)/model.pkl
	$(XTALK_PYTHON) checks/crosstalk/xtalk.py factors --model $(XTALK_FAILS)/model.pkl \
	  --windows $(XTALK_CASE)/windows.tsv --period 937.5 --late-factor 2 --early-factor 0 --lump 0 \
	  --late-out $(XTALK_FAILS)/late.spef --early-out $(XTALK_FAILS)/early.spef \
	  --state $(XTALK_FAILS)/switching.npy --summary $(XTALK_FAILS)/summary.json
	grep -q '"switching": 1,' $(XTALK_FAILS)/summary.json
	grep -q '^2 \*1:1 0.011$$' $(XTALK_FAILS)/late.spef
	grep -q '^2 \*1:1 0.001$$' $(XTALK_FAILS)/early.spef
	$(XTALK_PYTHON) checks/crosstalk/xtalk.py glitch --model $(XTALK_FAILS)/model.pkl \
	  --windows $(XTALK_CASE)/windows.tsv --nets $(XTALK_CASE)/nets.tsv --thresholds $(XTALK_THRESHOLDS) \
	  --corner SS --liberty $(XTALK_CASE_LIBERTY) --port-receiver $(XTALK_PORT_RECEIVER) --factor 1 --period 937.5 \
	  --out $(XTALK_FAILS)/glitch.txt --summary $(XTALK_FAILS)/glitch.json --violations $(XTALK_FAILS)/glitch_nets.tsv
	$(XTALK_PYTHON) checks/crosstalk/xtalk.py deltas --model $(XTALK_FAILS)/model.pkl \
	  --windows $(XTALK_CASE)/windows.tsv --nets $(XTALK_CASE)/nets.tsv --liberty $(XTALK_CASE_LIBERTY) \
	  --period 937.5 --noise-factor 1 --early-derate 0.95 --union-out $(XTALK_FAILS)/union.npy \
	  --state $(XTALK_FAILS)/switching.npy --deltas-out $(XTALK_FAILS)/deltas.npy \
	  --table $(XTALK_FAILS)/deltas.tsv --summary $(XTALK_FAILS)/deltas.json
	awk -F'\t' '$$1 == "victim" && $$8 > 1 && $$9 > 1 { found = 1 } END { exit !found }' $(XTALK_FAILS)/deltas.tsv
	sed 's/^aggressor\(\t[^\t]*\t[^\t]*\t\)380\t450\t380\t450/aggressor\1700\t720\t700\t720/' \
	  $(XTALK_CASE)/windows.tsv > $(XTALK_FAILS)/apart.tsv
	grep -q '^aggressor.*700' $(XTALK_FAILS)/apart.tsv
	$(XTALK_PYTHON) checks/crosstalk/xtalk.py deltas --model $(XTALK_FAILS)/model.pkl \
	  --windows $(XTALK_FAILS)/apart.tsv --nets $(XTALK_CASE)/nets.tsv --liberty $(XTALK_CASE_LIBERTY) \
	  --period 937.5 --noise-factor 1 --early-derate 0.95 --union-out $(XTALK_FAILS)/union_apart.npy \
	  --state $(XTALK_FAILS)/switching_apart.npy --deltas-out $(XTALK_FAILS)/deltas_apart.npy \
	  --table $(XTALK_FAILS)/deltas_apart.tsv --summary $(XTALK_FAILS)/deltas_apart.json
	awk -F'\t' '$$1 == "victim" { found = 1; if ($$8 != 0 || $$9 != 0 || $$10 != 0 || $$11 != 0) exit 1 } END { exit !found }' \
	  $(XTALK_FAILS)/deltas_apart.tsv
	grep -q '"violations": 1,' $(XTALK_FAILS)/glitch.json
	grep -q '^victim' $(XTALK_FAILS)/glitch_nets.tsv
	head -40 $(XTALK_CASE)/planted.spef > $(XTALK_FAILS)/cut.spef
	! $(XTALK_PYTHON) checks/crosstalk/xtalk.py prepare --spef $(XTALK_FAILS)/cut.spef \
	  --bus-pattern '^reserved_track_[0-9]+$$' --out $(XTALK_FAILS)/cut.pkl 2> $(XTALK_FAILS)/cut.log
	grep -q 'has no \*END' $(XTALK_FAILS)/cut.log
	grep -v '^victim' $(XTALK_CASE)/windows.tsv > $(XTALK_FAILS)/no_window.tsv
	! $(XTALK_PYTHON) checks/crosstalk/xtalk.py factors --model $(XTALK_FAILS)/model.pkl \
	  --windows $(XTALK_FAILS)/no_window.tsv --period 937.5 --late-factor 2 --early-factor 0 --lump 0 \
	  --late-out $(XTALK_FAILS)/late.spef --early-out $(XTALK_FAILS)/early.spef \
	  --state $(XTALK_FAILS)/switching.npy --summary $(XTALK_FAILS)/summary.json 2> $(XTALK_FAILS)/no_window.log
	grep -q 'have no row in the window table' $(XTALK_FAILS)/no_window.log
	printf 'analysis\tsetup\tsetup_tns\tsetup_ends\thold\thold_tns\thold_ends\n' > $(XTALK_FAILS)/judge/func_SS/result.tsv
	printf 'plain\t12.0\t0\t0\t8.0\t0\t0\nper_victim\t-3.0\t-3.0\t1\t8.0\t0\t0\nuniform_4\t-9.0\t-9.0\t2\t8.0\t0\t0\n' \
	  >> $(XTALK_FAILS)/judge/func_SS/result.tsv
	cp $(XTALK_FAILS)/glitch.json $(XTALK_FAILS)/judge/func_SS/glitch.json
	! $(XTALK_PYTHON) checks/crosstalk/xtalk.py judge --dir $(XTALK_FAILS)/judge --sessions func_SS \
	  --report $(XTALK_FAILS)/judge/crosstalk.txt
	grep -q 'func_SS setup -3.0 ps, with no entry frb func_SS in the row crosstalk_setup' $(XTALK_FAILS)/judge/crosstalk.txt
	grep -q 'func_SS glitch on victim, .* with no entry frb func_SS victim in the row crosstalk_glitch' \
	  $(XTALK_FAILS)/judge/crosstalk.txt
	margin=$$($(XTALK_PYTHON) -c 'import json, sys; print(dict(json.load(open(sys.argv[1]))["over"])["victim"])' \
	  $(XTALK_FAILS)/judge/func_SS/glitch.json); \
	test -n "$$margin" || { echo "crosstalk: the planted glitch has no margin in glitch.json"; exit 1; }; \
	printf 'crosstalk_setup  frb func_SS -3.0 ps: as measured\ncrosstalk_glitch  frb func_SS victim %s mV: as measured\n' \
	  $$margin > $(XTALK_FAILS)/judge/pending; \
	printf 'crosstalk_setup  frb func_SS -2.0 ps: a bound above the slack\ncrosstalk_glitch  frb func_SS victim %s mV: as measured\n' \
	  $$margin > $(XTALK_FAILS)/judge/tight; \
	printf 'crosstalk_setup  frb func_SS -3.0 ps: as measured\ncrosstalk_glitch  frb func_SS victim %s mV, frb func_SS other -5.0 mV: one entry without a miss\n' \
	  $$margin > $(XTALK_FAILS)/judge/stale
	$(XTALK_PYTHON) checks/crosstalk/xtalk.py judge --dir $(XTALK_FAILS)/judge --sessions func_SS \
	  --report $(XTALK_FAILS)/judge/pending.txt --pending $(XTALK_FAILS)/judge/pending --design frb
	grep -q "^pending: func_SS setup -3.0 ps, within the row crosstalk_setup's -3.0 ps" $(XTALK_FAILS)/judge/pending.txt
	! $(XTALK_PYTHON) checks/crosstalk/xtalk.py judge --dir $(XTALK_FAILS)/judge --sessions func_SS \
	  --report $(XTALK_FAILS)/judge/tight.txt --pending $(XTALK_FAILS)/judge/tight --design frb
	grep -q "func_SS setup -3.0 ps, worse than the pending row's -2.0 ps" $(XTALK_FAILS)/judge/tight.txt
	! $(XTALK_PYTHON) checks/crosstalk/xtalk.py judge --dir $(XTALK_FAILS)/judge --sessions func_SS \
	  --report $(XTALK_FAILS)/judge/stale.txt --pending $(XTALK_FAILS)/judge/stale --design frb
	grep -q 'the entry frb func_SS other (-5.0 mV) of the row crosstalk_glitch names no miss' $(XTALK_FAILS)/judge/stale.txt
	! $(XTALK_PYTHON) checks/crosstalk/xtalk.py judge --dir $(XTALK_FAILS)/judge --sessions func_SS \
	  --report $(XTALK_FAILS)/judge/other.txt --pending $(XTALK_FAILS)/judge/pending --design frb_eco1
	grep -q 'func_SS setup -3.0 ps, with no entry frb_eco1 func_SS' $(XTALK_FAILS)/judge/other.txt

# Repair buffer at the receiver
	sed -e 's/^\*5 u_victim_register$$/*5 glitch_buf7/' -e 's/^\*I \*5:D I \*D DFFHQNx1_ASAP7_75t_L$$/*I *5:A I *D BUFx4_ASAP7_75t_L/' \
	  -e 's/\*5:D/*5:A/g' -e 's/ 0\.0050$$/ 0.0090/' $(XTALK_CASE)/planted.spef > $(XTALK_FAILS)/buffered.spef
	grep -q '^\*I \*5:A I \*D BUFx4_ASAP7_75t_L$$' $(XTALK_FAILS)/buffered.spef
	sed 's#DFFHQNx1_ASAP7_75t_L/D#BUFx4_ASAP7_75t_L/A#' $(XTALK_CASE)/nets.tsv > $(XTALK_FAILS)/buffered_nets.tsv
	$(XTALK_PYTHON) checks/crosstalk/xtalk.py prepare --spef $(XTALK_FAILS)/buffered.spef \
	  --bus-pattern '^reserved_track_[0-9]+$$' --out $(XTALK_FAILS)/buffered.pkl
	printf '%s\n' 'glitch repair: victim_in (INVx1_ASAP7_75t_L) reaches 41.5 um: glitch_buf7 inserted at (12.3, 45.6) for 1 loads' \
	  'glitch repair: far_in (BUFx4_ASAP7_75t_L) reaches 30.2 um: glitch_copy2 copied from u_far_buffer at (3.0, 4.0) for 2 loads, u_far_load moved at (5.5, -6.5) for 1 loads' \
	  'glitch repair: 2 nets, 3 drivers copied, moved or put at receivers' > $(XTALK_FAILS)/eco.log
	$(XTALK_PYTHON) checks/crosstalk/xtalk.py repair-cells --logs $(XTALK_FAILS)/eco.log --out $(XTALK_FAILS)/repair_cells.tsv
	grep -q '^glitch_buf7	inserted	victim_in	' $(XTALK_FAILS)/repair_cells.tsv
	grep -q '^glitch_copy2	copied	far_in	' $(XTALK_FAILS)/repair_cells.tsv
	grep -q '^u_far_load	moved	far_in	' $(XTALK_FAILS)/repair_cells.tsv
	for list in none listed; do \
	  $(XTALK_PYTHON) checks/crosstalk/xtalk.py glitch --model $(XTALK_FAILS)/buffered.pkl \
	    --windows $(XTALK_CASE)/windows.tsv --nets $(XTALK_FAILS)/buffered_nets.tsv --thresholds $(XTALK_THRESHOLDS) \
	    --corner SS --liberty $(XTALK_CASE_LIBERTY) --port-receiver $(XTALK_PORT_RECEIVER) --factor 1 --period 937.5 \
	    $$(test $$list = none || echo --repair-cells $(XTALK_FAILS)/repair_cells.tsv --repair-out $(XTALK_FAILS)/repair_$$list.txt) \
	    --out $(XTALK_FAILS)/buffered_$$list.txt --summary $(XTALK_FAILS)/buffered_$$list.json \
	    --violations $(XTALK_FAILS)/buffered_nets_$$list.tsv || exit 1; \
	done
	grep -q '"judged": 0,' $(XTALK_FAILS)/buffered_none.json
	grep -q '"violations": 1,' $(XTALK_FAILS)/buffered_listed.json
	grep -q '"repair_judged": 2,' $(XTALK_FAILS)/buffered_listed.json
	grep -q '"repair_over": 1,' $(XTALK_FAILS)/buffered_listed.json
	grep -q 'no longer in the layout: glitch_copy2$$' $(XTALK_FAILS)/repair_listed.txt
	grep -q '^victim	' $(XTALK_FAILS)/buffered_nets_listed.tsv
	grep -q ' glitch_buf7/A  *BUFx4_ASAP7_75t_L  *victim (INVx1_ASAP7_75t_L)$$' $(XTALK_FAILS)/repair_listed.txt
	sed 's/ inserted at / placed at /' $(XTALK_FAILS)/eco.log > $(XTALK_FAILS)/eco_unparsed.log
	sed 's/^glitch repair: 2 nets, 3 drivers/glitch repair: 2 nets, 4 drivers/' $(XTALK_FAILS)/eco.log > $(XTALK_FAILS)/eco_count.log
	for log in unparsed count absent; do \
	  ! $(XTALK_PYTHON) checks/crosstalk/xtalk.py repair-cells --logs $(XTALK_FAILS)/eco_$$log.log \
	    --out $(XTALK_FAILS)/repair_$$log.tsv 2> $(XTALK_FAILS)/repair_$$log.log || exit 1; \
	done
	grep -q 'unparsed glitch repair actions' $(XTALK_FAILS)/repair_unparsed.log
	grep -q 'gives 4 cells of the glitch repair, its lines 3' $(XTALK_FAILS)/repair_count.log
	grep -q 'no ECO log' $(XTALK_FAILS)/repair_absent.log
	! $(XTALK_PYTHON) checks/crosstalk/xtalk.py judge --dir $(XTALK_FAILS)/judge --sessions func_SS \
	  --report $(XTALK_FAILS)/judge/unread.txt --repair-cells $(XTALK_FAILS)/repair_cells.tsv 2> $(XTALK_FAILS)/judge/unread.log
	grep -q "glitch bound read None cells of the glitch repair, .* lists 3" $(XTALK_FAILS)/judge/unread.log
