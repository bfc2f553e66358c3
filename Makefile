# pemba-ceg: checks, flows and hand-off views of both levels
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CORES ?= 8

include flow/ceg_stream.mk
-include flow/pemba_ceg.mk

.PHONY: ci model-test cases bench bench-stream mutants xcheck slots

# reference model
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# testbench, coverage and mutants
bench:
	signoff run signoff/pemba_ceg.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out build/signoff/pemba_ceg.bench

bench-stream:
	signoff run signoff/ceg_stream.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/ceg_stream.bench

mutants:
	signoff run signoff/pemba_ceg.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff/pemba_ceg.mutants

xcheck:
	scripts/xcheck.sh

slots:
	scripts/check_slots.sh

# what CI runs on every landing
ci:
	scripts/ci.sh

# own checks of the routed levels
CHECKS_STREAM_ODB ?= $(STREAM_RESULTS)/6_final.odb
CHECKS_TOP_ODB ?= $(TOP_BUILD)/6_final.odb
CHECKS_STREAM_SIGNOFF ?= build/signoff/ceg_stream
CHECKS_TOP_SIGNOFF ?= build/signoff/pemba_ceg

.PHONY: scan-shift-stream scan-shift-top flat-timing flat-timing-early targets

scan-shift-stream:
	SCAN_SHIFT_DIR=build/checks/scan_shift_partition scripts/scan_shift.sh $(CHECKS_STREAM_ODB)

scan-shift-top:
	SCAN_SHIFT_DIR=build/checks/scan_shift_top scripts/scan_shift.sh $(CHECKS_TOP_ODB) $(CHECKS_STREAM_ODB)

flat-timing:
	FLAT_DIR=build/checks/flat_timing scripts/flat_timing.sh $(CHECKS_TOP_SIGNOFF)/layout/final.v \
		$(CHECKS_STREAM_SIGNOFF)/layout/final.v $(CHECKS_TOP_SIGNOFF)/parasitics $(CHECKS_STREAM_SIGNOFF)/parasitics

flat-timing-early:
	FLAT_DIR=build/checks/flat_timing_early scripts/flat_timing.sh --no-parasitics $(CHECKS_TOP_ODB) $(CHECKS_STREAM_ODB)

targets:
	scripts/check_targets.py --top $(CHECKS_TOP_ODB) --partition $(CHECKS_STREAM_ODB)
