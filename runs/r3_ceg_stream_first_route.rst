===================================
r3: ceg_stream first routed layout
===================================

The partition of r1 was taken through the clock tree, global and detailed
routing on M2 to M6, fill and GDS, and its views were written one corner per
session. It is the first layout that the full ``signoff run`` read.

Clock tree. Clock wires were estimated at M5 RC, the macros' clock pins were
hung on the register tree after the tree was built, and the SDC was read
again after it for setup and hold repair at SS and FF. Repair added 1,707
hold buffers. Latency at SS ran from 263.7 to 349.3 ps, 85.6 ps of skew, with
the histogram macro's read clock the latest.

Global route had no overflow on any layer::

    M2  43.86%   M3  39.06%   M4  35.95%   M5  16.17%   M6  20.64%   total 32.22%, overflow 0

Detailed routing took 3,558 s on 8 threads and ended with no violation, and
the antenna checker found none.

At the final database, with parasitics extracted and read per corner:

=================  ============  ===========  ============
figure             r1 (placed)   r3 (route)   r3 (final)
=================  ============  ===========  ============
cells              32,104        35,316       35,316
utilization        44.0%         46.8%        46.8%
SS setup WNS/TNS   +41.1 / 0     +7.6 / 0     -26.0 / -89.8
SS hold WNS        +12.0         +20.6        +18.9
FF hold WNS        n.a.          +6.0         +1.2
=================  ============  ===========  ============

The setup miss is the ring's stall path again, now with 44 ps of clock skew
against it (launch at 316.1 ps, capture at 271.9 ps)::

    u_ring.spare_valid/QN (SDFHx2)                     436.3
    ... ring hand-off control                          762.2
    _49176_/Y (OR2x4, fanout 9)                        858.9
    place2997/Y (BUFx3, fanout 8)                      938.5
    place2993/Y (BUFx10, fanout 67)                    998.2
    _49999_/Y (NAND2x1)                               1158.8
    u_ring.spare_map[185]/D                           1203.8   required 1177.8   slack -26.0

Thirteen of 15,255 endpoints miss, all loads of the two-map queue's load
enable. The enable is decided in the same cycle from ``map_ready`` and the
queue's valid flags, so the cure is in the RTL: decide the hand-off a cycle
earlier, or give the queue a landing register that loads whenever a slot
finishes. An ECO that resizes the buffer tree of that enable could recover
part of the 26 ps, and has not been tried yet.

The full ``signoff run`` on this layout (``build/signoff/ceg_stream.trial``)
passed lock, placement, size, structure, design, lvs, equiv, parasitics,
corners, power, crossings, coverage, exceptions, constrained, sdc, bench,
routing, gatesim and macros. It failed:

* slack: setup at SS, -26.0 ps on the path above;
* electrical: 167 pins over the 320 ps slew limit at SS, the worst a scan
  input of the receive band (``u_rx.rx_out_data[380]/SI``, 433.5 ps);
* clocks: one clock pin at 60.7 ps of slew at TT against 60;
* grid and ir: 128 supply pins of the spare gates beside the output stage
  were left off the supply nets, because the spares were added after the
  global connect, so the IR drop could not be counted.

The DRC and mutant checks of that run had not ended when this record was
written.

.. image:: images/ceg_stream_route_r3.png
   :width: 600
