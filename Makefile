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
