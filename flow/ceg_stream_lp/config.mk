# ORFS settings of the release 1.1 partition: the released settings with their own clock tree

include $(dir $(lastword $(MAKEFILE_LIST)))../ceg_stream/config.mk
export STREAM_LP_FLOW_DIR = $(PROJECT_DIR)/flow/ceg_stream_lp

# placement
export PRE_DETAIL_PLACE_TCL = $(STREAM_LP_FLOW_DIR)/detail_place_pre.tcl
export STREAM_MACRO_ROWS_HALO_Y = $(MACRO_ROWS_HALO_Y)

# clock tree
# LVT BUFx6f leaves on clusters of up to 24 sinks within 40 um, and a BUFx8 root, without the
# tree builder's dummy loads. On the reference placement this tree took 525 buffers in place of
# 856 BUFx12 and 601 dummy loads, for 4.9 mW against 9.1 mW of clock network at TT with placement
# parasitics, at the same insertion and a worst clock slew of 47 ps at TT.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -buf_list BUFx6f_ASAP7_75t_L \
	-root_buf BUFx8_ASAP7_75t_L -sink_clustering_size 24 -sink_clustering_max_diameter 40
export PRE_CTS_TCL  = $(STREAM_LP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(STREAM_LP_FLOW_DIR)/cts_post.tcl
# Levels above the nearest leaf that feed the receive flops' own leaf buffers, or 0 to leave them on
# the tree. On the tree they sit 6 ps before the mean at SS. Two levels clocked them 27 ps early and
# saved 306 hold buffers, but doubled the register spread at SS to 73 ps.
export STREAM_RX_TAP_LEVELS ?= 0

# extra hold margin of the receive inputs at the tree (ps)
export STREAM_RX_HOLD_EXTRA_PS = 6
