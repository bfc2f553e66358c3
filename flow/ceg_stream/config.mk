# ORFS settings of the ceg_stream partition

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export STREAM_FLOW_DIR = $(PROJECT_DIR)/flow/ceg_stream
export COMMON_FLOW_DIR = $(PROJECT_DIR)/flow/common

# design
export DESIGN_NAME     = ceg_stream
export DESIGN_NICKNAME = ceg_stream
export PLATFORM        = asap7

# The design description lists the partition's sources once for the flow and for sign-off.
STREAM_RTL ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/ceg_stream.json))
export VERILOG_FILES = $(STREAM_RTL)
export SDC_FILE      = $(STREAM_FLOW_DIR)/ceg_stream.sdc

# macros
MACRO_LEF_DIR = $(PLATFORM_DIR)/lef
MACRO_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
STREAM_MACROS = fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(STREAM_MACROS),$(MACRO_LEF_DIR)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(STREAM_MACROS),$(MACRO_LIB_DIR)/$(macro).lib)
# The fakeregfiles have no GDS.
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export CORNER               = WC
# LVT first gives the flops and clock buffers. On an early netlist it met the period at placement
# with 22% SLVT cells, where RVT first missed by 70 ps with 25%.
export ASAP7_USE_VT         = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_HDL_FRONTEND   = slang
# The stock adder map (FAx1, HAxp5) gives slow carry chains at this period.
export ADDER_MAP_FILE       =
# Flat synthesis. On an early netlist, keeping the hierarchy cost 16% more cells, 8% more area and
# 9 points more SLVT for 13 ps more slack at placement.
export SYNTH_HIERARCHICAL   = 0

# floorplan
# Core from the routed layout of run r4, whose cells, taps and macros took 6,353 um2, so 50%
# utilization needs 12,706 um2. The core is 139.536 by 90.720 um (2584 sites by 336 rows), its
# height a whole number of 2.16 um steps. The first outline, sized for 15% growth from synthesis,
# was 4.32 um higher and routed at 47.9%.
# The margin keeps the edge rails and their vias inside the die. North and south it is 2.16 um,
# a whole number of rows and of M4 tracks, so that the macros flush with the core edges keep their
# pins on M4 tracks.
export DIE_AREA  = 0 0 140.616 95.040
export CORE_AREA = 0.540 2.160 140.076 92.880
export FOOTPRINT_TCL      = $(STREAM_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_swap.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
# The floorplan stage drops the IO_PLACER settings, so the own pin placement reads this copy.
export STREAM_PIN_LAYERS = $(IO_PLACER_H) $(IO_PLACER_V)

# macro placement and keep-outs
export MACRO_PLACEMENT_TCL = $(STREAM_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.54
export POST_TAPCELL_TCL    = $(STREAM_FLOW_DIR)/rx_band.tcl

# power grid
export PDN_TCL = $(STREAM_FLOW_DIR)/pdn.tcl
# M5 supply straps (width, spacing, pitch and offset in um), read by the grid and the pin placement
export STREAM_M5_STRAPS = 0.120 0.072 5.376 0.300

# placement
export PLACE_DENSITY         = 0.58
export POST_GLOBAL_PLACE_TCL = $(STREAM_FLOW_DIR)/global_place_post.tcl
export SPARE_TIE_CELL        = TIELOx1_ASAP7_75t_R L

# corners
# Repair from the tree on sees SS and FF at once. The macros have a typical view only, which serves
# both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# clock tree
# Repair runs in the post-tree script, once the SDC has been read again against the built tree.
export STREAM_SDC             = $(STREAM_FLOW_DIR)/ceg_stream.sdc
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(STREAM_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(STREAM_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# repair margins, after the tree and at global route (ps, and % of the slew limit)
# Against the global-route estimate, extraction cost the worst setup path 34 ps (a load enable of
# fanout 67), the worst hold path 5 ps, and long nets a third more slew (308 ps became 418 ps on a
# receive flop's output). Hold inside the partition also reads 4 to 6 ps worse at the top than
# alone.
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN  = 10
export SLEW_MARGIN        = 35

# routing
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# final
export PRE_FINAL_REPORT_TCL = $(STREAM_FLOW_DIR)/final_pre.tcl
