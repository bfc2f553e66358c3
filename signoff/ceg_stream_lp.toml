# Release 1.1 partition: the released function, PAM4 mode included, built from synthesis
include = "signoff/ceg_stream_lp.limits.toml"
design = "designs/ceg_stream_lp.json"

[files]
synth = "build/ceg_stream_lp/results/asap7/ceg_stream/base/1_2_yosys.v"
odb = "build/ceg_stream_lp/results/asap7/ceg_stream/base/6_final.odb"
gds = "build/ceg_stream_lp/results/asap7/ceg_stream/base/6_final.gds"

# Release 1.1 is a drop-in for release 1.0.1: its ports, pins, pin order and outline are those of
# release 1.0.1's routed partition, kept as a DEF of its outline, rows, pins and placed macros
# (make frozen-defs). The frozen check refuses a start without cells, hence the macros.
[frozen]
start = "signoff/frozen/ceg_stream.def"
keep = ["ports", "pins", "pin_order", "outline"]

# The kit ships no usable model for these macros.
[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Port budgets of the partition: the receive feedthrough's two budgets and the channel between
# stacked copies add up to a period, and the spine ports are registered on both sides with 60% of
# the period outside.
[[timing.port]]
name = "rx_in_data*"
input_ns = [0.0, 0.540]

[[timing.port]]
name = "rx_out_data*"
output_ns = [0.0, 0.440]

[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["flow/ceg_stream/ceg_stream.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ceg_stream/ceg_stream.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops and stitched into four chains in layout"

# Faults of the PAM4 logic, each planted in this copy of the RTL, which the bench must catch.
[[fault]]
name = "pam4_masks_swapped"
build = "make lp-src && sed -i -e 's/~(both & draw\\[0\\])/SWAP/' -e 's/~(both & ~draw\\[0\\])/~(both \\& draw[0])/' -e 's/SWAP/~(both \\& ~draw[0])/' build/lp/src/rtl/ceg_output_stage.sv && grep -q 'value\\[2\\*group\\] & ~(both & ~draw' build/lp/src/rtl/ceg_output_stage.sv"
fails = "bench"

[[fault]]
name = "pam4_group_cleared"
build = "make lp-src && sed -i 's/value\\[2\\*group\\] & ~(both & draw\\[0\\])/value[2*group] \\& ~both/' build/lp/src/rtl/ceg_output_stage.sv && grep -q 'value\\[2\\*group\\] & ~both;' build/lp/src/rtl/ceg_output_stage.sv"
fails = "bench"

[[fault]]
name = "pam4_held_lanes_ignored"
build = "make lp-src && sed -i 's/assign pam4 = lane_held\\[lane\\] ? held_pam4 : pam4_c;/assign pam4 = pam4_c;/' build/lp/src/rtl/ceg_output_stage.sv && grep -q 'assign pam4 = pam4_c;' build/lp/src/rtl/ceg_output_stage.sv"
fails = "bench"

[[fault]]
name = "pam4_taken_early"
build = "make lp-src && sed -i 's/pam4_mode <= pam4_history\\[4\\];/pam4_mode <= pam4_history[0];/' build/lp/src/rtl/ceg_output_stage.sv && grep -q 'pam4_mode <= pam4_history\\[0\\];' build/lp/src/rtl/ceg_output_stage.sv"
fails = "bench"

[[fault]]
name = "pam4_read_back_lost"
build = "make lp-src && sed -i \"s/{29'd0, ctrl_pam4, ctrl_rate_test, ctrl_enable}/{29'd0, 1'b0, ctrl_rate_test, ctrl_enable}/\" build/lp/src/rtl/ceg_regs.sv && grep -q \"{29'd0, 1'b0, ctrl_rate_test\" build/lp/src/rtl/ceg_regs.sv"
fails = "bench"
