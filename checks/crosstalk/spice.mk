# ===========================================================================
# spice.mk : glitch thresholds and SPICE crosstalk cases
# ===========================================================================

CROSSTALK_DIR   ?= $(BUILD)/crosstalk
PDK_ROOT        ?= /opt/pdk
SPICE_PYTHON    ?= python3
SPICE_WORK      ?= $(abspath $(BUILD)/spice)
SPICE_JOBS      ?= 4
SPICE_FLAGS     ?=

export PDK_ROOT

.PHONY: noise-thresholds check-noise-thresholds check-noise-thresholds-fails
.PHONY: spice-calibration spice-cases spice-cases-fails

# ---------------------------------------------------------------------------
# Glitch thresholds
# ---------------------------------------------------------------------------
# The committed table covers every receiver cell in LVT, the flavour of all
# flops and clock gates in the design, at the setup and hold corners. The
# check reruns it with the same settings.
NOISE_CSV       := checks/crosstalk/noise_thresholds.csv
NOISE_CORNERS   ?= SS FF
NOISE_FLAVOURS  ?= L
NOISE_CELLS     ?=
NOISE_ARGS       = --corners $(NOISE_CORNERS) --flavours $(NOISE_FLAVOURS) --jobs $(SPICE_JOBS) \
                   $(if $(NOISE_CELLS),--cells $(NOISE_CELLS))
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
	  --work $(SPICE_WORK)/cases --jobs $(SPICE_JOBS) $(SPICE_FLAGS)

# A case file cut short must stop the run.
spice-cases-fails:
	mkdir -p $(CROSSTALK_DIR)/spice_fails/cases
	printf '{"name": "cut", "kind": "delay", "corner": "SS", "check": "setup", "victim": {' \
	  > $(CROSSTALK_DIR)/spice_fails/cases/cut.json
	status=0; $(SPICE_PYTHON) checks/crosstalk/spice_cases.py $(CROSSTALK_DIR)/spice_fails/cases \
	  --out $(CROSSTALK_DIR)/spice_fails/out --work $(SPICE_WORK)/cases_fails > $(CROSSTALK_DIR)/spice_fails/run.log 2>&1 \
	  || status=$$?; cat $(CROSSTALK_DIR)/spice_fails/run.log; test $$status -eq 1
	grep -q '^FAIL .*cut.json' $(CROSSTALK_DIR)/spice_fails/run.log
