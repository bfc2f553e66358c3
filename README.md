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

Release 1.0.2 is the design at the RTL freeze with the PAM4 value mode added
as an ECO in all four partitions (with `CTRL` bit 2 set, an errored symbol
flips exactly one bit in each Gray-coded two-bit PAM4 symbol that it
disturbs) and the configuration bridge mended in the spine.

![pemba_ceg routed, with the four partitions around the spine (run r26)](runs/images/pemba_ceg_eco_r26.png)

## Status

Release 1.0.2 is release 1.0.1 with a mend of the configuration bridge in
the spine, as an ECO patch (`eco/bridge_rtl.patch`). Release 1.0.1 answered
OKAY for two accesses that it did not make: a transfer in the first `hclk`
cycle after `hresetn` rose, and a register transfer whose answer met a
core reset. Its slave now leaves the fabric reset on the bus's edge, and
the core side keeps its answer through the core reset. The partitions are
release 1.0.1's, rebuilt by the same flows. The top is a new run of the
frozen top's flow around the ECO partition, and keeps the frozen top's
ports, pins, pin order and outline. For the chip the only change at the
pins is that `hresetn` must rise within the AHB-Lite input budget after an
`hclk` edge (*Integration notes*, section *Resets*).

Release 1.0.2 is commit 29eac8d. `make signoff` on a clean clone of it
(run r26, 2 h 45 min) rebuilt every level to GDS, freeze and release, and
gave SIGNOFF PASS with `--release` for `ceg_stream`, `pemba_ceg`,
`ceg_stream_eco` and `pemba_ceg_eco`, under the specification's limits,
which carry the outlines at the freeze, with the release's `[frozen]`
tables, the lock compared and every figure within 2% of those recorded in
the same commit. The project's own checks passed on both: flat timing in
all four placed contexts, scan shift through every chain, the targets
below, the four-state check, the `cfg_valid` timing and the bridge's tests
on the ECO RTL, the ECO's count of touched instances, the check of every
hand-off view at SS, TT and FF, and a second hand-off with equal checksums.
Release 1.0.2 is signed off. In the release's top every port buffer stands
at its pin (at most 3.7 um away), because a hand-off view can't carry the
wire between a port and a buffer that stands away from it. The figures
below name their runs.

The RTL was frozen at commit 49835fc, and the freeze (`ceg_stream`,
`pemba_ceg`) keeps its RTL and databases: on this machine its hand-off
has the same checksums as release 1.0.1's (run r26), so the
freeze's figures of runs r6 and r8 and the ECO partition's of run r12
stand. Release 1.0.1 is commit 1329a15, at which `make pemba_ceg_eco` ran
`flow/pemba_ceg_eco/abstract.tcl`, the step that put the frozen top's
routed layout on the ECO partition's abstract. That script is kept in the
tree but is no longer built.

The pending list (`signoff/pending`) holds release 1.1's open row (see
below).

Since release 1.0.1, power and the static IR drop are judged on injection
traffic. The `workload` run prints the window in which all four streams
inject on the line (3,485 cycles), and every sign-off configuration measures
power and IR drop there. On that window release 1.0.1 drew 52.73 mW a
partition and 233.00 mW for the block, with IR drops of 1.44% and 1.05%
(run r19), and release 1.0.2's top draws 232.53 mW with a drop of 1.19%
(run r26). Before r19 the figures averaged the whole run (54.83 and
240.23 mW, 1.44% and 1.01%), which is mostly configuration with the streams
stopped.

Release 1.1 is a power recovery: the released function at 10% less power
on the window, as a drop-in with the same outline, pins, pin order and clock
insertion. Its plan is in *Power recovery for release 1.1*
(`doc/power_recovery.rst`) and its steps in `runs/closure_1_1.rst`. Its RTL
changes are two patches in `lp/`, proved equal to the released units at
their ports by `make prove-lp`: a clock gate in front of each macro clock
pin, opened by the port's enable, and a gate that stops the placement ring's
stage registers while a stream is stopped and the ring is empty. Its
sources are release 1.0.2's, so its top carries the bridge's mend, and run
r25 rebuilt both of its levels with the sources and flows of commit
394427c. The partition gave run r23's figures again.

* The partition `ceg_stream_lp` gives SIGNOFF PASS with `--release` under
  the locked release 1.1 limits (runs r23 and r25): 37.26 mW on the window
  against the goal of 47.45 mW, 15.98 mW while every stream is stopped
  (57.98 mW in release 1.0.1), IR drop 0.99%, +34.7 ps of setup at SS and
  +5.4 ps of hold at FF alone against the floors of +20 and +4.6 ps,
  utilization 48.7%.
* The top `pemba_ceg_lp` gives SIGNOFF PASS with `--release` (run r25):
  168.63 mW on the window against the goal of 209.70 mW, a spine share of
  19.61 mW against 19.89 mW, IR drop 0.92%, setup +86.9 ps and hold +3.2 ps.
  Flat timing with the floors passes in all four placed contexts: setup
  +51.5 ps at SS and FF hold +3.0 ps, at `tx_in_data[371]` into the spine's
  first transmit register, against +20 and +1.6 ps.
* The clock insertion at the top's pin misses the drop-in rule: in the
  release 1.1 views its mean is 15 to 27 ps earlier than release 1.0.1's at
  SS, TT and FF, and its spread is wider at SS (`make insertion-check`, run
  r25), because the top's trunk does not yet add the delay that the smaller
  partition tree gave up.

Release 1.1 is not released. Its open items are:

| item | state |
|---|---|
| clock insertion at the top's pin (review case P3) | missed by 15 to 27 ps, spread 12 ps (rise) and 27 ps (fall) wider at SS (r25); listed in `signoff/pending` |
| release run from a clean checkout (`make signoff-lp`) | not run; r25 built both levels in the working tree |
| views' check and a second hand-off of release 1.1 | views written and checked at both levels and every corner (r25, pass); no second hand-off |
| mutants 22 and 108, in the new logic | survive: behind its gate the FIFO's own write enable decides nothing, and the ring gate's loaded term only adds clock edges, so no port changes and the locked testbench can't see either |
| receive skew group (fix 3) | not taken: on the new tree the receive flops are not late, and clocking them earlier doubled the register spread (r21) |
| flavours and sizing (fix 4) | not done; the goals are met without them |

Release 1.0.1 changes no RTL, layout or sign-off configuration against
release 1.0. It changes the hand-off, the notes and the tests:

* The top's Liberty views are written from the flat context of both levels'
  netlists and SPEF, so that their clock insertion reaches the registers
  inside the partitions and their receive and scan arcs follow the real
  paths. `make views-check` compares every view with the timing of its
  context at every corner, and fails on the views of release 1.0 (run r17).
* Every hand-off view is written anew from the databases, with its dates
  cleared and its free orders sorted, so two hand-offs give the same
  checksums.
* The integration notes give the released design's figures, with the
  freeze's beside them where they differ, and the views' insertion.
* The ECO testbench's `pam4` run sweeps a separate `PAM4` write in the start
  block, and `make pam4-ports` times every `CTRL` write from `cfg_valid` at
  the partition. The cycle-exact sweeps of the `pam4` run and `make
  prove-eco`, which came after d8ca2dc (run r16), are part of 1.0.1 too.

| target | required | freeze | release 1.0.2 (partition r12, top r26) | release 1.1 (r23, r25) | state |
|---|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 28 ps | 941 ps | partition +45.2 ps (+56.9 register to register), top +88.7 ps, flat +56.9 ps | partition +44.1 ps (+55.4), top +96.6 ps, flat +55.4 ps | partition +34.7 ps, top +86.9 ps, flat +51.5 ps (floor +20) | met |
| hold, 8 ps uncertainty at SS, TT and FF | slack >= 0 | partition +4.6 ps, top +10.5 ps, flat +1.6 ps (all at FF) | partition +6.4 ps, top +12.0 ps, flat +3.3 ps (all at FF) | partition +5.4 ps (floor +4.6), top +3.2 ps, flat +3.0 ps (floor +1.6) | met |
| cycles per worst-case codeword | <= 21.4 | 20.02 | 20.02 | 20.02 | met |
| die area, the outline at the freeze | <= 13,364.2 and 69,836.6 um2 | 13,364.1 and 69,836.6 um2 | the same | the same, kept by the frozen check | met |
| partition utilization | 50% | 49.9% | 50.3% | 48.7% | met (48 to 52%) |
| channels between partitions | <= 10 um | 4.32 um | 4.32 um | unchanged (the same floorplan) | met |
| SLVT share of cells | <= 25% | partition 6.8%, top 0% | partition 6.7%, top 0% | partition 8.5%, top not measured | met |
| receive and transmit register stages | 2 and 4 | 2 and 4 on all 800 bits | the same | not checked | met |
| static IR drop on the injection window | 1.5% in the partition, 1.5% in the top | partition 1.44%, top 1.05% (r19) | partition 1.44% (r19), top 1.19% | partition 0.99%, top 0.92% | met |
| power at TT on the injection window | reported | partition 52.55 mW, all 232.29 mW (r19) | partition 52.73 mW (r19), all 232.53 mW, spine 21.63 mW | partition 37.26 mW (goal 47.45), all 168.63 mW (goal 209.70), spine 19.61 mW (goal 19.89) | measured |
| instances touched by the ECO | < 5% of 35,040 | | 507 added, none removed, resized or moved (1.45%) | not an ECO | met |
| outline, pins, pin order, macro placement kept by the ECO | unchanged | | partition: 0 changes, the abstract equal; top: ports, pins, pin order and outline equal the freeze's (frozen check) | ports, pins, pin order and outline equal release 1.0.1's at both levels (frozen check) | met |
| scan shift through every chain | pass | 4 partition chains, 20 top chains | the same, 9 flops more in each partition and 106 on the `hclk` chain (107) | 4 partition chains, 20 top chains | met |
| testbench mutants | 26 of 30, 14 of 20 in control | partition 28/30 and 20/20, top 27/30 and 17/20 (r15, r18) | partition 28/30 and 19/20, top 27/30 and 17/20 (r26), 5 of 5 PAM4 faults | partition 29/30 and 18/20, top 28/30 and 17/20, 5 of 5 PAM4 faults (r23, r25) | met |
| RTL line and branch coverage | 90% | partition 100% and 99.5%, top 98.8% and 98.9% | partition 100% and 99.5%, top 98.8% and 98.9% | partition 100% and 99.5%, top 98.8% and 98.9% | met |
| DRC, LVS, equivalence, gate-level simulation | pass | pass at both levels | pass at both levels | pass at both levels | met |
| cells against the requirements' estimate | about 25,000 a partition, 12,000 in the spine, 110,000 in all | synthesis 31,341, 10,323 and 135,687; routed 35,040, 16,693 and 156,853 | synthesis 31,791 and 10,467; routed 35,547, 17,776 and 159,964 | synthesis 31,792 and 10,467; routed 33,997, 16,069 and 152,057 | above the estimate |

The partition is above the estimate because it holds 7,507 flops against
the plan's 5,700: the placement ring keeps a 544-bit map in each of its four
stages whatever the number of codewords in flight, and the writer buffers
one more map. Scan, the clock trees and 2,338 hold buffers add the rest by
routing (*Floorplan and clocking*, section *Partition outline*). The spine
grows from synthesis to routing by its trees, hold buffers and repair.

The thinnest margins are FF hold inside the partition (+6.4 ps alone,
+3.3 ps flat, run r26) and the partition's IR drop of 1.44% against 1.5%,
which the macros' own pins set. The SRAM macros have a typical-only Liberty view, so
timing, power and IR drop through them are estimates. The DRC deck reads a
sample of windows (36 of 150 in the partition, 144 of 720 at the top). Two
more draws in the ECO partition (`--seed 2` and `3`) and one at release
1.0.1's top (`--seed 2`) also passed, which still leaves windows unread, and
release 1.0.2's top had sign-off's own draw only.
The Liberty views are nominal, as OpenSTA's `write_timing_model` writes
them: their setup and hold constraints leave out the 5% on-chip variation
inside the block (up to 35 ps at the top's ports at SS in release 1.0.1's
views), and each output has one clock-to-output arc, from its latest path
(up to 18.6 ps later than the earliest at SS). The integration notes give both per port group, for the
chip to allow for. The `cfg_valid` timing of the PAM4 mode is checked on the
RTL only, by `make pam4-ports`, because sign-off's bench may not reach into
the design.
Known weaknesses of the testbench are listed in the verification notes, and
the records in `runs/` (`closure_freeze.rst`, `closure_eco.rst`) give what
failed on the way and what went unchecked.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of the frozen design, one module per file: `ceg_*` is the partition, `pemba_*` the top |
| `lp/` | release 1.1's patches of the RTL, applied after the ECO's by `make lp-src`, which refuses a patch outside `rtl/` |
| `eco/` | the release's patches, applied to a copy by `make eco-src`: the PAM4 ECO's patches of the RTL, the reference model and the testbench, then the configuration bridge's mend of the spine and its tests; in `eco/ports/` the port monitors of `make pam4-ports` |
| `models/` | simulation models of the three SRAM macros, written from their LEF and Liberty pins |
| `model/` | the bit-exact Python reference model and the generator of the golden cases |
| `tb/` | the self-checking top-level testbench |
| `tests/` | model tests, golden cases, the four-state check and the formal miters |
| `designs/` | the design descriptions that `signoff` reads, of the freeze, the ECO and release 1.1 |
| `flow/` | ORFS settings, own Tcl stages and SDC of each level, the ECO stages, and release 1.1's flows (`flow/ceg_stream_lp`, `flow/pemba_ceg_lp`, `flow/lp*.mk`) |
| `signoff/` | sign-off configurations of the freeze, the ECO and release 1.1, the specification's limits, and in `signoff/frozen/` release 1.0.1's outlines and pins as DEF, written by `make frozen-defs` |
| `doc/` | specification, interface, floorplan, design review, verification, ECO plan, power recovery plan and integration notes |
| `runs/` | the table of runs, a record of each and the closure records of the freeze, the ECO and release 1.1 |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. It also uses OpenROAD-flow-scripts
with the ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog 13,
KLayout, SymbiYosys with ABC, GNU patch and Python 3 with pytest.

## Tests

`.ci/run` installs pytest if it is missing and runs `make ci`, which runs
each step below and ends with a line `ci: N passed, M failed`:

* `make model-test`: the reference model's tests;
* `make bench` and `make bench-stream`: `signoff run --only lock,design,bench`
  on both levels, and `make mutants` on the top;
* `make bench-eco`: the ECO copy's model tests and `signoff run --only
  lock,design,bench` of the ECO top configuration;
* `make bridge-guard`: the bridge's tests on a copy of the released spine
  without the mend, where each of the three runs that carry them must fail;
* `make prove-eco`: the proof that the ECO partition's one surviving mutant
  in control logic leaves the image unchanged (SymbiYosys, `abc pdr`);
* `make pam4-ports`: the ECO testbench's `pam4` run with monitors on two
  partitions' ports, which times every `CTRL` write from `cfg_valid` at the
  partition (Verilator, on the ECO RTL);
* `make xcheck` and `make slots`: the four-state reset check and the
  three-against-four slots check;
* the partition's flow through global placement, `scripts/check_floorplan.py`
  and `signoff run --early` on the placed partition, and `signoff run --early`
  on the top;
* `make lp-src-guard`: `make lp-src` must refuse a release 1.1 patch that
  changes the testbench;
* `make bench-lp`, `make ceg_stream_lp-synth` and `make ceg_stream_lp-early`:
  the testbench, synthesis and `signoff run --early` on the synthesized
  netlist of the release 1.1 partition;
* `make pemba_ceg_eco-synth` and `make pemba_ceg_eco-early`: synthesis of the
  release's top and `signoff run --early` on its netlist.

The proofs of release 1.1's RTL changes take about 28 minutes and are not
in CI: `make prove-lp` (k-induction miters of the four changed units against
the released ones) and `make prove-lp-faults` (each miter must find a fault
planted in a copy).

`make signoff` rebuilds every level from a clean checkout to GDS, the
freeze and then the release (`make ceg_stream_eco`, the partition's ECO,
and `make pemba_ceg_eco`, the release's top from synthesis), runs
`signoff run` on all four configurations and runs the project's own checks
on both: scan shift through every chain, flat timing of both levels in all
four placed contexts with the sign-off parasitics, the targets that
`signoff` does not measure, the four-state check, `pam4-ports` and
`bridge-guard` on the ECO RTL, the count of instances that the ECO touched,
the check of the hand-off views and a second hand-off. `make handoff` writes the views of both levels
(GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and pin order, with
checksums) anew from the final databases, for the release in
`build/handoff/release` and for the freeze in `build/handoff/freeze`.
`make views-check` compares every Liberty view with the timing of the
context that it was written from, at every corner, and `make handoff-again`
writes a second hand-off and compares the checksums.

`make signoff-lp` builds release 1.1 from a clean checkout: both levels
from synthesis to GDS (`make ceg_stream_lp`, `make pemba_ceg_lp`), their
hand-off views (`make handoff-lp`), `signoff run --release` on both, and its
own checks: scan shift, flat timing in all four placed contexts with the
floors of +20 ps of setup and +1.6 ps of hold (`FLAT_SETUP_FLOOR_PS`,
`FLAT_HOLD_FLOOR_PS`), the targets, the partition's own floors
(`scripts/check_floors.py`), the clock insertion at the top's pin against
release 1.0.1's views (`make insertion-check`, seen failing on views 15 ps
late by `make insertion-check-guard`), the views' check, the proofs, and the
power while every stream is stopped (`make power-phases`). `make
power-analysis` and `make power-analysis-lp` write the power, clock network
and hold buffer breakdowns of a level from its sign-off run. `make signoff`
does not build release 1.1.
