# Release 1.1 partition, included from the top Makefile
# The released function (the frozen sources with the PAM4 patches) built from synthesis through
# the partition flow. Its sources are a copy of their own, so that later changes for power stay
# apart from release 1.0.1's.

LP_SRC = build/lp/src
LP_PATCHES = $(ECO_PATCHES)
LP_RTL_PATCHES ?= $(sort $(wildcard lp/*.patch))
LP_STREAM_BUILD ?= build/ceg_stream_lp
LP_STREAM_RESULTS = $(LP_STREAM_BUILD)/results/asap7/ceg_stream/base
LP_STREAM_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/ceg_stream_lp.json)
LP_STREAM_MAKE = $(MAKE) -j1 --no-print-directory STREAM_BUILD=$(LP_STREAM_BUILD) STREAM_RTL='$(LP_STREAM_RTL)' \
	STREAM_CONFIG=flow/ceg_stream_lp/config.mk

.PHONY: lp-src lp-src-guard ceg_stream_lp ceg_stream_lp-synth ceg_stream_lp-place ceg_stream_lp-route
.PHONY: ceg_stream_lp-final bench-lp ceg_stream_lp-early

# The ECO copy's sources with the PAM4 patches, then the release 1.1 patches, which may change the
# RTL only. The testbench, models and cases must stay equal to the ECO copy's.
lp-src: eco-src
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(ECO_SRC)/. $(LP_SRC)/
	for patch in $(LP_RTL_PATCHES); do \
		python3 scripts/patch_paths.py --only rtl/ $$patch || exit 1; \
		patch -d $(LP_SRC) -p1 --no-backup-if-mismatch --fuzz=0 < $$patch || exit 1; \
	done
	for folder in tb models tests/cases; do \
		diff -r $(ECO_SRC)/$$folder $(LP_SRC)/$$folder || exit 1; \
	done

# lp-src must refuse a patch to the testbench
lp-src-guard:
	@mkdir -p build/lp/guard
	cp tb/pemba_ceg_tb.sv build/lp/guard/pemba_ceg_tb.sv
	echo "// changed" >> build/lp/guard/pemba_ceg_tb.sv
	cd build/lp/guard && diff -u --label a/tb/pemba_ceg_tb.sv --label b/tb/pemba_ceg_tb.sv \
		$(CURDIR)/tb/pemba_ceg_tb.sv pemba_ceg_tb.sv > tb.patch; test $$? -eq 1
	if $(MAKE) --no-print-directory lp-src LP_SRC=build/lp/guard/src \
		LP_RTL_PATCHES=build/lp/guard/tb.patch > build/lp/guard/lp-src.log 2>&1; then \
		echo "lp-src-guard: FAIL, a patch to tb/ was applied"; exit 1; fi
	grep -q "patch_paths.py: build/lp/guard/tb.patch changes tb/pemba_ceg_tb.sv" build/lp/guard/lp-src.log
	@echo "lp-src-guard: PASS, lp-src refused a patch to tb/"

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

ceg_stream_lp: ceg_stream_lp-synth
	$(MAKE) ceg_stream_lp-place
	$(MAKE) ceg_stream_lp-route
	$(MAKE) ceg_stream_lp-final

# power, clock network and hold buffers of the released levels and of this partition
.PHONY: power-analysis power-analysis-lp
ANALYSIS = build/analysis

power-analysis:
	scripts/power_analysis.sh partition $(ECO_STREAM_RESULTS)/6_final.odb build/signoff/ceg_stream_eco \
		$(ANALYSIS)/ceg_stream_eco
	TOP_SDC=$(ECO_TOP_SDC) scripts/power_analysis.sh top $(ECO_TOP_BUILD)/6_final.odb build/signoff/pemba_ceg_eco \
		$(ANALYSIS)/pemba_ceg_eco \
		build/signoff/ceg_stream_eco $(ECO_STREAM_BUILD)/views

power-analysis-lp:
	scripts/power_analysis.sh partition $(LP_STREAM_RESULTS)/6_final.odb build/signoff/ceg_stream_lp \
		$(ANALYSIS)/ceg_stream_lp

# Release 1.1 from a clean checkout: both levels from synthesis to GDS and their hand-off views,
# sign-off of both with the release bars (the partition first, since the top reads its run), the
# proofs of the RTL changes and the own checks. The floors of release 1.1 are +20 ps of setup at SS
# and +1.6 ps of hold at FF flat, and +4.6 ps of hold at FF in the partition alone.
.PHONY: signoff-lp signoff-lp-levels signoff-lp-checks signoff-lp-flat
LP_SIGNOFF_STREAM = build/signoff/ceg_stream_lp
LP_SIGNOFF_TOP = build/signoff/pemba_ceg_lp

signoff-lp:
	$(MAKE) ceg_stream_lp
	$(MAKE) pemba_ceg_lp
	$(MAKE) handoff-lp
	$(MAKE) signoff-lp-levels
	$(MAKE) -k signoff-lp-checks

signoff-lp-levels:
	$(SIGNOFF_RUN) signoff/ceg_stream_lp.toml --out $(LP_SIGNOFF_STREAM)
	$(SIGNOFF_RUN) signoff/pemba_ceg_lp.toml --out $(LP_SIGNOFF_TOP)

# The top's transmit outputs are reached through long wires from the R4 flops' output buffers, as
# at the freeze, so that group of its views gets 4 ps.
signoff-lp-checks: signoff-lp-flat insertion-check prove-lp prove-lp-faults power-phases
	scripts/views.sh check $(HANDOFF)/lp build/checks/views/lp tx_out=4
	$(PYTHON) scripts/check_floors.py $(LP_SIGNOFF_STREAM)/report.json

# scan shift, flat timing with the floors, and the targets, on the release 1.1 databases
signoff-lp-flat:
	FLAT_SETUP_FLOOR_PS=20 FLAT_HOLD_FLOOR_PS=1.6 $(MAKE) CHECKS_STREAM_ODB=$(LP_STREAM_RESULTS)/6_final.odb \
		CHECKS_TOP_ODB=$(LP_TOP_BUILD)/6_final.odb CHECKS_STREAM_SIGNOFF=$(LP_SIGNOFF_STREAM) \
		CHECKS_TOP_SIGNOFF=$(LP_SIGNOFF_TOP) CHECKS_TOP_SDC=$(ECO_TOP_SDC) CHECKS_DIR=build/checks/lp signoff-checks
