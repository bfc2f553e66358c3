# Own checks of release 1.1 against release 1.0.1, included from the top Makefile
LP_CHECKS = build/lp_checks

# frozen start layouts
# Release 1.1's [frozen] starts are DEFs with the outline, rows, tracks, pins and placed macros of
# release 1.0.1's routed levels, committed so that a clean checkout can run the check without the
# release build.
FROZEN_DIR ?= signoff/frozen
FROZEN_STREAM_ODB ?= $(ECO_STREAM_RESULTS)/6_final.odb
FROZEN_TOP_ODB ?= $(ECO_TOP_BUILD)/6_final.odb

.PHONY: frozen-defs frozen-defs-check

frozen-defs:
	@mkdir -p $(FROZEN_DIR)
	openroad -python -no_splash -exit scripts/frozen_def.py $(FROZEN_STREAM_ODB) $(FROZEN_DIR)/ceg_stream.def
	openroad -python -no_splash -exit scripts/frozen_def.py $(FROZEN_TOP_ODB) $(FROZEN_DIR)/pemba_ceg.def

frozen-defs-check:
	@mkdir -p $(LP_CHECKS)/frozen
	openroad -python -no_splash -exit scripts/frozen_def.py $(FROZEN_STREAM_ODB) $(LP_CHECKS)/frozen/ceg_stream.def
	openroad -python -no_splash -exit scripts/frozen_def.py $(FROZEN_TOP_ODB) $(LP_CHECKS)/frozen/pemba_ceg.def
	diff -q $(FROZEN_DIR)/ceg_stream.def $(LP_CHECKS)/frozen/ceg_stream.def
	diff -q $(FROZEN_DIR)/pemba_ceg.def $(LP_CHECKS)/frozen/pemba_ceg.def
	@echo "frozen-defs-check: PASS, $(FROZEN_DIR) holds the outline, pins and macros of both released levels"

# clock insertion at the top's pin
# The chip balances its tree to the insertion in the top's views, so release 1.1's top must keep
# release 1.0.1's mean insertion at clk and no wider spread.
INSERTION_VIEWS ?= build/handoff/lp/pemba_ceg
INSERTION_RELEASE = scripts/insertion_release.txt
INSERTION_RELEASE_VIEWS ?= $(HANDOFF)/release/pemba_ceg
INSERTION_GUARD = $(LP_CHECKS)/insertion

.PHONY: insertion-check insertion-check-guard

insertion-check:
	$(PYTHON) scripts/check_insertion.py $(INSERTION_RELEASE) $(INSERTION_VIEWS)

# The committed figures must be the release views', the release views must pass, and copies with
# every clk insertion 15 ps later must fail on the mean at every corner.
insertion-check-guard:
	rm -rf $(INSERTION_GUARD)
	mkdir -p $(INSERTION_GUARD)
	$(PYTHON) scripts/check_insertion.py --write $(INSERTION_RELEASE_VIEWS) $(INSERTION_GUARD)/release.txt
	diff $(INSERTION_RELEASE) $(INSERTION_GUARD)/release.txt
	$(PYTHON) scripts/check_insertion.py $(INSERTION_RELEASE) $(INSERTION_RELEASE_VIEWS)
	$(PYTHON) scripts/check_insertion.py --shift 15 $(INSERTION_RELEASE_VIEWS) $(INSERTION_GUARD)/shifted
	if $(PYTHON) scripts/check_insertion.py $(INSERTION_RELEASE) $(INSERTION_GUARD)/shifted > $(INSERTION_GUARD)/shifted.log; then \
		cat $(INSERTION_GUARD)/shifted.log; echo "insertion-check-guard: FAIL, views 15 ps later passed"; exit 1; fi
	cat $(INSERTION_GUARD)/shifted.log
	test $$(grep -c "FAIL, rise mean moved by more than 10 ps, fall mean moved by more than 10 ps$$" $(INSERTION_GUARD)/shifted.log) -eq 3
	@echo "insertion-check-guard: PASS, the release views pass and views 15 ps later fail at every corner"

# power while every stream is stopped
# The workload run configures all four streams before any of them starts, and release 1.1 keeps the
# ring from toggling in that state. PHASE_LP_ODB measures another database of ceg_stream_lp.
PHASE_TABLE = $(LP_CHECKS)/phases.txt
PHASE_LP_ODB ?=

.PHONY: power-phases

power-phases: lp-src
	rm -f $(PHASE_TABLE)
	$(PYTHON) scripts/phase_power.py signoff/ceg_stream_eco.toml --name ceg_stream_eco --table $(PHASE_TABLE)
	$(PYTHON) scripts/phase_power.py signoff/ceg_stream_lp.toml --name ceg_stream_lp --table $(PHASE_TABLE) \
		$(if $(PHASE_LP_ODB),--odb $(PHASE_LP_ODB))
	cat $(PHASE_TABLE)
