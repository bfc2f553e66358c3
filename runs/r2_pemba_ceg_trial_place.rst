================================
r2: pemba_ceg trial placement
================================

The top was synthesized with the partitions as black boxes, from an abstract
and timing views of the placed partition of run r1. Because that partition
had no clock tree yet, its views were written from a copy with a stock tree
(333 to 444 ps of insertion at SS), which the routed partition's own views
will replace.

The partition outline of r1 (140.616 by 99.360 um) sets the die at 351.432
by 207.360 um, with a 70.2 um spine and 4.32 um channels between stacked
copies::

    u_stream0 R0 0.000 2.160 to 140.616 101.520
    u_stream1 R0 0.000 105.840 to 140.616 205.200
    u_stream2 MY 210.816 2.160 to 351.432 101.520
    u_stream3 MY 210.816 105.840 to 351.432 205.200

    north M5 443, M7 1273, all 1716
    south M5 407, M7 1237, all 1644
    spine: 15449 cells, 2388.0 um2 on 14079.0 um2 of rows, 17.0%

Timing at SS with derates and ideal clocks met in both modes. The worst
``clk`` paths are the receive outputs and the line phase unit's sync input::

    rx_out_data[410] (output)                        required 537.00  actual 387.19  slack 149.81
    u_line_phase.block_end/D                         required 870.88  actual 714.02  slack 156.86
    u_cfg_master.answer_rdata[27]/D                  required 873.38  actual 709.65  slack 163.74

=================  ==========  ==========
figure             func        shift
=================  ==========  ==========
setup WNS / TNS    +149.8 / 0  +435.0 / 0
hold WNS           +24.2       +24.2
=================  ==========  ==========

Two points make these figures optimistic. With ideal top clocks the timer
adds the partition's insertion delay on the capture side only, so setup into
a partition reads up to 333 ps better than it is (without that credit the
worst cases are still positive: rx_in about +61 ps, cfg_valid about +94 ps).
The partition's views also carry its 5% derates, which the top applies
again, and that is pessimistic. Flat timing with extracted parasitics is the
judge once both levels are routed.

A global route of this database, outside the flow, had no overflow, and
``check_power_grid`` found both supply nets connected. ``signoff run
--early`` gave SIGNOFF PARTIAL with lock, placement, exceptions (3 of 3),
constrained (19 of 19) and sdc (21 of 21) passed. Not run here: the top's
clock trees, routing, IR drop and every check after them.

.. image:: images/pemba_ceg_place_r2.png
   :width: 600
