# pemba_ceg with the PAM4 value mode ECO in its four partitions and the bridge's mend in its spine
include = "signoff/pemba_ceg.limits.toml"
design = "designs/pemba_ceg_eco.json"
patience = 2

[vars]
views = "build/ceg_stream_eco/views"
stream = "build/ceg_stream_eco/results/asap7/ceg_stream/base"
top = "build/pemba_ceg_eco"

[files]
synth = "$top/1_synth.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

# Power and IR drop on the line traffic of the workload run, from the cycle in which all four
# streams inject until the first stop is written, since the rest of the run is mostly stopped.
[power]
from_ns = "injection_from_ns"
to_ns = "injection_to_ns"

# The top is a new run of the frozen top's flow around the ECO partition's views and GDS, with the
# configuration bridge's mend in its spine. It keeps the frozen top's ports, pins, pin order and
# outline.
[frozen]
start = "build/pemba_ceg/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# One SDC serves both modes, which it tells apart by SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["flow/pemba_ceg_eco/pemba_ceg.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pemba_ceg_eco/pemba_ceg.sdc"]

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

# hresetn rises on an hclk edge with the AHB-Lite bus, so it keeps the bus's input budget in both
# modes.
[[timing.port]]
name = "hresetn"
modes = ["func", "shift"]
input_ns = [0.0, 1.375]

# The partition, hardened once and placed four times, with a timing view for each corner.
[[macro]]
name = "ceg_stream"
lef = "$views/ceg_stream.lef"
gds = "$stream/6_final.gds"
lib = { slow = "$views/ceg_stream_ss.lib", typical = "$views/ceg_stream_tt.lib", fast = "$views/ceg_stream_ff.lib" }
report = "build/signoff/ceg_stream_eco/report.json"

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
from = ["rst_n"]
reason = "The core reset is asynchronous at its pin and enters a two-flop synchronizer on clk."

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "The fabric reset rises just after an hclk edge, as AHB-Lite requires, and is timed as an hclk input, but it may fall at any time. Its one register in the slave can then settle a cycle late and the slave's flops disagree for one edge. The reset lasts at least 8 cycles, every flop is reset from the next edge, and the held values change only on a launch, which the reset stops (pemba-ceg codeword error generator, section Clocks and resets)."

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
reason = "The held read data and error flag are written only in the cycle in which ack rises, and no reset clears them. They stand still until the core side takes the next request, which the fabric side raises only when its synchronized ack and busy are both low, and busy stays high until ack has fallen. The fabric side takes them on the synchronized ack."
