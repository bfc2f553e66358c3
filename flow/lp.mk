# Release 1.1 partition, included from the top Makefile
# The released function (the frozen sources with the PAM4 patches) built from synthesis through
# the partition flow. Its sources are a copy of their own, so that later changes for power stay
# apart from release 1.0.1's.

LP_SRC = build/lp/src
LP_PATCHES = $(ECO_PATCHES)
LP_STREAM_BUILD ?= build/ceg_stream_lp
LP_STREAM_RESULTS = $(LP_STREAM_BUILD)/results/asap7/ceg_stream/base
LP_STREAM_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/ceg_stream_lp.json)
LP_STREAM_MAKE = $(MAKE) -j1 --no-print-directory STREAM_BUILD=$(LP_STREAM_BUILD) STREAM_RTL='$(LP_STREAM_RTL)'

.PHONY: lp-src ceg_stream_lp ceg_stream_lp-synth ceg_stream_lp-place ceg_stream_lp-route ceg_stream_lp-final
.PHONY: ceg_stream_lp-pins bench-lp ceg_stream_lp-early

lp-src:
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r rtl models model tb tests $(LP_SRC)/
	for patch in $(LP_PATCHES); do \
		patch -d $(LP_SRC) -p1 --no-backup-if-mismatch --fuzz=0 < $$patch || exit 1; \
	done

# the testbench on this copy, and its constraints on the synthesized netlist
bench-lp: lp-src
	signoff run signoff/ceg_stream_lp.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/ceg_stream_lp.bench

ceg_stream_lp-early:
	signoff run signoff/ceg_stream_lp.toml -j $(STREAM_CORES) --early $(LP_STREAM_RESULTS)/1_2_yosys.v \
		--out $(LP_STREAM_BUILD)/signoff_early

ceg_stream_lp-synth: lp-src
	$(LP_STREAM_MAKE) ceg_stream-synth

ceg_stream_lp-place:
	$(LP_STREAM_MAKE) ceg_stream-floorplan ceg_stream-place ceg_stream-report ceg_stream-check

ceg_stream_lp-route:
	$(LP_STREAM_MAKE) ceg_stream-cts
	$(LP_STREAM_MAKE) ceg_stream-grt ceg_stream-grt-report
	$(LP_STREAM_MAKE) ceg_stream-route

# Release 1.1 holds utilization to the specification's 48 to 52%, as the ECO does, where the
# freeze's own check stops at 50%.
ceg_stream_lp-final:
	$(LP_STREAM_MAKE) ceg_stream-final ceg_stream-final-report ceg_stream-final-image
	python3 scripts/check_floorplan.py $(LP_STREAM_RESULTS)/6_final.odb flow/ceg_stream/config.mk --routed --eco
	$(LP_STREAM_MAKE) ceg_stream-views

# outline, pins and pin order against the released partition, the tables' first lines aside, which
# name their database
ceg_stream_lp-pins:
	openroad -python -exit scripts/pin_order.py $(ECO_STREAM_RESULTS)/6_final.odb $(LP_STREAM_BUILD)/released_pins.txt
	openroad -python -exit scripts/pin_order.py $(LP_STREAM_RESULTS)/6_final.odb $(LP_STREAM_BUILD)/pins.txt
	python3 scripts/compare_lef.py $(ECO_STREAM_BUILD)/views/ceg_stream.lef $(LP_STREAM_BUILD)/views/ceg_stream.lef
	diff <(tail -n +2 $(LP_STREAM_BUILD)/released_pins.txt) <(tail -n +2 $(LP_STREAM_BUILD)/pins.txt)
	@echo "ceg_stream_lp-pins: PASS, outline, pins and pin order equal the released partition's"

ceg_stream_lp: ceg_stream_lp-synth
	$(MAKE) ceg_stream_lp-place
	$(MAKE) ceg_stream_lp-route
	$(MAKE) ceg_stream_lp-final
	$(MAKE) ceg_stream_lp-pins

# power, clock network and hold buffers of the released levels and of this partition
.PHONY: power-analysis power-analysis-lp
ANALYSIS = build/analysis

power-analysis:
	scripts/power_analysis.sh partition $(ECO_STREAM_RESULTS)/6_final.odb build/signoff/ceg_stream_eco \
		$(ANALYSIS)/ceg_stream_eco
	scripts/power_analysis.sh top $(ECO_TOP_BUILD)/6_final.odb build/signoff/pemba_ceg_eco $(ANALYSIS)/pemba_ceg_eco \
		build/signoff/ceg_stream_eco $(ECO_STREAM_BUILD)/views

power-analysis-lp:
	scripts/power_analysis.sh partition $(LP_STREAM_RESULTS)/6_final.odb build/signoff/ceg_stream_lp \
		$(ANALYSIS)/ceg_stream_lp

# Sign-off of this partition, its flat timing in the released top's four placed contexts, which need
# the released top's sign-off run, and its power breakdown.
.PHONY: signoff-lp
signoff-lp:
	signoff run -j $(SIGNOFF_CORES) signoff/ceg_stream_lp.toml --out build/signoff/ceg_stream_lp
	FLAT_DIR=build/checks/lp/flat_timing scripts/flat_timing.sh build/signoff/pemba_ceg_eco/layout/final.v \
		build/signoff/ceg_stream_lp/layout/final.v build/signoff/pemba_ceg_eco/parasitics \
		build/signoff/ceg_stream_lp/parasitics
	$(MAKE) power-analysis-lp
