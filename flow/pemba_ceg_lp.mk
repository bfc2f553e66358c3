# Release 1.1 top level, included from the top Makefile
#   make pemba_ceg_lp (or pemba_ceg_lp-synth, -floorplan, -place, -cts, -grt, -route, -final, -pins)
#   make handoff-lp

LP_TOP_BUILD ?= build/pemba_ceg_lp
LP_STREAM_VIEWS ?= build/ceg_stream_lp/views
LP_STREAM_RESULTS ?= build/ceg_stream_lp/results/asap7/ceg_stream/base
LP_TOP_FLOW = flow/pemba_ceg_lp
LP_TOP_LOGS = $(LP_TOP_BUILD)/logs
LP_TOP_REPORTS = $(LP_TOP_BUILD)/reports
LP_TOP_RECORDS = $(LP_TOP_BUILD)/records
LP_TOP_SYNTH = $(LP_TOP_BUILD)/synth/results/asap7/pemba_ceg/base
LP_TOP_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/pemba_ceg_lp.json)

# The chip's tree is balanced to release 1.0.1's insertion, so the trunk is sized from the released
# partition's views against the ones the top is built on.
LP_RELEASE_STREAM_VIEWS ?= $(ECO_STREAM_BUILD)/views

LP_TOP_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk \
	WORK_HOME=$(abspath $(LP_TOP_BUILD))/synth \
	NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	TOP_SDC=$(abspath $(ECO_TOP_SDC)) \
	TOP_RTL='$(abspath $(LP_TOP_RTL))'

lp_top_openroad = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	VIEWS_DIR=$(abspath $(LP_STREAM_VIEWS)) \
	RELEASE_VIEWS_DIR=$(abspath $(LP_RELEASE_STREAM_VIEWS)) \
	BUILD_DIR=$(abspath $(LP_TOP_BUILD)) \
	TOP_FLOW_DIR=$(CURDIR)/$(TOP_FLOW) \
	TOP_SDC=$(abspath $(ECO_TOP_SDC)) \
	SCAN_SYNCHRONIZERS='$(ECO_TOP_SYNCHRONIZERS)' \
	LP_FLOW_DIR=$(CURDIR)/$(LP_TOP_FLOW) \
	COMMON_FLOW_DIR=$(CURDIR)/flow/common \
	openroad -exit -no_init -threads $(1)
LP_TOP_OPENROAD = $(call lp_top_openroad,$(TOP_CORES))

LP_TOP_STAGE_DEPS = $(TOP_FLOW)/load.tcl $(ECO_TOP_SDC) $(LP_STREAM_VIEWS)/ceg_stream.lef \
	$(LP_STREAM_VIEWS)/ceg_stream_ss.lib
LP_TOP_CORNER_DEPS = $(LP_TOP_STAGE_DEPS) $(LP_STREAM_VIEWS)/ceg_stream_ff.lib

.PHONY: pemba_ceg_lp pemba_ceg_lp-synth pemba_ceg_lp-floorplan pemba_ceg_lp-place pemba_ceg_lp-cts
.PHONY: pemba_ceg_lp-grt pemba_ceg_lp-route pemba_ceg_lp-final pemba_ceg_lp-pins pemba_ceg_lp-clean

pemba_ceg_lp-synth: lp-src
	$(MAKE) --no-print-directory $(LP_TOP_BUILD)/1_synth.v
pemba_ceg_lp-floorplan: $(LP_TOP_BUILD)/2_3_pins.odb
pemba_ceg_lp-place: $(LP_TOP_BUILD)/3_place.odb
pemba_ceg_lp-cts: $(LP_TOP_BUILD)/4_cts.odb
pemba_ceg_lp-grt: $(LP_TOP_BUILD)/5_1_grt.odb
pemba_ceg_lp-route: $(LP_TOP_BUILD)/5_route.odb
pemba_ceg_lp-final: $(LP_TOP_BUILD)/6_final.gds $(foreach corner,ss ff,$(LP_TOP_REPORTS)/6_final_$(corner).rpt) \
	$(LP_TOP_REPORTS)/6_final.png

pemba_ceg_lp: pemba_ceg_lp-synth
	$(MAKE) --no-print-directory pemba_ceg_lp-final
	$(MAKE) --no-print-directory pemba_ceg_lp-pins

# synthesis, the partitions as black boxes
$(LP_TOP_BUILD)/1_synth.v: $(LP_TOP_RTL) designs/pemba_ceg_lp.json $(TOP_FLOW)/config.mk \
		$(TOP_FLOW)/synth_canonicalize.tcl $(ECO_TOP_SDC)
	@mkdir -p $(LP_TOP_LOGS)
	$(LP_TOP_ORFS) $(abspath $(LP_TOP_SYNTH))/1_2_yosys.v > $(LP_TOP_LOGS)/1_synth.log 2>&1
	cp $(LP_TOP_SYNTH)/1_2_yosys.v $@

# floorplan, power grid and pins, as released
$(LP_TOP_BUILD)/2_1_floorplan.odb: $(LP_TOP_BUILD)/1_synth.v $(TOP_FLOW)/floorplan.tcl flow/common/scan_swap.tcl \
		$(LP_TOP_STAGE_DEPS)
	$(LP_TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl > $(LP_TOP_LOGS)/2_1_floorplan.log 2>&1

$(LP_TOP_BUILD)/2_2_pdn.odb: $(LP_TOP_BUILD)/2_1_floorplan.odb $(TOP_FLOW)/pdn.tcl
	$(LP_TOP_OPENROAD) $(TOP_FLOW)/pdn.tcl > $(LP_TOP_LOGS)/2_2_pdn.log 2>&1

$(LP_TOP_BUILD)/2_3_pins.odb: $(LP_TOP_BUILD)/2_2_pdn.odb $(TOP_FLOW)/pins.tcl
	$(LP_TOP_OPENROAD) $(TOP_FLOW)/pins.tcl > $(LP_TOP_LOGS)/2_3_pins.log 2>&1

# placement, with the transmit bands at even steps
$(LP_TOP_BUILD)/3_place.odb: $(LP_TOP_BUILD)/2_3_pins.odb $(LP_TOP_FLOW)/place.tcl $(TOP_FLOW)/scan_stitch.tcl \
		flow/common/scan_util.tcl
	$(LP_TOP_OPENROAD) $(LP_TOP_FLOW)/place.tcl > $(LP_TOP_LOGS)/3_place.log 2>&1

# clock trees, trunk, partition taps and repair at SS and FF
$(LP_TOP_BUILD)/4_cts.odb: $(LP_TOP_BUILD)/3_place.odb $(LP_TOP_FLOW)/cts.tcl $(LP_TOP_FLOW)/lp_util.tcl $(TOP_FLOW)/clock_taps.tcl \
		$(LP_TOP_CORNER_DEPS) $(foreach corner,ss ff,$(LP_RELEASE_STREAM_VIEWS)/ceg_stream_$(corner).lib)
	@mkdir -p $(LP_TOP_RECORDS)
	$(LP_TOP_OPENROAD) $(LP_TOP_FLOW)/cts.tcl > $(LP_TOP_LOGS)/4_cts.log 2>&1

# global route and setup repair, with each congestion report of the log for the records
$(LP_TOP_BUILD)/5_1_grt.odb: $(LP_TOP_BUILD)/4_cts.odb $(LP_TOP_FLOW)/grt.tcl
	$(LP_TOP_OPENROAD) $(LP_TOP_FLOW)/grt.tcl > $(LP_TOP_LOGS)/5_1_grt.log 2>&1
	awk '/GRT-0096\] Final congestion report/ {show = 1} show {print} /^Total/ {show = 0}' \
		$(LP_TOP_LOGS)/5_1_grt.log > $(LP_TOP_RECORDS)/5_1_grt_congestion.txt
	test -s $(LP_TOP_RECORDS)/5_1_grt_congestion.txt

# detailed route
$(LP_TOP_BUILD)/5_route.odb: $(LP_TOP_BUILD)/5_1_grt.odb $(TOP_FLOW)/route.tcl
	$(call lp_top_openroad,$(TOP_ROUTE_CORES)) $(TOP_FLOW)/route.tcl > $(LP_TOP_LOGS)/5_2_route.log 2>&1
	@mkdir -p $(LP_TOP_RECORDS)
	test -f $(LP_TOP_REPORTS)/5_2_route_drc.rpt
	echo "detailed route violations after the last iteration: $$(grep -c '^violation type' $(LP_TOP_REPORTS)/5_2_route_drc.rpt)" \
		> $(LP_TOP_RECORDS)/5_2_route_drc.txt

# fill, final database, DEF, netlist and parasitics
$(LP_TOP_BUILD)/6_final.odb: $(LP_TOP_BUILD)/5_route.odb $(TOP_FLOW)/final.tcl $(TOP_FLOW)/edge_usage.py
	$(LP_TOP_OPENROAD) $(TOP_FLOW)/final.tcl > $(LP_TOP_LOGS)/6_final.log 2>&1
	python3 $(TOP_FLOW)/edge_usage.py $(LP_TOP_BUILD)/6_final.def $(LP_STREAM_VIEWS)/ceg_stream.lef \
		> $(LP_TOP_RECORDS)/6_final_edge_usage.txt

# GDS, merged with the partition's
LP_TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(LP_STREAM_VIEWS)/ceg_stream.lef
LP_TOP_GDS_INPUTS = $(foreach flavour,R L,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	$(LP_STREAM_RESULTS)/6_final.gds

$(LP_TOP_BUILD)/6_final.gds: $(LP_TOP_BUILD)/6_final.odb $(LP_STREAM_RESULTS)/6_final.gds $(LP_STREAM_VIEWS)/ceg_stream.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(LP_TOP_BUILD)/klayout.lyt --lef-files $(abspath $(LP_TOP_LEFS)) --reference-dir $(abspath $(LP_TOP_BUILD))
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=pemba_ceg -rd in_def=$(abspath $(LP_TOP_BUILD))/6_final.def \
		-rd in_files="$(abspath $(LP_TOP_GDS_INPUTS))" -rd seal_file= -rd out_file=$(abspath $@) \
		-rd tech_file=$(abspath $(LP_TOP_BUILD))/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(LP_TOP_LOGS)/6_gds.log 2>&1

# final reports, one corner and mode a session, with excerpts for the records
$(LP_TOP_REPORTS)/6_final_%.rpt: $(LP_TOP_BUILD)/6_final.odb $(TOP_FLOW)/final_report.tcl
	@mkdir -p $(LP_TOP_REPORTS) $(LP_TOP_RECORDS)
	for mode in func shift; do \
		REPORT_CORNER=$$(echo $* | tr a-z A-Z) REPORT_MODE=$$mode $(LP_TOP_OPENROAD) $(TOP_FLOW)/final_report.tcl \
			> $(LP_TOP_REPORTS)/6_final_$*_$$mode.rpt 2>&1 || exit 1; \
		awk '/^== timing/ || /^== utilization/ {show = 1} /^== clocks/ {show = 0} show && !/STA-1010/' \
			$(LP_TOP_REPORTS)/6_final_$*_$$mode.rpt > $(LP_TOP_RECORDS)/6_final_$*_$$mode.txt; \
	done
	cat $(LP_TOP_REPORTS)/6_final_$*_func.rpt $(LP_TOP_REPORTS)/6_final_$*_shift.rpt > $@

$(LP_TOP_REPORTS)/6_final.png: $(LP_TOP_BUILD)/6_final.odb $(TOP_FLOW)/image.tcl
	@mkdir -p $(LP_TOP_REPORTS)
	rm -f $@
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=6_final IMAGE_FILE=$(abspath $@) $(LP_TOP_OPENROAD) $(TOP_FLOW)/image.tcl \
		> $(LP_TOP_LOGS)/6_image.log 2>&1

# outline, pins and pin order against the released top, the tables' first lines aside, which name
# their database
pemba_ceg_lp-pins:
	openroad -python -exit scripts/pin_order.py $(ECO_TOP_BUILD)/6_final.odb $(LP_TOP_BUILD)/released_pins.txt
	openroad -python -exit scripts/pin_order.py $(LP_TOP_BUILD)/6_final.odb $(LP_TOP_BUILD)/pins.txt
	diff <(tail -n +2 $(LP_TOP_BUILD)/released_pins.txt) <(tail -n +2 $(LP_TOP_BUILD)/pins.txt)
	@echo "pemba_ceg_lp-pins: PASS, outline, pins and pin order equal the released top's"

pemba_ceg_lp-clean:
	rm -rf $(LP_TOP_BUILD)

# Release 1.1 hand-off views of both levels, as make handoff writes release 1.0.1's. The partition's
# views are written from a folder of this hand-off whose results link to LP_STREAM_RESULTS, so that
# the logs of those sessions stay out of the partition's own build.
LP_HANDOFF = $(HANDOFF)/lp
LP_HANDOFF_STREAM = $(LP_HANDOFF).stream
LP_HANDOFF_STREAM_MAKE = $(MAKE) -j1 --no-print-directory STREAM_BUILD=$(LP_HANDOFF_STREAM) STREAM_RTL='$(LP_STREAM_RTL)'

.PHONY: handoff-lp

handoff-lp:
	rm -rf $(LP_HANDOFF_STREAM)
	mkdir -p $(LP_HANDOFF_STREAM)/results/asap7/ceg_stream
	ln -s $(abspath $(LP_STREAM_RESULTS)) $(LP_HANDOFF_STREAM)/results/asap7/ceg_stream/base
	$(call handoff_views,$(LP_HANDOFF),$(LP_HANDOFF_STREAM_MAKE),$(LP_STREAM_VIEWS),$(LP_STREAM_RESULTS),$(LP_TOP_BUILD),$(ECO_TOP_SDC))
