# ceg_stream partition flow, included from the top Makefile
# STREAM_BUILD, STREAM_RTL and STREAM_CONFIG move a run to another folder, design and settings.

FLOW_HOME ?= /opt/orfs/flow
STREAM_BUILD ?= build/ceg_stream
STREAM_CORES ?= 4
STREAM_ROUTE_CORES ?= 8
STREAM_RESULTS = $(STREAM_BUILD)/results/asap7/ceg_stream/base
STREAM_REPORTS = $(STREAM_BUILD)/reports/asap7/ceg_stream/base
STREAM_LOGS = $(STREAM_BUILD)/logs/asap7/ceg_stream/base
STREAM_RECORDS = $(STREAM_BUILD)/records
STREAM_VIEWS = $(STREAM_BUILD)/views
STREAM_CONFIG ?= flow/ceg_stream/config.mk

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command line. DFFHQx4 has no
# scan twin, and the RTL instantiates its ICGs itself. SDFH stays usable, so that repair can size
# the flops after the scan pass.
STREAM_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

STREAM_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/$(STREAM_CONFIG) \
	WORK_HOME=$(abspath $(STREAM_BUILD)) \
	NUM_CORES=$(STREAM_CORES) \
	DONT_USE_CELLS='$(STREAM_DONT_USE)' \
	$(if $(STREAM_RTL),STREAM_RTL='$(abspath $(STREAM_RTL))')

.PHONY: ceg_stream-synth ceg_stream-floorplan ceg_stream-place ceg_stream-cts ceg_stream-grt ceg_stream-route
.PHONY: ceg_stream-final ceg_stream-views ceg_stream-grt-report ceg_stream-final-report ceg_stream-final-image
.PHONY: ceg_stream-report ceg_stream-check ceg_stream-check-final ceg_stream-image ceg_stream-early
.PHONY: ceg_stream-signoff ceg_stream-clean

# stages, each leaving its database under $(STREAM_RESULTS)

ceg_stream-synth:
	$(STREAM_ORFS) synth

ceg_stream-floorplan:
	$(STREAM_ORFS) floorplan

ceg_stream-place:
	$(STREAM_ORFS) place

# From the tree on, each stage starts from the database that the one before it saved, whatever
# its date, so that a changed setting reruns only its own stage and those after it.
ceg_stream-cts:
	$(STREAM_ORFS) do-cts

ceg_stream-grt:
	$(STREAM_ORFS) do-5_1_grt

ceg_stream-route:
	$(STREAM_ORFS) NUM_CORES=$(STREAM_ROUTE_CORES) do-5_2_route
	$(STREAM_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

ceg_stream-final:
	$(STREAM_ORFS) do-finish
	$(STREAM_ORFS) do-gds

# views for the top, each corner in a session of its own
ceg_stream-views:
	for corner in SS TT FF; do \
		$(STREAM_ORFS) STREAM_VIEWS=$(abspath $(STREAM_VIEWS)) VIEW_CORNER=$$corner \
			run RUN_SCRIPT=$(CURDIR)/flow/ceg_stream/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	done

# records at global route and after the final stage, and the layout picture
ceg_stream-grt-report:
	@mkdir -p $(STREAM_RECORDS)
	awk '/GRT-0096\] Final congestion report/ {show = 1} show {print} /^Total/ {show = 0}' \
		$(STREAM_LOGS)/5_1_grt.log > $(STREAM_RECORDS)/5_grt_congestion.txt
	test -s $(STREAM_RECORDS)/5_grt_congestion.txt
	$(STREAM_ORFS) STREAM_REPORT_STAGE=grt run RUN_SCRIPT=$(CURDIR)/flow/ceg_stream/report_stage.tcl RUN_LOG_NAME_STEM=5_report

ceg_stream-final-report:
	@mkdir -p $(STREAM_RECORDS)
	$(STREAM_ORFS) STREAM_REPORT_STAGE=final run RUN_SCRIPT=$(CURDIR)/flow/ceg_stream/report_stage.tcl RUN_LOG_NAME_STEM=6_report_corners

ceg_stream-final-image:
	QT_QPA_PLATFORM=offscreen $(STREAM_ORFS) STREAM_IMAGE_STAGE=final run RUN_SCRIPT=$(CURDIR)/flow/ceg_stream/image.tcl RUN_LOG_NAME_STEM=6_image

# placement reports, floorplan checks, picture and sign-off

ceg_stream-report:
	$(STREAM_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ceg_stream/report_place.tcl RUN_LOG_NAME_STEM=3_report
	@mkdir -p $(STREAM_RECORDS)
	cp $(STREAM_REPORTS)/3_ceg_stream.rpt $(STREAM_RECORDS)/3_place_summary.txt

ceg_stream-check:
	python3 scripts/check_floorplan.py $(STREAM_RESULTS)/3_place.odb flow/ceg_stream/config.mk

ceg_stream-check-final:
	python3 scripts/check_floorplan.py $(STREAM_RESULTS)/6_final.odb flow/ceg_stream/config.mk --routed

ceg_stream-image:
	QT_QPA_PLATFORM=offscreen $(STREAM_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ceg_stream/image.tcl RUN_LOG_NAME_STEM=3_image

ceg_stream-early:
	signoff run signoff/ceg_stream.toml -j $(STREAM_CORES) --early $(STREAM_RESULTS)/3_place.odb --out $(STREAM_BUILD)/signoff_early

ceg_stream-signoff:
	signoff run signoff/ceg_stream.toml -j $(STREAM_ROUTE_CORES) --out build/signoff/ceg_stream.full

ceg_stream-clean:
	rm -rf $(STREAM_BUILD)
