# Release 1.1 RTL proofs, included from the top Makefile. Every unit that the lp/ patches change is
# proved equal at its ports to the released unit of the ECO copy, and every miter must find the
# fault planted in its own copy of the unit.

LP_FORMAL = build/formal_lp
LP_MITERS = table_ram fifo_ram hist_ram place_ring

# the unit's files, whose modules the released copy renames, its macro model and its fault
LP_UNITS_table_ram = ceg_table_ram
LP_UNITS_fifo_ram = ceg_fifo_ram
LP_UNITS_hist_ram = ceg_hist_ram
LP_UNITS_place_ring = ceg_place_ring ceg_place_window ceg_place_search ceg_place_pick ceg_place_mark \
	ceg_place_first_group ceg_place_first_one

LP_MODEL_table_ram = fakeram7_64x28
LP_MODEL_fifo_ram = fakeregfile_128x64
LP_MODEL_hist_ram = fakeregfile_64x64

LP_FAULT_table_ram = table_gate_on_write
LP_FAULT_fifo_ram = fifo_read_gate_on_write
LP_FAULT_hist_ram = hist_write_gate_on_read
LP_FAULT_place_ring = ring_gate_without_loaded

# The ring is also proved with three codewords in flight, a value that the partition does not use.
LP_TASKS_place_ring = proof proof_gap

LP_PROOF_TARGETS = $(addprefix prove-lp-,$(LP_MITERS))
LP_FAULT_TARGETS = $(addprefix prove-lp-fault-,$(LP_MITERS))

.PHONY: prove-lp prove-lp-faults $(LP_PROOF_TARGETS) $(LP_FAULT_TARGETS)

# miter folder: the sby file and miter, the changed unit from the release 1.1 copy and the renamed
# released unit from the ECO copy
define lp_miter_folder
	rm -rf $(1)
	mkdir -p $(1)
	cp tests/formal/lp_$(2).sby tests/formal/lp_$(2)_miter.sv tests/formal/lp_icg_model.sv \
		tests/formal/lp_initial_step.v $(1)/
	cp $(LP_SRC)/rtl/ceg_clock_gate.sv $(foreach unit,$(LP_UNITS_$(2)),$(LP_SRC)/rtl/$(unit).sv) $(1)/
	$(if $(LP_MODEL_$(2)),cp $(LP_SRC)/models/$(LP_MODEL_$(2)).sv $(1)/)
	$(PYTHON) scripts/lp_miter.py released --out $(1) $(foreach unit,$(LP_UNITS_$(2)),$(ECO_SRC)/rtl/$(unit).sv)
endef

prove-lp: $(LP_PROOF_TARGETS)
	@echo "prove-lp: PASS, $(words $(LP_MITERS)) units equal the released ones at their ports"

prove-lp-faults: $(LP_FAULT_TARGETS)
	@echo "prove-lp-faults: PASS, $(words $(LP_MITERS)) miters found their faults"

# A proof passes on sby's PASS alone, so a time-out, an undecided induction or an error fails.
$(LP_PROOF_TARGETS): prove-lp-%: lp-src
	$(call lp_miter_folder,$(LP_FORMAL)/$*,$*)
	cd $(LP_FORMAL)/$* && for task in $(or $(LP_TASKS_$*),proof); do \
		sby -f lp_$*.sby $$task > $$task.log 2>&1; status=$$?; tail -n 3 $$task.log; \
		if [ $$status -eq 0 ] && grep -q "^PASS" lp_$*_$$task/status; then echo "prove-lp-$* $$task: PASS"; \
		else echo "prove-lp-$* $$task: FAIL, see $(LP_FORMAL)/$*/$$task.log"; exit 1; fi; \
	done

# A fault passes only on a counterexample to a port assertion of the miter.
$(LP_FAULT_TARGETS): prove-lp-fault-%: lp-src
	$(call lp_miter_folder,$(LP_FORMAL)/$*_fault,$*)
	$(PYTHON) scripts/lp_miter.py fault $(LP_FAULT_$*) $(LP_SRC)/rtl/$(firstword $(LP_UNITS_$*)).sv \
		$(LP_FORMAL)/$*_fault/$(firstword $(LP_UNITS_$*)).sv
	cd $(LP_FORMAL)/$*_fault && sby -f lp_$*.sby fault > fault.log 2>&1; tail -n 3 fault.log; \
		if grep -q "^FAIL" lp_$*_fault/status && grep -q "summary:   failed assertion lp_$*_miter\." fault.log; then \
			echo "prove-lp-fault-$*: PASS, $(LP_FAULT_$*) gives a counterexample"; \
		else echo "prove-lp-fault-$*: FAIL, $(LP_FAULT_$*) gives no counterexample"; exit 1; fi
