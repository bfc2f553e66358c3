# pemba_ceg top-level flow, included from the top Makefile
#   make pemba_ceg-synth pemba_ceg-floorplan pemba_ceg-place pemba_ceg-cts pemba_ceg-grt
#   make pemba_ceg-route pemba_ceg-final pemba_ceg-signoff
#   make pemba_ceg-report pemba_ceg-image pemba_ceg-early pemba_ceg-trial-views
# TOP_RTL replaces the design description's file list, TOP_SDC the constraints, and TOP_BUILD moves
# a bring-up run. TOP_PORT_BUFFERS names a placement script that puts the port buffers at their pins.
# STREAM_VIEWS=build/pemba_ceg/views runs the top on the trial views of the placed partition.

FLOW_HOME ?= /opt/orfs/flow
TOP_BUILD ?= build/pemba_ceg
TOP_CORES ?= 4
TOP_ROUTE_CORES ?= 8
TOP_FLOW = flow/pemba_ceg
TOP_SDC ?= $(TOP_FLOW)/pemba_ceg.sdc
TOP_LOGS = $(TOP_BUILD)/logs
TOP_REPORTS = $(TOP_BUILD)/reports
TOP_RECORDS = $(TOP_BUILD)/records
TOP_SYNTH = $(TOP_BUILD)/synth/results/asap7/pemba_ceg/base

# the routed partition: its hand-off views, GDS and final database
STREAM_VIEWS ?= build/ceg_stream/views
STREAM_FINAL ?= build/ceg_stream/results/asap7/ceg_stream/base
STREAM_GDS ?= $(STREAM_FINAL)/6_final.gds

# trial views, from the placed partition with a stock tree
TRIAL_VIEWS = $(TOP_BUILD)/views
STREAM_PLACED ?= build/ceg_stream/results/asap7/ceg_stream/base/3_place.odb

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command line. DFFHQx4 has no
# scan twin, and SDF* come from the scan pass only.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk \
	WORK_HOME=$(abspath $(TOP_BUILD))/synth \
	NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	TOP_SDC=$(abspath $(TOP_SDC)) \
	$(if $(TOP_RTL),TOP_RTL='$(abspath $(TOP_RTL))')

# an OpenROAD session on the given partition views and thread count
top_openroad = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	VIEWS_DIR=$(abspath $(1)) \
	BUILD_DIR=$(abspath $(TOP_BUILD)) \
	TOP_FLOW_DIR=$(CURDIR)/$(TOP_FLOW) \
	TOP_SDC=$(abspath $(TOP_SDC)) \
	$(if $(TOP_PORT_BUFFERS),TOP_PORT_BUFFERS=$(abspath $(TOP_PORT_BUFFERS))) \
	COMMON_FLOW_DIR=$(CURDIR)/flow/common \
	openroad -exit -no_init -threads $(2)
TOP_OPENROAD = $(call top_openroad,$(STREAM_VIEWS),$(TOP_CORES))

TOP_STAGE_DEPS = $(TOP_FLOW)/load.tcl $(TOP_SDC) $(STREAM_VIEWS)/ceg_stream.lef \
	$(STREAM_VIEWS)/ceg_stream_ss.lib
TOP_CORNER_DEPS = $(TOP_STAGE_DEPS) $(STREAM_VIEWS)/ceg_stream_ff.lib

.PHONY: pemba_ceg-trial-views pemba_ceg-synth pemba_ceg-floorplan pemba_ceg-place pemba_ceg-cts
.PHONY: pemba_ceg-grt pemba_ceg-route pemba_ceg-final pemba_ceg-signoff
.PHONY: pemba_ceg-report pemba_ceg-image pemba_ceg-early pemba_ceg-clean

pemba_ceg-trial-views: $(TRIAL_VIEWS)/ceg_stream.lef $(foreach corner,ss tt ff,$(TRIAL_VIEWS)/ceg_stream_$(corner).lib)
pemba_ceg-synth: $(TOP_BUILD)/1_synth.v
pemba_ceg-floorplan: $(TOP_BUILD)/2_3_pins.odb
pemba_ceg-place: $(TOP_BUILD)/3_place.odb
pemba_ceg-cts: $(TOP_BUILD)/4_cts.odb
pemba_ceg-grt: $(TOP_BUILD)/5_1_grt.odb
pemba_ceg-route: $(TOP_BUILD)/5_route.odb
pemba_ceg-final: $(TOP_BUILD)/6_final.gds $(foreach corner,ss ff,$(TOP_REPORTS)/6_final_$(corner).rpt) \
	$(TOP_REPORTS)/6_final.png
pemba_ceg-report: $(foreach mode,func shift flow,$(TOP_REPORTS)/3_place_$(mode).rpt)
pemba_ceg-image: $(TOP_REPORTS)/3_place.png

# trial partition views
# A trial clock tree goes into a copy of the placed partition first. Each corner is then written
# in a session of its own, and the typical one writes the abstract too.
$(TRIAL_VIEWS)/ceg_stream_tree.odb: $(STREAM_PLACED) $(TOP_FLOW)/stream_tree.tcl flow/ceg_stream/ceg_stream.sdc
	@mkdir -p $(TRIAL_VIEWS) $(TOP_LOGS)
	STREAM_ODB=$(STREAM_PLACED) STREAM_SDC=flow/ceg_stream/ceg_stream.sdc \
		$(call top_openroad,$(TRIAL_VIEWS),$(TOP_CORES)) $(TOP_FLOW)/stream_tree.tcl > $(TOP_LOGS)/views_tree.log 2>&1

$(TRIAL_VIEWS)/ceg_stream_%.lib: $(TRIAL_VIEWS)/ceg_stream_tree.odb $(TOP_FLOW)/stream_views.tcl
	VIEW_CORNER=$$(echo $* | tr a-z A-Z) WRITE_LEF=$(if $(filter tt,$*),1,0) \
		STREAM_SDC=flow/ceg_stream/ceg_stream.sdc \
		$(call top_openroad,$(TRIAL_VIEWS),$(TOP_CORES)) $(TOP_FLOW)/stream_views.tcl > $(TOP_LOGS)/views_$*.log 2>&1

$(TRIAL_VIEWS)/ceg_stream.lef: $(TRIAL_VIEWS)/ceg_stream_tt.lib
	test -s $@ && touch $@

# synthesis, the partitions as black boxes
$(TOP_BUILD)/1_synth.v: $(or $(TOP_RTL),$(wildcard rtl/*.sv)) $(wildcard designs/pemba_ceg.json) $(TOP_FLOW)/config.mk \
		$(TOP_FLOW)/synth_canonicalize.tcl $(TOP_SDC)
	@mkdir -p $(TOP_LOGS)
	$(TOP_ORFS) $(abspath $(TOP_SYNTH))/1_2_yosys.v > $(TOP_LOGS)/1_synth.log 2>&1
	cp $(TOP_SYNTH)/1_2_yosys.v $@

# floorplan, power grid and pins
$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_FLOW)/floorplan.tcl flow/common/scan_swap.tcl \
		$(TOP_STAGE_DEPS)
	$(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl > $(TOP_LOGS)/2_1_floorplan.log 2>&1

$(TOP_BUILD)/2_2_pdn.odb: $(TOP_BUILD)/2_1_floorplan.odb $(TOP_FLOW)/pdn.tcl
	$(TOP_OPENROAD) $(TOP_FLOW)/pdn.tcl > $(TOP_LOGS)/2_2_pdn.log 2>&1

$(TOP_BUILD)/2_3_pins.odb: $(TOP_BUILD)/2_2_pdn.odb $(TOP_FLOW)/pins.tcl
	$(TOP_OPENROAD) $(TOP_FLOW)/pins.tcl > $(TOP_LOGS)/2_3_pins.log 2>&1

# placement
$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_3_pins.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan_stitch.tcl \
		flow/common/scan_util.tcl $(TOP_PORT_BUFFERS)
	$(TOP_OPENROAD) $(TOP_FLOW)/place.tcl > $(TOP_LOGS)/3_place.log 2>&1

# clock trees, partition taps and repair at SS and FF
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock_taps.tcl $(TOP_CORNER_DEPS)
	$(TOP_OPENROAD) $(TOP_FLOW)/cts.tcl > $(TOP_LOGS)/4_cts.log 2>&1

# global route and repair, with each congestion report of the log for the records
$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_cts.odb $(TOP_FLOW)/grt.tcl
	$(TOP_OPENROAD) $(TOP_FLOW)/grt.tcl > $(TOP_LOGS)/5_1_grt.log 2>&1
	awk '/GRT-0096\] Final congestion report/ {show = 1} show {print} /^Total/ {show = 0}' \
		$(TOP_LOGS)/5_1_grt.log > $(TOP_RECORDS)/5_1_grt_congestion.txt
	test -s $(TOP_RECORDS)/5_1_grt_congestion.txt

# detailed route
$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/5_1_grt.odb $(TOP_FLOW)/route.tcl
	$(call top_openroad,$(STREAM_VIEWS),$(TOP_ROUTE_CORES)) $(TOP_FLOW)/route.tcl > $(TOP_LOGS)/5_2_route.log 2>&1
	@mkdir -p $(TOP_RECORDS)
	test -f $(TOP_REPORTS)/5_2_route_drc.rpt
	echo "detailed route violations after the last iteration: $$(grep -c '^violation type' $(TOP_REPORTS)/5_2_route_drc.rpt)" \
		> $(TOP_RECORDS)/5_2_route_drc.txt

# fill, final database, DEF, netlist and parasitics
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_route.odb $(TOP_FLOW)/final.tcl $(TOP_FLOW)/edge_usage.py
	$(TOP_OPENROAD) $(TOP_FLOW)/final.tcl > $(TOP_LOGS)/6_final.log 2>&1
	python3 $(TOP_FLOW)/edge_usage.py $(TOP_BUILD)/6_final.def $(STREAM_VIEWS)/ceg_stream.lef \
		> $(TOP_RECORDS)/6_final_edge_usage.txt

# GDS, merged with the partition's. The macros of the kit's fakeram and fakeregfile families ship
# no layout, so their cells stay empty.
TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(STREAM_VIEWS)/ceg_stream.lef
TOP_GDS_INPUTS = $(foreach flavour,R L,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	$(STREAM_GDS)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(STREAM_GDS) $(STREAM_VIEWS)/ceg_stream.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(TOP_BUILD)/klayout.lyt --lef-files $(abspath $(TOP_LEFS)) --reference-dir $(abspath $(TOP_BUILD))
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=pemba_ceg -rd in_def=$(abspath $(TOP_BUILD))/6_final.def \
		-rd in_files="$(abspath $(TOP_GDS_INPUTS))" -rd seal_file= -rd out_file=$(abspath $@) \
		-rd tech_file=$(abspath $(TOP_BUILD))/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(TOP_LOGS)/6_gds.log 2>&1

# final reports, one corner and mode a session, with excerpts for the records
$(TOP_REPORTS)/6_final_%.rpt: $(TOP_BUILD)/6_final.odb $(TOP_FLOW)/final_report.tcl
	@mkdir -p $(TOP_REPORTS) $(TOP_RECORDS)
	for mode in func shift; do \
		REPORT_CORNER=$$(echo $* | tr a-z A-Z) REPORT_MODE=$$mode $(TOP_OPENROAD) $(TOP_FLOW)/final_report.tcl \
			> $(TOP_REPORTS)/6_final_$*_$$mode.rpt 2>&1 || exit 1; \
		awk '/^== timing/ || /^== utilization/ {show = 1} /^== clocks/ {show = 0} show && !/STA-1010/' \
			$(TOP_REPORTS)/6_final_$*_$$mode.rpt > $(TOP_RECORDS)/6_final_$*_$$mode.txt; \
	done
	cat $(TOP_REPORTS)/6_final_$*_func.rpt $(TOP_REPORTS)/6_final_$*_shift.rpt > $@

$(TOP_REPORTS)/6_final.png: $(TOP_BUILD)/6_final.odb $(TOP_FLOW)/image.tcl
	@mkdir -p $(TOP_REPORTS)
	rm -f $@
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=6_final IMAGE_FILE=$(abspath $@) $(TOP_OPENROAD) $(TOP_FLOW)/image.tcl \
		> $(TOP_LOGS)/6_image.log 2>&1

# full sign-off of the top, after the partition's own
pemba_ceg-signoff:
	signoff run signoff/pemba_ceg.toml -j $(TOP_ROUTE_CORES) --out build/signoff/pemba_ceg.full

# reports and picture
$(TOP_REPORTS)/3_place_%.rpt: $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/report.tcl
	@mkdir -p $(TOP_REPORTS)
	REPORT_MODE=$* $(TOP_OPENROAD) $(TOP_FLOW)/report.tcl > $@ 2>&1

$(TOP_REPORTS)/3_place.png: $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/image.tcl
	@mkdir -p $(TOP_REPORTS)
	rm -f $@
	QT_QPA_PLATFORM=offscreen IMAGE_FILE=$(abspath $@) $(TOP_OPENROAD) $(TOP_FLOW)/image.tcl > $(TOP_LOGS)/3_image.log 2>&1

pemba_ceg-early: $(TOP_BUILD)/3_place.odb $(STREAM_VIEWS)/ceg_stream.lef
	signoff run signoff/pemba_ceg.toml --early $(TOP_BUILD)/3_place.odb -D views=$(STREAM_VIEWS)

pemba_ceg-clean:
	rm -rf $(TOP_BUILD)
