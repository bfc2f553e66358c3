# pemba-ceg: checks, flows and hand-off views of both levels
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CORES ?= 8

include flow/ceg_stream.mk
-include flow/pemba_ceg.mk
include flow/eco.mk
include flow/lp.mk
include flow/lp_checks.mk
include flow/lp_prove.mk
include flow/pemba_ceg_lp.mk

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
# The PAM4 patches first, then the configuration bridge's mend and its tests.
ECO_PATCHES = $(sort $(wildcard eco/pam4_*.patch)) $(sort $(wildcard eco/bridge_*.patch))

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

# The bridge's tests on a copy without its mend, where each must fail
BRIDGE_GUARD = build/eco/guard

.PHONY: bridge-guard
bridge-guard:
	$(MAKE) --no-print-directory ECO_SRC=$(BRIDGE_GUARD)/src \
		ECO_PATCHES='$(filter-out eco/bridge_rtl.patch,$(ECO_PATCHES))' eco-src > /dev/null
	scripts/bridge_guard.sh $(BRIDGE_GUARD)/src $(BRIDGE_GUARD)/work

# The pam4 run with monitors on two partitions' ports, which sign-off's bench may not have
PAM4_PORTS_RTL ?= $(ECO_SRC)/rtl

.PHONY: pam4-ports
pam4-ports: eco-src
	scripts/pam4_ports.sh $(ECO_SRC) build/eco/ports $(PAM4_PORTS_RTL)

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
CHECKS_TOP_SDC ?= $(TOP_FLOW)/pemba_ceg.sdc
CHECKS_DIR ?= build/checks

.PHONY: scan-shift-stream scan-shift-top flat-timing flat-timing-early targets

scan-shift-stream:
	SCAN_SHIFT_DIR=$(CHECKS_DIR)/scan_shift_partition scripts/scan_shift.sh $(CHECKS_STREAM_ODB)

scan-shift-top:
	SCAN_SHIFT_DIR=$(CHECKS_DIR)/scan_shift_top scripts/scan_shift.sh $(CHECKS_TOP_ODB) $(CHECKS_STREAM_ODB)

flat-timing:
	FLAT_DIR=$(CHECKS_DIR)/flat_timing FLAT_TOP_SDC=$(CHECKS_TOP_SDC) scripts/flat_timing.sh $(CHECKS_TOP_SIGNOFF)/layout/final.v \
		$(CHECKS_STREAM_SIGNOFF)/layout/final.v $(CHECKS_TOP_SIGNOFF)/parasitics $(CHECKS_STREAM_SIGNOFF)/parasitics

flat-timing-early:
	FLAT_DIR=build/checks/flat_timing_early scripts/flat_timing.sh --no-parasitics $(CHECKS_TOP_ODB) $(CHECKS_STREAM_ODB)

targets:
	scripts/check_targets.py --top $(CHECKS_TOP_ODB) --partition $(CHECKS_STREAM_ODB) --top-sdc $(CHECKS_TOP_SDC)

# Hand-off views of both levels, for the released design (the PAM4 ECO) and for the freeze beside
# it: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and pin order, with checksums. Every
# view is written anew from the final databases, so that two runs can be compared. The partition's
# views must equal those that the top was built on.
HANDOFF = build/handoff
HANDOFF_AGAIN = build/handoff_again

.PHONY: handoff handoff-freeze handoff-release handoff-again views-check signoff signoff-levels
.PHONY: signoff-checks signoff-eco-levels signoff-eco-checks eco-touched

handoff_openroad = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEWS_DIR=$(abspath $(1)) BUILD_DIR=$(abspath $(2)) \
	TOP_FLOW_DIR=$(CURDIR)/$(TOP_FLOW) TOP_SDC=$(abspath $(4)) HANDOFF_DIR=$(abspath $(3)) \
	openroad -exit -no_init -threads $(TOP_CORES)

# $(call handoff_views,FOLDER,STREAM_MAKE,STREAM_VIEWS,STREAM_RESULTS,TOP_BUILD,TOP_SDC)
define handoff_views
	rm -rf $(1) $(1).work && mkdir -p $(1)/ceg_stream $(1)/pemba_ceg $(1).work
	$(2) STREAM_VIEWS=$(abspath $(1).work/ceg_stream) ceg_stream-views
	for view in ceg_stream.lef ceg_stream_ss.lib ceg_stream_tt.lib ceg_stream_ff.lib; do \
		cmp $(1).work/ceg_stream/$$view $(3)/$$view || exit 1; \
	done
	cp $(1).work/ceg_stream/ceg_stream.lef $(1).work/ceg_stream/ceg_stream_ss.lib $(1).work/ceg_stream/ceg_stream_tt.lib \
		$(1).work/ceg_stream/ceg_stream_ff.lib $(1).work/ceg_stream/ceg_stream.v $(1)/ceg_stream/
	$(PYTHON) scripts/reproducible_view.py $(1).work/ceg_stream/ceg_stream.spef $(1)/ceg_stream/ceg_stream.spef
	$(PYTHON) scripts/reproducible_view.py $(1).work/ceg_stream/ceg_stream.sdc $(1)/ceg_stream/ceg_stream.sdc
	$(PYTHON) scripts/reproducible_view.py $(4)/6_final.gds $(1)/ceg_stream/ceg_stream.gds
	openroad -python -exit scripts/pin_order.py $(4)/6_final.odb $(1)/ceg_stream/ceg_stream_pins.txt
	$(call handoff_openroad,$(3),$(5),$(1).work/pemba_ceg,$(6)) $(TOP_FLOW)/handoff.tcl > $(1).work/handoff.log 2>&1
	cp $(1).work/pemba_ceg/pemba_ceg.lef $(1).work/pemba_ceg/pemba_ceg.v $(1)/pemba_ceg/
	$(PYTHON) scripts/reproducible_view.py $(1).work/pemba_ceg/pemba_ceg.spef $(1)/pemba_ceg/pemba_ceg.spef
	$(PYTHON) scripts/reproducible_view.py $(1).work/pemba_ceg/pemba_ceg.sdc $(1)/pemba_ceg/pemba_ceg.sdc
	$(PYTHON) scripts/reproducible_view.py $(5)/6_final.gds $(1)/pemba_ceg/pemba_ceg.gds
	openroad -python -exit scripts/pin_order.py $(5)/6_final.odb $(1)/pemba_ceg/pemba_ceg_pins.txt
	scripts/views.sh write $(1) $(1).work/views
	cd $(1) && sha256sum */* > SHA256SUMS
endef

handoff-freeze:
	$(call handoff_views,$(HANDOFF)/freeze,$(MAKE),$(STREAM_VIEWS),$(STREAM_RESULTS),$(TOP_BUILD),$(TOP_SDC))

handoff-release:
	$(call handoff_views,$(HANDOFF)/release,$(ECO_STREAM_MAKE),$(ECO_STREAM_BUILD)/views,$(ECO_STREAM_RESULTS),$(ECO_TOP_BUILD),$(ECO_TOP_SDC))

handoff: handoff-freeze handoff-release

# a second hand-off from the same databases, which must give the same checksums
handoff-again:
	$(MAKE) HANDOFF=$(HANDOFF_AGAIN) handoff
	cmp $(HANDOFF)/freeze/SHA256SUMS $(HANDOFF_AGAIN)/freeze/SHA256SUMS
	cmp $(HANDOFF)/release/SHA256SUMS $(HANDOFF_AGAIN)/release/SHA256SUMS
	@echo "handoff-again: PASS, the checksums of both hand-offs are equal"

# both levels' views against the timing of the same context, at every corner
# The freeze's top reaches its transmit outputs through long wires from the R4 flops' output
# buffers, which a view can carry only as the pins' capacitance, so that group gets 4 ps there.
views-check:
	scripts/views.sh check $(HANDOFF)/release build/checks/views/release
	scripts/views.sh check $(HANDOFF)/freeze build/checks/views/freeze tx_out=4

# Every level from a clean checkout to GDS, the freeze and then the release, sign-off of all four
# configurations and the own checks. The partition's stages from the tree on rerun whatever their
# dates, so this always rebuilds it. The frozen top runs beside the release's partition ECO and
# top, which both follow the frozen partition, and the sign-off of the freeze runs beside the
# release's.
signoff:
	$(MAKE) ceg_stream-synth ceg_stream-floorplan ceg_stream-place ceg_stream-report ceg_stream-check
	$(MAKE) ceg_stream-cts
	$(MAKE) ceg_stream-grt ceg_stream-grt-report
	$(MAKE) ceg_stream-route
	$(MAKE) ceg_stream-final ceg_stream-final-report ceg_stream-final-image ceg_stream-check-final
	$(MAKE) ceg_stream-views
	$(MAKE) -j 2 signoff-top-freeze signoff-release-build
	$(MAKE) handoff
	$(MAKE) -j 2 signoff-levels signoff-eco-levels
	$(MAKE) -j 2 -k signoff-checks signoff-eco-checks views-check handoff-again

.PHONY: signoff-top-freeze signoff-release-build
signoff-top-freeze:
	$(MAKE) pemba_ceg-final

signoff-release-build:
	$(MAKE) ceg_stream_eco
	$(MAKE) pemba_ceg_eco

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

# the own checks on the ECO databases, the four-state check and the pam4 run with port monitors
# on the ECO RTL, the bridge's tests on the spine without its mend, and the count of touched
# instances
signoff-eco-checks: eco-touched bridge-guard
	$(MAKE) CHECKS_STREAM_ODB=$(ECO_STREAM_RESULTS)/6_final.odb CHECKS_TOP_ODB=$(ECO_TOP_BUILD)/6_final.odb \
		CHECKS_STREAM_SIGNOFF=build/signoff/ceg_stream_eco CHECKS_TOP_SIGNOFF=build/signoff/pemba_ceg_eco \
		CHECKS_TOP_SDC=$(ECO_TOP_SDC) \
		CHECKS_DIR=build/checks/eco signoff-checks
	XCHECK_DIR=build/checks/eco/xcheck XCHECK_RTL=$(ECO_SRC)/rtl scripts/xcheck.sh
	scripts/pam4_ports.sh $(ECO_SRC) build/checks/eco/pam4_ports

eco-touched:
	openroad -python -exit scripts/eco_touched.py $(STREAM_RESULTS)/6_final.odb $(ECO_STREAM_RESULTS)/6_final.odb \
		--signoff build/signoff/ceg_stream_eco/report.json
