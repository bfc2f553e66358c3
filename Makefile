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

# hand-off views of both levels: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC
HANDOFF = build/handoff

.PHONY: handoff signoff signoff-levels signoff-checks

handoff: pemba_ceg-handoff $(TOP_BUILD)/6_final.gds
	@mkdir -p $(HANDOFF)/ceg_stream $(HANDOFF)/pemba_ceg
	cp $(STREAM_VIEWS)/ceg_stream.lef $(STREAM_VIEWS)/ceg_stream_ss.lib $(STREAM_VIEWS)/ceg_stream_tt.lib \
		$(STREAM_VIEWS)/ceg_stream_ff.lib $(STREAM_VIEWS)/ceg_stream.v $(STREAM_VIEWS)/ceg_stream.spef \
		$(STREAM_VIEWS)/ceg_stream.sdc $(HANDOFF)/ceg_stream/
	cp $(STREAM_RESULTS)/6_final.gds $(HANDOFF)/ceg_stream/ceg_stream.gds
	cp $(TOP_HANDOFF)/pemba_ceg.lef $(TOP_HANDOFF)/pemba_ceg_ss.lib $(TOP_HANDOFF)/pemba_ceg_tt.lib \
		$(TOP_HANDOFF)/pemba_ceg_ff.lib $(TOP_HANDOFF)/pemba_ceg.v $(TOP_HANDOFF)/pemba_ceg.spef \
		$(TOP_HANDOFF)/pemba_ceg.sdc $(HANDOFF)/pemba_ceg/
	cp $(TOP_BUILD)/6_final.gds $(HANDOFF)/pemba_ceg/pemba_ceg.gds
	cd $(HANDOFF) && sha256sum */* > SHA256SUMS

# Every level from a clean checkout to GDS, then sign-off of both levels and the own checks. The
# partition's stages from the tree on rerun whatever their dates, so this always rebuilds it.
signoff:
	$(MAKE) ceg_stream-synth ceg_stream-floorplan ceg_stream-place ceg_stream-report ceg_stream-check
	$(MAKE) ceg_stream-cts
	$(MAKE) ceg_stream-grt ceg_stream-grt-report
	$(MAKE) ceg_stream-route
	$(MAKE) ceg_stream-final ceg_stream-final-report ceg_stream-final-image ceg_stream-check-final
	$(MAKE) ceg_stream-views
	$(MAKE) pemba_ceg-final handoff
	$(MAKE) signoff-levels
	$(MAKE) -k signoff-checks

# The top's levels check reads the partition's run, so the partition goes first.
signoff-levels:
	signoff run signoff/ceg_stream.toml -j $(SIGNOFF_CORES) --out $(CHECKS_STREAM_SIGNOFF)
	signoff run signoff/pemba_ceg.toml -j $(SIGNOFF_CORES) --out $(CHECKS_TOP_SIGNOFF)

signoff-checks: scan-shift-stream scan-shift-top flat-timing targets
