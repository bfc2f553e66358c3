# ORFS settings of the pemba_ceg top level, used through synthesis

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW_DIR = $(PROJECT_DIR)/flow/pemba_ceg

# design
export DESIGN_NAME     = pemba_ceg
export DESIGN_NICKNAME = pemba_ceg
export PLATFORM        = asap7

# The design description lists the sources once for the flow and for sign-off. The partition is a
# black box here, and its hardened views stand in for it from the floorplan on.
TOP_RTL ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/pemba_ceg.json))
export VERILOG_FILES     = $(TOP_RTL)
# TOP_SDC gives a release's own constraints.
TOP_SDC ?= $(TOP_FLOW_DIR)/pemba_ceg.sdc
export SDC_FILE          = $(TOP_SDC)
export SYNTH_BLACKBOXES  = ceg_stream
# The partition's memories are read from their Liberty as black boxes too, because the frontend
# resolves every module that the sources name.
export ADDITIONAL_LIBS   = $(foreach macro,fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# synthesis
export CORNER                 = WC
export ASAP7_USE_VT           = RVT LVT
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_HDL_FRONTEND     = slang
# The stock adder map (FAx1, HAxp5) gives slow carry chains at this period.
export ADDER_MAP_FILE         =
export SYNTH_HIERARCHICAL     = 0
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW_DIR)/synth_canonicalize.tcl
