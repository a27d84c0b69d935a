# ===========================================================================
# spice.mk : glitch thresholds and SPICE crosstalk cases
# ===========================================================================

CROSSTALK_DIR   ?= $(BUILD)/crosstalk
PDK_ROOT        ?= /opt/pdk
SPICE_PYTHON    ?= python3
SPICE_WORK      ?= $(abspath $(BUILD)/spice)
SPICE_JOBS      ?= 4
SPICE_FLAGS     ?=
SPICE_CPUS      ?=
SPICE_RUN_TIMEOUT ?=
SPICE_PENDING   ?= $(PROJECT_PENDING)

export PDK_ROOT

.PHONY: noise-thresholds check-noise-thresholds check-noise-thresholds-fails
.PHONY: spice-calibration spice-cases spice-cases-compare spice-cases-fails

# ---------------------------------------------------------------------------
# Glitch thresholds
# ---------------------------------------------------------------------------
# The committed table covers every register and clock gate in LVT, the
# flavour of all flops and clock gates in the design, and every buffer and
# inverter in LVT and SLVT, at the setup and hold corners. The check reruns
# it with the same settings.
NOISE_CSV       := checks/crosstalk/noise_thresholds.csv
NOISE_CORNERS   ?= SS FF
NOISE_FLAVOURS  ?= L
NOISE_BUFFER_FLAVOURS ?= L SL
NOISE_CELLS     ?=
NOISE_ARGS       = --corners $(NOISE_CORNERS) --flavours $(NOISE_FLAVOURS) --buffer-flavours $(NOISE_BUFFER_FLAVOURS) \
                   --jobs $(SPICE_JOBS) $(if $(SPICE_CPUS),--cpus $(SPICE_CPUS)) $(if $(NOISE_CELLS),--cells $(NOISE_CELLS))
NOISE_CHECK_DIR := $(CROSSTALK_DIR)/noise_thresholds
NOISE_COMPARE_FLAGS ?=

noise-thresholds:
	$(SPICE_PYTHON) checks/crosstalk/noise_thresholds.py $(NOISE_CSV) $(NOISE_ARGS) \
	  --work $(SPICE_WORK)/generate

check-noise-thresholds:
	mkdir -p $(NOISE_CHECK_DIR)
	$(SPICE_PYTHON) checks/crosstalk/noise_thresholds.py $(NOISE_CHECK_DIR)/noise_thresholds.csv $(NOISE_ARGS) \
	  --work $(SPICE_WORK)/check > $(NOISE_CHECK_DIR)/generate.log 2>&1 \
	  || { tail -20 $(NOISE_CHECK_DIR)/generate.log; exit 1; }
	$(SPICE_PYTHON) checks/crosstalk/noise_thresholds.py --compare $(NOISE_CSV) $(NOISE_CHECK_DIR)/noise_thresholds.csv \
	  $(NOISE_COMPARE_FLAGS)

# One threshold moved by 20 mV, one row dropped and one value unreadable.
check-noise-thresholds-fails:
	mkdir -p $(NOISE_CHECK_DIR)
	awk -F, 'BEGIN { OFS = "," } /^[A-Z][A-Z],/ && ++rows == 3 { $$6 = sprintf("%.4f", $$6 + 0.020) } { print }' \
	  $(NOISE_CSV) > $(NOISE_CHECK_DIR)/moved.csv
	status=0; $(SPICE_PYTHON) checks/crosstalk/noise_thresholds.py --compare $(NOISE_CSV) $(NOISE_CHECK_DIR)/moved.csv \
	  > $(NOISE_CHECK_DIR)/moved.log 2>&1 || status=$$?; cat $(NOISE_CHECK_DIR)/moved.log; test $$status -eq 1
	grep -q '^DIFFERS ' $(NOISE_CHECK_DIR)/moved.log
	awk '/^[A-Z][A-Z],/ && ++rows == 5 { next } { print }' $(NOISE_CSV) > $(NOISE_CHECK_DIR)/dropped.csv
	status=0; $(SPICE_PYTHON) checks/crosstalk/noise_thresholds.py --compare $(NOISE_CSV) $(NOISE_CHECK_DIR)/dropped.csv \
	  > $(NOISE_CHECK_DIR)/dropped.log 2>&1 || status=$$?; cat $(NOISE_CHECK_DIR)/dropped.log; test $$status -eq 1
	grep -q 'row only in the reference' $(NOISE_CHECK_DIR)/dropped.log
	awk -F, 'BEGIN { OFS = "," } /^[A-Z][A-Z],/ && ++rows == 7 { $$6 = "n/a" } { print }' \
	  $(NOISE_CSV) > $(NOISE_CHECK_DIR)/unreadable.csv
	status=0; $(SPICE_PYTHON) checks/crosstalk/noise_thresholds.py --compare $(NOISE_CSV) $(NOISE_CHECK_DIR)/unreadable.csv \
	  > $(NOISE_CHECK_DIR)/unreadable.log 2>&1 || status=$$?; cat $(NOISE_CHECK_DIR)/unreadable.log; test $$status -eq 2
	grep -q 'unparsed row' $(NOISE_CHECK_DIR)/unreadable.log

# ---------------------------------------------------------------------------
# Coupled cases
# ---------------------------------------------------------------------------
spice-calibration:
	mkdir -p $(CROSSTALK_DIR)
	status=0; $(SPICE_PYTHON) checks/crosstalk/spice_cases.py --calibrate --work $(SPICE_WORK)/calibration \
	  > $(CROSSTALK_DIR)/calibration.txt 2>&1 || status=$$?; cat $(CROSSTALK_DIR)/calibration.txt; test $$status -eq 0

spice-cases:
	mkdir -p $(CROSSTALK_DIR)/spice
	$(SPICE_PYTHON) checks/crosstalk/spice_cases.py $(CROSSTALK_DIR)/cases --out $(CROSSTALK_DIR)/spice \
	  --work $(SPICE_WORK)/cases --jobs $(SPICE_JOBS) $(if $(SPICE_CPUS),--cpus $(SPICE_CPUS)) \
	  $(if $(SPICE_RUN_TIMEOUT),--run-timeout $(SPICE_RUN_TIMEOUT)) $(SPICE_FLAGS)

# Judges the stored results against the case files without SPICE.
spice-cases-compare:
	$(SPICE_PYTHON) checks/crosstalk/spice_cases.py $(CROSSTALK_DIR)/cases --out $(CROSSTALK_DIR)/spice \
	  --compare-only $(if $(wildcard $(SPICE_PENDING)),--pending $(SPICE_PENDING)) --design $(CHECK_DESIGN)

# A case file cut short must stop the run, a case whose coupling meets a
# node that no wire of its aggressor reaches must fail before the simulator
# runs, and a stored SPICE delta above the analysis's per-victim delta must
# fail the comparison by name, also under a pending entry of a smaller
# excess, and stand as pending under an entry of its own excess.
SPICE_FAILS_DIR := $(CROSSTALK_DIR)/spice_fails

spice-cases-fails:
	mkdir -p $(SPICE_FAILS_DIR)/cases
	printf '{"name": "cut", "kind": "delay", "corner": "SS", "check": "setup", "victim": {' \
	  > $(SPICE_FAILS_DIR)/cases/cut.json
	status=0; $(SPICE_PYTHON) checks/crosstalk/spice_cases.py $(SPICE_FAILS_DIR)/cases \
	  --out $(SPICE_FAILS_DIR)/out --work $(SPICE_WORK)/cases_fails > $(SPICE_FAILS_DIR)/run.log 2>&1 \
	  || status=$$?; cat $(SPICE_FAILS_DIR)/run.log; test $$status -eq 1
	grep -q '^FAIL .*cut.json' $(SPICE_FAILS_DIR)/run.log
	status=0; $(SPICE_PYTHON) checks/crosstalk/spice_cases.py checks/crosstalk/fails/floating_case.json \
	  --out $(SPICE_FAILS_DIR)/floating --work $(SPICE_WORK)/cases_fails > $(SPICE_FAILS_DIR)/floating.log 2>&1 \
	  || status=$$?; cat $(SPICE_FAILS_DIR)/floating.log; test $$status -eq 1
	grep -q '^FAIL .*floating: nodes a0_aggressor_3a7 have no DC path to ground' $(SPICE_FAILS_DIR)/floating.log
	test ! -d $(SPICE_WORK)/cases_fails/cases/floating
	mkdir -p $(SPICE_FAILS_DIR)/stored/cases $(SPICE_FAILS_DIR)/stored/out
	printf '%s\n' '{"name": "late_miss", "kind": "delay", "corner": "SS", "check": "setup",' \
	  ' "victim": {"net": "n1", "driver": {"cell": "INVx1_ASAP7_75t_L"}},' \
	  ' "analysis": {"per_victim_ps": 10.0, "delta_delay_ps": 10.0, "uniform_ps": {"4.0/-1.0": 12.0, "2/0": 6.0}}}' \
	  > $(SPICE_FAILS_DIR)/stored/cases/late_miss.json
	printf '%s\n' '{"name": "late_miss", "kind": "delay", "check": "setup", "corner": "SS", "spice_delta_ps": 14.0}' \
	  > $(SPICE_FAILS_DIR)/stored/out/late_miss.json
	status=0; $(SPICE_PYTHON) checks/crosstalk/spice_cases.py $(SPICE_FAILS_DIR)/stored/cases \
	  --out $(SPICE_FAILS_DIR)/stored/out --compare-only > $(SPICE_FAILS_DIR)/stored.log 2>&1 \
	  || status=$$?; cat $(SPICE_FAILS_DIR)/stored.log; test $$status -eq 1
	grep -q '^BOUND late_miss: ' $(SPICE_FAILS_DIR)/stored.log
	printf 'crosstalk_calibration  frb late_miss 4.0 ps: SPICE 4 ps above the analysis\n' > $(SPICE_FAILS_DIR)/stored/pending
	$(SPICE_PYTHON) checks/crosstalk/spice_cases.py $(SPICE_FAILS_DIR)/stored/cases \
	  --out $(SPICE_FAILS_DIR)/stored/out --compare-only --pending $(SPICE_FAILS_DIR)/stored/pending --design frb \
	  > $(SPICE_FAILS_DIR)/stored_pending.log 2>&1 || { cat $(SPICE_FAILS_DIR)/stored_pending.log; exit 1; }
	grep -q '^PENDING late_miss: .*, 4.0 ps within the pending row' $(SPICE_FAILS_DIR)/stored_pending.log
	printf 'crosstalk_calibration  frb late_miss 3.5 ps: a bound below the excess\n' > $(SPICE_FAILS_DIR)/stored/tight
	status=0; $(SPICE_PYTHON) checks/crosstalk/spice_cases.py $(SPICE_FAILS_DIR)/stored/cases \
	  --out $(SPICE_FAILS_DIR)/stored/out --compare-only --pending $(SPICE_FAILS_DIR)/stored/tight --design frb \
	  > $(SPICE_FAILS_DIR)/stored_tight.log 2>&1 || status=$$?; cat $(SPICE_FAILS_DIR)/stored_tight.log; test $$status -eq 1
	grep -q "^BOUND late_miss: .*, 4.0 ps against the pending row's 3.5 ps" $(SPICE_FAILS_DIR)/stored_tight.log
