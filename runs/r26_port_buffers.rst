============================================================
r26: release 1.0.2's top with its port buffers at their pins
============================================================

Run r25 left one own check open on release 1.0.2. In the release's top view
at FF the latest AHB-Lite output came 2.22 ps before its context, against
the views check's bound of 2 ps::

    ahb        output         121.62     123.84      -2.22  FAIL, beyond 2 ps           130.03
    check_views: pemba_ceg FF FAIL, 19 of 20 within bounds

A view carries the wire between a port and its buffer only as the pin's
capacitance. The frozen top's placement leaves the port buffers free, and
the placer had put them where their loads pulled them. Measured on r25's
layout, every port buffer outside the receive columns stood away from its
pin:

==================  =======  ================
ports               buffers  farthest (r25)
==================  =======  ================
``tx_out_data``     800      78.3 um
``scan_in``, out    40       49.9 um
``tx_in_data``      800      45.6 um
``ahb_hrdata``      32       35.1 um
other ``ahb_*``     38       27.7 um
``tx_*_sync``       2        33.6 um
``rst_n``           1        19.9 um
``hresetn``         1        10.4 um
``rx_*``            1,600    8.6 um (in the receive rows)
==================  =======  ================

The fix
=======

The release's top now runs ``flow/pemba_ceg_eco/port_buffers.tcl`` in its
placement (``TOP_PORT_BUFFERS``, set only by the release's make):

* before global placement each port buffer goes to the nearest free site at
  its pin, in the order of the pins along the edge, with one free site after
  it, and stays FIRM; its port net is dont_touch, and so is an input's
  buffer, whose supply pins are connected by the script because
  ``global_connect`` passes over a dont_touch cell;
* the gate on the buffer's inner side takes the buffer's place in the R1 or
  R4 band, and the four receive regions, left with fixed buffers only, are
  dropped;
* after global placement, row-by-row placement blockages reaching 10 um under
  the partitions beside the spine keep the crowded corners' flops and hold
  buffers in the spine, and ``final.tcl`` removes every placement blockage
  before the fill.

The frozen top is unchanged, because every step is off without
``TOP_PORT_BUFFERS`` and ``final.tcl`` finds no blockage there.

Four tries failed on the way, all on a scratch copy of the top:

* The placer diverged on a receive region that held only fixed buffers
  (``GPL-0304``).
* With the buffers fixed and out of the bands, the placer spread 78 R4
  inverters out of the spine, beside the partitions. Blockages there made
  it fail, because it counts a blockage in every region (``GPL-0301``,
  utilization 190%).
* ``repair_design`` stopped on a dont_touch output buffer that it wanted to
  buffer in front of (``RSZ-3006``), and resized the ``scan_en`` buffer into
  its fixed neighbour (``DPL-0005``).
* After the tree, 178 hold buffers of the crowded corners were legalized
  beside the partitions, and their nets overflowed global routing over
  ``u_stream3`` (2,200 overflows on M2 to M6).

The first full build also left the input buffers' supply pins open (sign-off
``grid``, ``ir`` and ``lvs``) and the rows under the blockages unfilled
(``lvs``: 112 n-wells reach no tap); both were fixed as above.

The run
=======

The top was rebuilt from synthesis in the working tree, with the flow of commit e71dd50,
with 4 threads for placement and the tree and 8 for routing. Global route
had no overflow (20.2% of the tracks) and detailed route ended with 0
violations.

::

    port_buffers.tcl: 3329 port buffers placed at their pins
    port_buffers.tcl: 140 blockages beside the spine
    port_buffers.tcl: 3333 port buffers held, the farthest 3.74 um from its pin

    SIGNOFF PASS pemba_ceg_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Every port buffer now stands within 3.74 um of its pin (``tx_out_data``;
``ahb_*`` within 1.39 um). The clock pins have no port buffer, since their
trees start there. The views check passed at both levels and every corner.
The latest output of each group of the release's top is now within 0.23 ps
of its context::

    ahb        output         124.52     124.71      -0.20  ok                          130.95
    tx_out     output         335.23     335.46      -0.23  ok                          352.23
    check_views: pemba_ceg FF PASS, 20 of 20 within bounds

So the release's top no longer needs the 4 ps allowance on ``tx_out``, which
``scripts/views.sh`` now takes as an argument and which only the freeze's and
release 1.1's hand-offs get. The freeze's views passed with it.

=====================  ======================  ======================
figure                 release 1.0.2 (r25)     release 1.0.2 (r26)
=====================  ======================  ======================
setup at SS            +92.3 ps                +96.6 ps
hold at FF             +12.5 ps                +12.0 ps
power on the window    232.97 mW               232.53 mW
spine share            22.07 mW                21.63 mW
IR drop                1.07%                   1.19%
spine cell area        2,686.5 um2             2,793.0 um2
hold buffers           1,265                   2,026
wire length            316,631 um              279,433 um
flat setup at SS       +55.4 ps                +55.4 ps
flat hold at FF        +3.6 ps                 +3.3 ps
farthest port buffer   78.3 um                 3.74 um
views, ahb at FF       -2.22 ps                -0.20 ps
=====================  ======================  ======================

The port nets' hold delay now comes from hold buffers behind the port
buffers instead of the wire that the chip's driver saw, so the spine gained
761 hold buffers (1,544 on the transmit inputs after the tree, against 848)
and 106.5 um2 of cells. Power still fell by 0.44 mW, with 37,198 um less
wire. The worst
flat hold path is inside ``u_stream0`` (ring to writer), and the worst
through a partition port is ``rx_in_data[392]`` at +10.5 ps. The mean
``clk`` insertion in the release views lies within 2.1 ps of release
1.0.1's at every corner and edge, with a spread 3.5 to 11.6 ps narrower::

    SS  rise mean 404.12 -> 403.66 ps (-0.46), spread 85.36 -> 76.90 ps  fall mean 443.61 -> 444.86 ps (+1.26), spread 86.96 -> 75.39 ps  PASS
    TT  rise mean 311.68 -> 309.62 ps (-2.07), spread 69.92 -> 66.47 ps  fall mean 335.01 -> 332.99 ps (-2.02), spread 71.44 -> 67.33 ps  PASS
    FF  rise mean 256.99 -> 255.69 ps (-1.29), spread 64.51 -> 60.56 ps  fall mean 269.18 -> 267.72 ps (-1.46), spread 72.56 -> 68.28 ps  PASS

From the final reports::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3              573504        262120           45.70%             0 /  0 /  0
    M5              425201         97926           23.03%             0 /  0 /  0
    Total          2402892        484646           20.17%             0 /  0 /  0

    u_line_phase.missed_event$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R) 1287.1 1190.5   96.6 (MET)
    u_cfg_master.rdata_q[77]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  262.3  274.2   12.0 (MET)
    spine: 18044 cells, 2707.3 um2 on 13491.2 um2 of rows, 20.1%

In the working tree the top's own checks passed as well: scan shift through
all 20 chains, flat timing at SS, TT and FF in both modes, and the targets (5
of 5). Release 1.1's top has the freeze's placement, and its port buffers
still stand up to 35 um (``ahb_hrdata``) and 78 um (``tx_out_data``) from
their pins. Its views passed in run r25 with the ``tx_out`` allowance, and
it was not rebuilt here.

The release run
===============

``make signoff`` then ran on a clean clone of commit 29eac8d, which holds the
top's figures above in ``runs/signoff.csv``, from 21:50 to 00:35 (2 h 45
min), with the same thread counts. The clone stood beside the locked files,
so every configuration compared the lock, and every figure lay within 2% of
the recorded ones::

    SIGNOFF PASS ceg_stream: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ceg_stream_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS pemba_ceg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pemba_ceg_eco: 31 passed; not applicable: antenna, rebuilt, faults
    views: PASS, both levels' views agree with their timing at SS, TT and FF
    handoff-again: PASS, the checksums of both hand-offs are equal
    bridge_guard: PASS, fabric_reset, both_resets and core_reset fail on the spine without the mend
    eco_touched: PASS, 507 touched, 1.45%

The views check passed on both hand-offs, the release's with the 2 ps bound
on every group and the freeze's with the 4 ps allowance on ``tx_out``. Scan
shift, flat timing (freeze +56.9 ps and FF hold +1.6 ps, release +55.4 ps
and +3.3 ps), the targets (5 of 5 on each), the four-state check and
``pam4-ports`` passed too. The release top's database equals the working
tree's, and so do the release hand-off's checksums. The freeze's hand-off
has the checksums of release 1.0.1 (``SHA256SUMS`` of ``freeze/``
a0d963b1f84b1dcd85c1053fcc947079a3355ec5452564baf243a616df84f66a), so the
new hooks in the frozen top's scripts change nothing there.

CI passed with an empty HOME on a clean clone of 29eac8d (24 steps).

Not run here: DRC sample draws beyond sign-off's own, and release 1.1, whose
levels were not rebuilt.
