=======================
Closure of the PAM4 ECO
=======================

The PAM4 value mode (*pemba-ceg codeword error generator*, section *PAM4
value mode*) went in as an ECO on the frozen, routed partition, by the plan
of *PAM4 value mode as an ECO* and its review (cases E1 to E6 of the design
review). One ECO database serves all four copies. Runs r11 (failed) and r12
built and signed off the partition, r13 the top.

What changed
============

The RTL, model and testbench changes are patches in ``eco/``.
``flow/ceg_stream_eco/eco.tcl`` patched the routed database of r6:

=====================================================  =====
cells of the patch                                     count
=====================================================  =====
NAND2 and AND2 in front of the 200 image registers     400
lane masks (two a lane)                                40
mode registers, stitched into a scan chain             9
D logic copied from the rate-test twins                14
lane-group modes, held-beat mode and read-back         28
scan link buffers                                      18
hold buffers (register endpoints within 7 ps at FF)    14
total, of which 16 on spare gates                      523
=====================================================  =====

That is 507 instances added and none removed, resized or moved, 1.45% of
the partition's instances against a limit of 5%, counted alike by
``scripts/eco_touched.py`` and by signoff's frozen check. The sixteen spare
gates of the output stage that took functions kept their places, and their
inputs moved from their tie cells to the new nets. Fill was removed and placed again: 48,643
fillers came back at their places with their names, 853 went and 1,065 are
new. The outline, the pins and their order, the macros and every old cell
kept their places, and the ECO partition's LEF equals the frozen one, so
the top kept its routed database.

What the router moved
=====================

The script opened 796 nets, and the router rerouted 1,087. The other 291
lie around the new cells and include clock nets: in r11 the capture clock
of the writer's map buffer came 1.3 ps later at FF through
``clkbuf_2_0_0_u_writer.buffer_clk``, which took 0.6 ps from the worst hold
path of the freeze. The delay buffers of r12 more than made up for it.

Figures before and after
========================

===================================  ==================  ==================
figure                               freeze (r6, r8)     ECO (r12, r13)
===================================  ==================  ==================
partition instances                  35,040              35,547
partition utilization                49.9%               50.3%
partition setup at SS                +45.2 ps            +44.1 ps
partition register to register       +56.9 ps            +55.4 ps
partition hold at FF                 +4.6 ps             +6.4 ps
top setup at SS, hold at FF          +88.7 ps, +10.5 ps  +88.7 ps, +10.5 ps
flat setup at SS                     +56.9 ps            +55.4 ps
flat hold at FF                      +1.6 ps             +3.3 ps
IR drop, partition and top           1.44%, 1.01%        1.44%, 1.01%
power, partition and top (TT)        54.77, 239.98 mW    54.83, 240.23 mW
mutants, partition                   27/30, 19/20        28/30, 19/20
mutants, top                         27/30, 17/20        27/30, 17/20
===================================  ==================  ==================

What failed or went unchecked
=============================

* r11 failed the slew limit on ``decode_word[0]`` (read-back gate 76 um
  away), listed a fill exception that matched nothing, and lost 0.6 ps of
  FF hold. r12 fixed all three.
* The top's first ECO database, a byte copy of the freeze, was refused as a
  frozen start, and a renamed abstract beside the DEF broke the GDS merge
  (r13).
* The flat FF hold on the receive inputs fell from +5.4 to +5.1 ps.
* At the ECO's sign-off (r12, r13, and the release run r15) the PAM4 run
  located a mode switch through the delay agreement between modes rather
  than a cycle count. Sweeps added to that run after release 1.0 place PAM4
  changes, stops and starts to the cycle against the start rule, but not
  against ``cfg_valid`` itself, and a separate ``PAM4`` write in the start
  block is still not exercised (verification notes, known weaknesses).
* The DRC deck read a sample of windows, as at the freeze, and LVS traced
  metal to the cells' pins only. Other draws (``signoff run --only drc
  --seed``, 2 and 3 in the partition and 2 at the top, on the release
  databases) passed too.
