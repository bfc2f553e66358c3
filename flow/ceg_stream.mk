# ceg_stream partition flow, included from the top Makefile
# STREAM_BUILD and STREAM_RTL move a bring-up run to another folder and design.

FLOW_HOME ?= /opt/orfs/flow
STREAM_BUILD ?= build/ceg_stream
STREAM_CORES ?= 4
STREAM_RESULTS = $(STREAM_BUILD)/results/asap7/ceg_stream/base

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command line. DFFHQx4 has no
# scan twin, and the RTL instantiates its ICGs itself. SDFH stays usable, so that repair can size
# the flops after the scan pass.
STREAM_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

STREAM_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/ceg_stream/config.mk \
	WORK_HOME=$(abspath $(STREAM_BUILD)) \
	NUM_CORES=$(STREAM_CORES) \
	DONT_USE_CELLS='$(STREAM_DONT_USE)' \
	$(if $(STREAM_RTL),STREAM_RTL='$(abspath $(STREAM_RTL))')

.PHONY: ceg_stream-synth ceg_stream-floorplan ceg_stream-place ceg_stream-cts ceg_stream-route ceg_stream-final
.PHONY: ceg_stream-report ceg_stream-check ceg_stream-image ceg_stream-early ceg_stream-clean

# stages, each leaving its database under $(STREAM_RESULTS)

ceg_stream-synth:
	$(STREAM_ORFS) synth

ceg_stream-floorplan:
	$(STREAM_ORFS) floorplan

ceg_stream-place:
	$(STREAM_ORFS) place

ceg_stream-cts:
	$(STREAM_ORFS) cts

ceg_stream-route:
	$(STREAM_ORFS) route

ceg_stream-final:
	$(STREAM_ORFS) finish

# placement reports, floorplan check, picture and early sign-off

ceg_stream-report:
	$(STREAM_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ceg_stream/report_place.tcl RUN_LOG_NAME_STEM=3_report

ceg_stream-check:
	python3 scripts/check_floorplan.py $(STREAM_RESULTS)/3_place.odb flow/ceg_stream/config.mk

ceg_stream-image:
	QT_QPA_PLATFORM=offscreen $(STREAM_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ceg_stream/image.tcl RUN_LOG_NAME_STEM=3_image

ceg_stream-early:
	signoff run signoff/ceg_stream.toml -j $(STREAM_CORES) --early $(STREAM_RESULTS)/3_place.odb --out $(STREAM_BUILD)/signoff_early

ceg_stream-clean:
	rm -rf $(STREAM_BUILD)
