# pemba_ceg top-level flow, included from the top Makefile
#   make pemba_ceg-views pemba_ceg-synth pemba_ceg-floorplan pemba_ceg-place
#   make pemba_ceg-report pemba_ceg-image pemba_ceg-early
# TOP_RTL replaces the design description's file list, and TOP_BUILD moves a bring-up run.

FLOW_HOME ?= /opt/orfs/flow
TOP_BUILD ?= build/pemba_ceg
TOP_CORES ?= 4
TOP_FLOW = flow/pemba_ceg
TOP_VIEWS = $(TOP_BUILD)/views
TOP_LOGS = $(TOP_BUILD)/logs
TOP_REPORTS = $(TOP_BUILD)/reports
TOP_SYNTH = $(TOP_BUILD)/synth/results/asap7/pemba_ceg/base

# the partition's placed database, from which the views are written
STREAM_PLACED ?= build/ceg_stream/results/asap7/ceg_stream/base/3_place.odb

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command line. DFFHQx4 has no
# scan twin, and SDF* come from the scan pass only.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk \
	WORK_HOME=$(abspath $(TOP_BUILD))/synth \
	NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	$(if $(TOP_RTL),TOP_RTL='$(abspath $(TOP_RTL))')

TOP_OPENROAD = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	VIEWS_DIR=$(abspath $(TOP_VIEWS)) \
	BUILD_DIR=$(abspath $(TOP_BUILD)) \
	TOP_FLOW_DIR=$(CURDIR)/$(TOP_FLOW) \
	COMMON_FLOW_DIR=$(CURDIR)/flow/common \
	openroad -exit -no_init -threads $(TOP_CORES)

TOP_STAGE_DEPS = $(TOP_FLOW)/load.tcl $(TOP_FLOW)/pemba_ceg.sdc $(TOP_VIEWS)/ceg_stream.lef \
	$(TOP_VIEWS)/ceg_stream_ss.lib

.PHONY: pemba_ceg-views pemba_ceg-synth pemba_ceg-floorplan pemba_ceg-place pemba_ceg-report
.PHONY: pemba_ceg-image pemba_ceg-early pemba_ceg-clean

pemba_ceg-views: $(TOP_VIEWS)/ceg_stream.lef $(foreach corner,ss tt ff,$(TOP_VIEWS)/ceg_stream_$(corner).lib)
pemba_ceg-synth: $(TOP_BUILD)/1_synth.v
pemba_ceg-floorplan: $(TOP_BUILD)/2_3_pins.odb
pemba_ceg-place: $(TOP_BUILD)/3_place.odb
pemba_ceg-report: $(foreach mode,func shift flow,$(TOP_REPORTS)/3_place_$(mode).rpt)
pemba_ceg-image: $(TOP_REPORTS)/3_place.png

# partition views
# A trial clock tree goes into a copy of the placed partition first. Each corner is then written
# in a session of its own, and the typical one writes the abstract too.
$(TOP_VIEWS)/ceg_stream_tree.odb: $(STREAM_PLACED) $(TOP_FLOW)/stream_tree.tcl flow/ceg_stream/ceg_stream.sdc
	@mkdir -p $(TOP_VIEWS) $(TOP_LOGS)
	STREAM_ODB=$(STREAM_PLACED) STREAM_SDC=flow/ceg_stream/ceg_stream.sdc \
		$(TOP_OPENROAD) $(TOP_FLOW)/stream_tree.tcl > $(TOP_LOGS)/views_tree.log 2>&1

$(TOP_VIEWS)/ceg_stream_%.lib: $(TOP_VIEWS)/ceg_stream_tree.odb $(TOP_FLOW)/stream_views.tcl
	VIEW_CORNER=$$(echo $* | tr a-z A-Z) WRITE_LEF=$(if $(filter tt,$*),1,0) \
		STREAM_SDC=flow/ceg_stream/ceg_stream.sdc \
		$(TOP_OPENROAD) $(TOP_FLOW)/stream_views.tcl > $(TOP_LOGS)/views_$*.log 2>&1

$(TOP_VIEWS)/ceg_stream.lef: $(TOP_VIEWS)/ceg_stream_tt.lib
	test -s $@ && touch $@

# synthesis, the partitions as black boxes
$(TOP_BUILD)/1_synth.v: $(wildcard rtl/*.sv) $(wildcard designs/pemba_ceg.json) $(TOP_FLOW)/config.mk \
		$(TOP_FLOW)/synth_canonicalize.tcl $(TOP_FLOW)/pemba_ceg.sdc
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
		flow/common/scan_util.tcl
	$(TOP_OPENROAD) $(TOP_FLOW)/place.tcl > $(TOP_LOGS)/3_place.log 2>&1

# reports and picture
$(TOP_REPORTS)/3_place_%.rpt: $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/report.tcl
	@mkdir -p $(TOP_REPORTS)
	REPORT_MODE=$* $(TOP_OPENROAD) $(TOP_FLOW)/report.tcl > $@ 2>&1

$(TOP_REPORTS)/3_place.png: $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/image.tcl
	@mkdir -p $(TOP_REPORTS)
	rm -f $@
	QT_QPA_PLATFORM=offscreen IMAGE_FILE=$(abspath $@) $(TOP_OPENROAD) $(TOP_FLOW)/image.tcl > $(TOP_LOGS)/3_image.log 2>&1

pemba_ceg-early: $(TOP_BUILD)/3_place.odb pemba_ceg-views
	signoff run signoff/pemba_ceg.toml --early $(TOP_BUILD)/3_place.odb -D views=$(TOP_VIEWS)

pemba_ceg-clean:
	rm -rf $(TOP_BUILD)
