# pemba-ceg

pemba-ceg is the codeword error generator of an 800G Ethernet FEC tester. It
injects symbol errors into an 800-bit transmit stream at 1.0625 GHz so that
the device under test sees chosen error and burst statistics on RS(544,514)
codewords. Each of the four interleaved codeword streams has its own hardened
partition, `ceg_stream`, which draws burst counts and lengths from alias
tables, places the bursts in a 544-symbol map on a four-stage ring, and turns
the maps into a 200-bit error image. The top level, `pemba_ceg`, places four
partitions around a spine that XORs the images into the line and holds the
AHB-Lite register slave. The design is in ASAP7.

![ceg_stream placed (run r1)](runs/images/ceg_stream_place_r1.png)

## Status

The RTL of both levels, the reference model and the testbench are complete,
and the partition is placed on its designed floorplan. Nothing is signed off
yet: the clock trees, routing, GDS and the full `signoff run` of both levels
are still open. Figures below are from commit 73fd8ca unless the run names
another.

| target | required | measured | from | state |
|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 28 ps | 941 ps | partition placed, ideal clocks: WNS +41.1 ps | run r1 | open, not routed |
| hold, 8 ps uncertainty at SS, TT and FF | slack >= 0 | partition placed at SS: +12.0 ps | run r1 | open |
| cycles per worst-case codeword | <= 21.4 | 20.01 | testbench workload | met |
| partition utilization | 50% at routing | 44.0% placed | run r1 | open |
| SLVT share of cells | <= 25% | partition 13.3% | run r1 | open |
| channels between partitions | <= 10 um | | | open |
| static IR drop | 1.5% in the partition, 1.5% in the top | not run | | open |
| testbench mutants | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | commit 457784b | met |
| RTL line and branch coverage | 90% | passed | commit 8ad52e5 | met |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `ceg_*` is the partition, `pemba_*` the top |
| `models/` | simulation models of the three SRAM macros, written from their LEF and Liberty pins |
| `model/` | the bit-exact Python reference model and the generator of the golden cases |
| `tb/` | the self-checking top-level testbench |
| `tests/` | model tests, golden cases and the four-state check |
| `flow/` | ORFS settings, own Tcl stages and SDC of each level |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, design review and verification |
| `runs/` | the table of runs and a record of each |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. It also uses OpenROAD-flow-scripts
with the ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog 13 and
Python 3 with pytest.

## Tests

`.ci/run` installs pytest if it is missing and runs `make ci`, which runs
each step below and ends with a line `ci: N passed, M failed`:

* `make model-test`: the reference model's tests;
* `make bench` and `make bench-stream`: `signoff run --only lock,design,bench`
  on both levels, and `make mutants` on the top;
* `make xcheck` and `make slots`: the four-state reset check and the
  three-against-four slots check;
* the partition's flow through global placement, `scripts/check_floorplan.py`
  and `signoff run --early` on the placed partition, and `signoff run --early`
  on the top.
