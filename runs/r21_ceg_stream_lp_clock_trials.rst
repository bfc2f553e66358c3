====================================================
r21: clock tree trials of ceg_stream_lp at the tree
====================================================

We judged the partition's clock tree at CTS before routing anything. Each
trial ran the flow's ``ceg_stream-cts`` stage, repair included, in a
scratch build on a copy of a placed database, and the clock network was then
read at TT with placement parasitics (OpenSTA's ``Clock`` group of
``report_power``, which holds the tree's buffers and the switching of every
clock net). These are estimates for ranking only. Sign-off power is measured
on the routed layout with the workload's activity.

Trials on the reference placement
=================================

Trials a to d started from the placement of the reference (run r20), whose
macros are still clocked from the tree directly.

=====  =========================================================  =======  ======  =====  ======  =======  ==========
trial  tree (LVT unless named, no dummy loads except the base)    buffers  um2     mW     hold    SS mean  SS spread
=====  =========================================================  =======  ======  =====  ======  =======  ==========
base   r20: BUFx12 everywhere, 601 dummy loads                    856      242.8   9.09   2,432   341.2    40.0
a      BUFx4, BUFx6f, BUFx8 offered (BUFx8 taken throughout)      1,001    175.1   7.29   2,141   337.5    36.4
b      as a, RVT                                                  1,008    176.4   6.82   2,723   417.6    45.8
c      BUFx4 leaves, BUFx6f, BUFx8 root                           1,370    160.4   6.76   2,481   350.5    44.4
d      BUFx6f leaves on up to 24 sinks in 40 um, BUFx8 root       525      82.8    4.87   2,437   342.2    47.7
=====  =========================================================  =======  ======  =====  ======  =======  ==========

Trial d has the fewest buffers and the least power at the insertion of the
reference. Its worst clock slew at a register is 47 ps at TT (63.7 ps at
SS), under sign-off's 60 ps at TT. The RVT tree of trial b is 80 ps slower
and needs 300 more hold buffers, so the tree stays LVT.

Trials on the release 1.1 netlist
=================================

Trials g to j started from a placement of the release 1.1 netlist, which has
the six macro clock gates and the ring's stage gate, all with tree d.

=====  ===================================================  =======  ==========  ==========  ====================
trial  macro gates and receive flops                        hold     SS mean     SS spread   receive mean at SS
=====  ===================================================  =======  ==========  ==========  ====================
g      gates at the level of a leaf buffer, receive on tree  2,034   320.1       36.2        313.2
h      gates at the level nearest the mean, receive on tree  1,731   322.3       36.2        316.2
i      as h, receive leaves two levels above a leaf          1,425   328.8       73.0        301.4
j      as h, receive leaves three levels above a leaf        2,713   337.8       113.5       290.9
=====  ===================================================  =======  ==========  ==========  ====================

In trial g the macro pins came 16 to 27 ps after the flops at TT (258 to 270
ps against a mean of 242.5 ps), because a
gate with its 25 fF pin is slower than a leaf buffer. The flow now tries each
gate one, two and three levels above its nearest leaf and keeps the level
whose macro pin is closest to the flops' mean at SS. All six took two levels
(305 to 318 ps against a mean of 320 ps), and the macro hold buffers fell
from 236 to 29 at the histogram and from 236 to 117 at the FIFO.

The receive flops sit 6 ps before the mean on tree d, not 26 ps after it as
in release 1.0.1, and still take 1,002 hold buffers (h). Those come from the
receive ports' budget of 0 ps minimum input delay at the mean arrival, with
the 8 ps hold uncertainty and the 5% derate, not from skew. Clocking them
earlier (i) removed 306 buffers but doubled the register spread, because the
extra leaves load the upper nets of the tree, and it moved other flops 24 ps
later. Three levels (j) made both worse. The spread counts in the insertion
spread that the chip sees, so the receive flops stay on the tree
(``STREAM_RX_TAP_LEVELS = 0``).

Tree d with the gates of h went into the flow (``flow/ceg_stream_lp``).
