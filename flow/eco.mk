# PAM4 value mode ECO of both levels, included from the top Makefile
# The ECO starts from the frozen partition's routed database and keeps its outline, pins and
# macros. Its own build folder holds the synthesized ECO RTL, the patched database and the views.

ECO_STREAM_BUILD ?= build/ceg_stream_eco
ECO_STREAM_RESULTS = $(ECO_STREAM_BUILD)/results/asap7/ceg_stream/base
ECO_STREAM_REPORTS = $(ECO_STREAM_BUILD)/reports/asap7/ceg_stream/base
ECO_STREAM_LOGS = $(ECO_STREAM_BUILD)/logs/asap7/ceg_stream/base
ECO_STREAM_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/ceg_stream_eco.json)

# The partition's stage targets, on the ECO folder and sources. They are run one after another
# even under make -j, since they follow each other without file dependencies.
ECO_STREAM_MAKE = $(MAKE) -j1 --no-print-directory STREAM_BUILD=$(ECO_STREAM_BUILD) STREAM_RTL='$(ECO_STREAM_RTL)'

.PHONY: ceg_stream_eco-synth ceg_stream_eco-patch ceg_stream_eco-final ceg_stream_eco-views ceg_stream_eco
.PHONY: ceg_stream-eco-run

# The synthesized ECO RTL is what equivalence compares the patched netlist with.
ceg_stream_eco-synth: eco-src
	$(ECO_STREAM_MAKE) ceg_stream-synth

# netlist patch, placement of the new cells, incremental route and fill
ceg_stream_eco-patch:
	@mkdir -p $(ECO_STREAM_RESULTS)
	cp $(STREAM_RESULTS)/6_final.odb $(ECO_STREAM_RESULTS)/5_3_eco_start.odb
	cp $(STREAM_RESULTS)/6_final.sdc $(ECO_STREAM_RESULTS)/5_3_eco_start.sdc
	cp $(STREAM_RESULTS)/6_final.spef $(ECO_STREAM_RESULTS)/5_3_eco_start.spef
	$(ECO_STREAM_MAKE) STREAM_CORES=$(STREAM_ROUTE_CORES) ceg_stream-eco-run
	cp $(ECO_STREAM_RESULTS)/5_3_eco_start.sdc $(ECO_STREAM_RESULTS)/5_route.sdc
	# the final records read the detailed route's marker counts from the route log
	cp $(ECO_STREAM_LOGS)/5_eco.log $(ECO_STREAM_LOGS)/5_2_route.log

ceg_stream-eco-run:
	$(STREAM_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ceg_stream_eco/eco.tcl RUN_LOG_NAME_STEM=5_eco

# final database, GDS, records and picture, as in the frozen flow
ceg_stream_eco-final:
	$(ECO_STREAM_MAKE) ceg_stream-final ceg_stream-final-report ceg_stream-final-image
	python3 scripts/check_floorplan.py $(ECO_STREAM_RESULTS)/6_final.odb flow/ceg_stream/config.mk --routed --eco

ceg_stream_eco-views:
	$(ECO_STREAM_MAKE) ceg_stream-views

ceg_stream_eco: ceg_stream_eco-synth
	$(MAKE) ceg_stream_eco-patch
	$(MAKE) ceg_stream_eco-final
	$(MAKE) ceg_stream_eco-views

# The release's top is a new run of the frozen top's flow, from synthesis of the ECO copy, around
# the ECO partition's views. Its spine carries the configuration bridge's mend (eco/bridge_rtl.patch),
# and its constraints time hresetn as an AHB-Lite input. The floorplan, pins and partition places
# come from the same scripts as the freeze's, which the sign-off's frozen check holds them to.
# The slave's one register on hresetn samples a fall that may come at any time, so no scan chain may
# end on it, like a synchronizer's first stage. Its port buffers stand at their pins, where the
# hand-off views can time them.
ECO_TOP_BUILD ?= build/pemba_ceg_eco
ECO_TOP_SYNCHRONIZERS = u_ahb_slave.fabric_rst_n*
ECO_TOP_SDC = flow/pemba_ceg_eco/pemba_ceg.sdc
ECO_TOP_PORT_BUFFERS = flow/pemba_ceg_eco/port_buffers.tcl
ECO_TOP_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/pemba_ceg_eco.json)
ECO_TOP_MAKE = $(MAKE) --no-print-directory TOP_BUILD=$(ECO_TOP_BUILD) TOP_RTL='$(ECO_TOP_RTL)' TOP_SDC=$(ECO_TOP_SDC) \
	SCAN_SYNCHRONIZERS='$(ECO_TOP_SYNCHRONIZERS)' TOP_PORT_BUFFERS=$(ECO_TOP_PORT_BUFFERS) \
	STREAM_VIEWS=$(ECO_STREAM_BUILD)/views STREAM_FINAL=$(ECO_STREAM_RESULTS) STREAM_GDS=$(ECO_STREAM_RESULTS)/6_final.gds

.PHONY: pemba_ceg_eco-synth pemba_ceg_eco-final pemba_ceg_eco-early pemba_ceg_eco

pemba_ceg_eco-synth: eco-src
	$(ECO_TOP_MAKE) pemba_ceg-synth

# The ECO partition must keep the frozen partition's abstract, which the top's floorplan is made for.
pemba_ceg_eco-final:
	python3 scripts/compare_lef.py $(STREAM_VIEWS)/ceg_stream.lef $(ECO_STREAM_BUILD)/views/ceg_stream.lef
	$(ECO_TOP_MAKE) pemba_ceg-final

# constraints and netlist checks of the release's top on its synthesized netlist, with the trial views
# of the placed frozen partition, for CI
pemba_ceg_eco-early:
	signoff run signoff/pemba_ceg_eco.toml --early $(ECO_TOP_BUILD)/1_synth.v -D views=$(TRIAL_VIEWS) \
		--out $(ECO_TOP_BUILD)/signoff_early

pemba_ceg_eco: pemba_ceg_eco-synth
	$(MAKE) pemba_ceg_eco-final
