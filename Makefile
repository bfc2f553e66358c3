# pemba-ceg: checks, flows and hand-off views of both levels
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CORES ?= 8

include flow/ceg_stream.mk
-include flow/pemba_ceg.mk
include flow/eco.mk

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

# PAM4 value mode ECO: a copy of the frozen sources with the patches of eco/ applied
ECO_SRC = build/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-src

eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl models model tb tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --fuzz=0 < $$patch || exit 1; \
	done

# the ECO copy's model tests and testbench
.PHONY: bench-eco
bench-eco: eco-src
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q tests/test_model.py
	signoff run signoff/pemba_ceg_eco.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/pemba_ceg_eco.bench

# Mutant 92 of the ECO partition (held_pam4 loaded in every cycle) against the
# ECO output stage, by an unbounded proof on the image. HELD_PAM4_LOAD gives
# another load, such as pam4_mode, which must fail.
HELD_PAM4_LOAD ?= pam4_c
FORMAL_BUILD = build/formal/held_pam4

.PHONY: prove-eco
prove-eco: eco-src
	rm -rf $(FORMAL_BUILD)
	mkdir -p $(FORMAL_BUILD)
	cp tests/formal/held_pam4.sby tests/formal/held_pam4_check.sv $(ECO_SRC)/rtl/ceg_output_stage.sv $(FORMAL_BUILD)/
	$(PYTHON) scripts/held_pam4_variant.py --load $(HELD_PAM4_LOAD) $(ECO_SRC)/rtl/ceg_output_stage.sv \
		$(FORMAL_BUILD)/ceg_output_stage_variant.sv
	cd $(FORMAL_BUILD) && sby -f held_pam4.sby > sby.log 2>&1; status=$$?; tail -n 4 sby.log; exit $$status

# what CI runs on every landing
ci:
	scripts/ci.sh

# own checks of the routed levels
CHECKS_STREAM_ODB ?= $(STREAM_RESULTS)/6_final.odb
CHECKS_TOP_ODB ?= $(TOP_BUILD)/6_final.odb
CHECKS_STREAM_SIGNOFF ?= build/signoff/ceg_stream
CHECKS_TOP_SIGNOFF ?= build/signoff/pemba_ceg
CHECKS_DIR ?= build/checks

.PHONY: scan-shift-stream scan-shift-top flat-timing flat-timing-early targets

scan-shift-stream:
	SCAN_SHIFT_DIR=$(CHECKS_DIR)/scan_shift_partition scripts/scan_shift.sh $(CHECKS_STREAM_ODB)

scan-shift-top:
	SCAN_SHIFT_DIR=$(CHECKS_DIR)/scan_shift_top scripts/scan_shift.sh $(CHECKS_TOP_ODB) $(CHECKS_STREAM_ODB)

flat-timing:
	FLAT_DIR=$(CHECKS_DIR)/flat_timing scripts/flat_timing.sh $(CHECKS_TOP_SIGNOFF)/layout/final.v \
		$(CHECKS_STREAM_SIGNOFF)/layout/final.v $(CHECKS_TOP_SIGNOFF)/parasitics $(CHECKS_STREAM_SIGNOFF)/parasitics

flat-timing-early:
	FLAT_DIR=build/checks/flat_timing_early scripts/flat_timing.sh --no-parasitics $(CHECKS_TOP_ODB) $(CHECKS_STREAM_ODB)

targets:
	scripts/check_targets.py --top $(CHECKS_TOP_ODB) --partition $(CHECKS_STREAM_ODB)

# Hand-off views of both levels, for the released design (the PAM4 ECO) and for the freeze beside
# it: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and pin order, with checksums.
HANDOFF = build/handoff
ECO_TOP_HANDOFF = $(ECO_TOP_BUILD)/handoff

.PHONY: handoff handoff-freeze handoff-release signoff signoff-levels signoff-checks
.PHONY: signoff-eco-levels signoff-eco-checks eco-touched

# $(call handoff_views,FOLDER,STREAM_VIEWS,STREAM_RESULTS,TOP_HANDOFF,TOP_BUILD)
define handoff_views
	rm -rf $(1) && mkdir -p $(1)/ceg_stream $(1)/pemba_ceg
	cp $(2)/ceg_stream.lef $(2)/ceg_stream_ss.lib $(2)/ceg_stream_tt.lib $(2)/ceg_stream_ff.lib \
		$(2)/ceg_stream.v $(2)/ceg_stream.spef $(2)/ceg_stream.sdc $(1)/ceg_stream/
	cp $(3)/6_final.gds $(1)/ceg_stream/ceg_stream.gds
	openroad -python -exit scripts/pin_order.py $(3)/6_final.odb $(1)/ceg_stream/ceg_stream_pins.txt
	cp $(4)/pemba_ceg.lef $(4)/pemba_ceg_ss.lib $(4)/pemba_ceg_tt.lib $(4)/pemba_ceg_ff.lib \
		$(4)/pemba_ceg.v $(4)/pemba_ceg.spef $(4)/pemba_ceg.sdc $(1)/pemba_ceg/
	cp $(5)/6_final.gds $(1)/pemba_ceg/pemba_ceg.gds
	openroad -python -exit scripts/pin_order.py $(5)/6_final.odb $(1)/pemba_ceg/pemba_ceg_pins.txt
	cd $(1) && sha256sum */* > SHA256SUMS
endef

handoff-freeze: pemba_ceg-handoff $(TOP_BUILD)/6_final.gds
	$(call handoff_views,$(HANDOFF)/freeze,$(STREAM_VIEWS),$(STREAM_RESULTS),$(TOP_HANDOFF),$(TOP_BUILD))

handoff-release:
	$(call handoff_views,$(HANDOFF)/release,$(ECO_STREAM_BUILD)/views,$(ECO_STREAM_RESULTS),$(ECO_TOP_HANDOFF),$(ECO_TOP_BUILD))

handoff: handoff-freeze handoff-release

# Every level from a clean checkout to GDS, the freeze and then its ECO, sign-off of all four
# configurations and the own checks. The partition's stages from the tree on rerun whatever their
# dates, so this always rebuilds it. The frozen top and the partition's ECO both start from the
# frozen partition and run side by side, and so do the sign-off of the freeze and of the ECO.
signoff:
	$(MAKE) ceg_stream-synth ceg_stream-floorplan ceg_stream-place ceg_stream-report ceg_stream-check
	$(MAKE) ceg_stream-cts
	$(MAKE) ceg_stream-grt ceg_stream-grt-report
	$(MAKE) ceg_stream-route
	$(MAKE) ceg_stream-final ceg_stream-final-report ceg_stream-final-image ceg_stream-check-final
	$(MAKE) ceg_stream-views
	$(MAKE) -j 2 signoff-top-freeze ceg_stream_eco
	$(MAKE) pemba_ceg_eco
	$(MAKE) handoff
	$(MAKE) -j 2 signoff-levels signoff-eco-levels
	$(MAKE) -j 2 -k signoff-checks signoff-eco-checks

.PHONY: signoff-top-freeze
signoff-top-freeze:
	$(MAKE) pemba_ceg-final pemba_ceg-handoff

# The top's levels check reads the partition's run, so the partition goes first. Each run is a
# release run, which runs every check and allows nothing open.
SIGNOFF_RUN = signoff run --release -j $(SIGNOFF_CORES)

signoff-levels:
	$(SIGNOFF_RUN) signoff/ceg_stream.toml --out $(CHECKS_STREAM_SIGNOFF)
	$(SIGNOFF_RUN) signoff/pemba_ceg.toml --out $(CHECKS_TOP_SIGNOFF)

signoff-eco-levels:
	$(SIGNOFF_RUN) signoff/ceg_stream_eco.toml --out build/signoff/ceg_stream_eco
	$(SIGNOFF_RUN) signoff/pemba_ceg_eco.toml --out build/signoff/pemba_ceg_eco

signoff-checks: scan-shift-stream scan-shift-top flat-timing targets

# the own checks on the ECO databases, the four-state check on the ECO RTL and the count of
# touched instances
signoff-eco-checks: eco-touched
	$(MAKE) CHECKS_STREAM_ODB=$(ECO_STREAM_RESULTS)/6_final.odb CHECKS_TOP_ODB=$(ECO_TOP_BUILD)/6_final.odb \
		CHECKS_STREAM_SIGNOFF=build/signoff/ceg_stream_eco CHECKS_TOP_SIGNOFF=build/signoff/pemba_ceg_eco \
		CHECKS_DIR=build/checks/eco signoff-checks
	XCHECK_DIR=build/checks/eco/xcheck XCHECK_RTL=$(ECO_SRC)/rtl scripts/xcheck.sh

eco-touched:
	openroad -python -exit scripts/eco_touched.py $(STREAM_RESULTS)/6_final.odb $(ECO_STREAM_RESULTS)/6_final.odb \
		--signoff build/signoff/ceg_stream_eco/report.json
