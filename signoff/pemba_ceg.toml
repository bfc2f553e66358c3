# pemba_ceg, the codeword error generator top level
include = "signoff/pemba_ceg.limits.toml"
design = "designs/pemba_ceg.json"
patience = 2

[vars]
views = "build/ceg_stream/views"
stream = "build/ceg_stream/results/asap7/ceg_stream/base"
top = "build/pemba_ceg"

[files]
synth = "$top/1_synth.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

# Power and IR drop on the line traffic of the workload run, from the cycle in which all four
# streams inject until the first stop is written, since the rest of the run is mostly stopped.
[power]
from_ns = "injection_from_ns"
to_ns = "injection_to_ns"

# One SDC serves both modes, which it tells apart by SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["flow/pemba_ceg/pemba_ceg.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pemba_ceg/pemba_ceg.sdc"]

# Port budgets beyond the specification's functional ones: the scan ports in both modes, and the
# functional ports in shift mode, where they keep their functional budgets.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "tx_in_*"
modes = ["shift"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = "tx_out_*"
modes = ["shift"]
output_ns = [0.0, 0.423]

[[timing.port]]
name = "rx_in_*"
modes = ["shift"]
input_ns = [0.0, 0.471]

[[timing.port]]
name = "rx_out_*"
modes = ["shift"]
output_ns = [0.0, 0.376]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.375]
output_ns = [0.0, 1.375]

# The partition, hardened once and placed four times, with a timing view for each corner.
[[macro]]
name = "ceg_stream"
lef = "$views/ceg_stream.lef"
gds = "$stream/6_final.gds"
lib = { slow = "$views/ceg_stream_ss.lib", typical = "$views/ceg_stream_tt.lib", fast = "$views/ceg_stream_ff.lib" }

# The partition's memories, by the models that the testbench simulates.
[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The spine's scan flops are swapped in at the floorplan and its chains 16 to 19 stitched after global placement. The RTL ties their outputs low."

[[allow]]
what = "unread_input"
names = [
    "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]",
    "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]",
    "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]",
    "ahb_htrans[0]", "ahb_hburst", "ahb_hprot",
]
reason = "The AHB-Lite slave decodes the byte address up to bit 14 and takes a transfer on htrans[1] alone. It does not use hburst or hprot (pemba-ceg interface, top-level ports)."

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
reason = "Both resets are asynchronous at their pins, and each enters a two-flop synchronizer in its own domain."

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req$*", "u_cfg_master.ack$*", "u_cfg_master.busy$*", "u_cfg_master.blocked$*"]
reason = "The configuration bridge's handshake levels, each through a two-flop synchronizer on the other side."

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.held_*"]
reason = "The held address, write flag and write data stand still from before req rises until ack is seen, and the core side takes them on the synchronized req."

[[crossing]]
scheme = "qualified"
from = ["u_cfg_master.answer_*"]
reason = "The held read data and error flag stand still from before ack rises until req falls, and the fabric side takes them on the synchronized ack. In this frozen RTL the core reset also clears them while ack may still be crossing, so a transfer that meets a core reset can end with OKAY and a cleared answer; the release's spine keeps them out of the reset."
