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

![ceg_stream routed (run r4)](runs/images/ceg_stream_route_r4.png)

## Status

The RTL of both levels, the reference model and the testbench are complete,
and CI passes them with mutants and coverage. The partition `ceg_stream`,
rebuilt on commit 49835fc, reaches SIGNOFF OPEN (run r4): every check of
`signoff run` passes except `record`, which needs a recorded run. The top is
placed (run r2) and was routed once on trial views of the partition; it has
not yet been rebuilt on the routed partition's views or run through a full
`signoff run`. Nothing is signed off and the RTL is not frozen. Open items
are listed in `signoff/pending`. Figures below are from commit 49835fc and
the runs named.

| target | required | measured | from | state |
|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 28 ps | 941 ps | partition: +40.8 ps | run r4, signoff | met in the partition, top open |
| hold, 8 ps uncertainty at SS, TT and FF | slack >= 0 | partition: +4.3 ps at FF | run r4, signoff | met in the partition, top open |
| cycles per worst-case codeword | <= 21.4 | 20.02 | testbench workload | met |
| partition utilization | 50% at routing | 47.9% | run r4 | open |
| SLVT share of cells | <= 25% | partition 13.2%, top 0% | `scripts/check_targets.py` at global route | met |
| channels between partitions | <= 10 um | 4.32 um | run r2 | met |
| receive and transmit register stages | 2 and 4 | 2 and 4 on all 800 bits | `scripts/check_targets.py` at global route | met |
| static IR drop | 1.5% in the partition, 1.5% in the top | partition 1.44% | run r4, signoff | met in the partition, top open |
| testbench mutants | 26 of 30, 14 of 20 in control | top 26 of 30 and 16 of 20, partition 27 of 30 and 19 of 20 | commit 49835fc, run r4 | met |
| RTL line and branch coverage | 90% | 100% and 99.5% | run r4 | met |
| DRC, LVS, equivalence, gate-level simulation | pass | pass | run r4 | met in the partition, top open |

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

Outside CI, on routed databases: `make scan-shift-stream`, `make
scan-shift-top`, `make flat-timing` and `make targets` run the project's own
checks (scan shift through every chain, flat timing of both levels with
extracted parasitics, and the targets that `signoff` does not measure).
