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

![pemba_ceg routed, with the four partitions around the spine (run r8)](runs/images/pemba_ceg_route_r8.png)

## Status

The RTL is frozen at commit 49835fc. Both levels are routed, streamed to
GDS and signed off. One `make signoff` from a clean checkout of commit
df28522 rebuilt both levels from synthesis to GDS and gave SIGNOFF PASS for
the partition `ceg_stream` (28 checks) and for the top `pemba_ceg` (30
checks, `levels` and `record` included), and the project's own checks all
passed: flat timing of both levels in all four placed contexts, scan shift
through every chain and the targets that `signoff` does not measure. That
build (run r9) reproduced runs r6 (partition) and r8 (top) exactly, so the figures
below name those runs. The pending list (`signoff/pending`) is empty.

| target | required | measured | from | state |
|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 28 ps | 941 ps | partition +45.2 ps, top +88.7 ps, flat +56.9 ps | r6, r8 (signoff), flat timing on r8 | met |
| hold, 8 ps uncertainty at SS, TT and FF | slack >= 0 | partition +4.6 ps, top +10.5 ps, flat +1.6 ps (all at FF) | r6, r8 (signoff), flat timing on r8 | met |
| cycles per worst-case codeword | <= 21.4 | 20.02 | testbench workload | met |
| partition utilization | 50% | 49.9% | r6, `scripts/check_targets.py` | met (48 to 52%) |
| channels between partitions | <= 10 um | 4.32 um | r8, `scripts/check_targets.py` | met |
| SLVT share of cells | <= 25% | partition 6.8%, top 0% | r6, r8, `scripts/check_targets.py` | met |
| receive and transmit register stages | 2 and 4 | 2 and 4 on all 800 bits | r8, `scripts/check_targets.py` | met |
| static IR drop | 1.5% in the partition, 1.5% in the top | partition 1.44%, top 1.01% | r6, r8 (signoff) | met |
| scan shift through every chain | pass | 4 partition chains, 20 top chains | r6, r8, `scripts/scan_shift.sh` | met |
| testbench mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 17 of 20, partition 27 of 30 and 19 of 20 | r6, r8 (signoff) | met |
| RTL line and branch coverage | 90% | partition 100% and 99.5%, top 98.8% and 98.9% | r6, r8 (signoff) | met |
| DRC, LVS, equivalence, gate-level simulation | pass | pass at both levels | r6, r8 (signoff) | met |

The outlines at the freeze are 140.616 by 95.040 um for the partition die
(core 139.536 by 90.720 um) and 351.432 by 198.720 um for the top's die.
The thinnest margins are FF hold (+1.6 ps flat, inside the partition) and
the partition's IR drop of 1.44% against 1.5%. The SRAM macros have a
typical-only Liberty view, so timing through them is an estimate. The DRC
deck reads a sample of windows (36 of 150 in the partition, 144 of 720 at
the top). Known weaknesses of the testbench are listed in the verification
notes.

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

`make signoff` rebuilds both levels from a clean checkout to GDS (about 2.5
hours on 8 cores), runs `signoff run` on the partition and then on the top,
and runs the project's own checks: `make scan-shift-stream`, `make
scan-shift-top`, `make flat-timing` and `make targets` (scan shift through
every chain, flat timing of both levels with the sign-off parasitics, and
the targets that `signoff` does not measure). `make handoff` gathers the
hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF and SDC) in `build/handoff`.
