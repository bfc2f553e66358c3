======================================
r8: top hold margin for flat timing
======================================

Flat timing of run r7 missed hold at FF by 0.8 ps on three receive inputs of
the south partitions (see r7). The top's repair margin for hold, at the tree
and at global route, was raised from 8 to 16 ps, and the top was rebuilt
from its tree on the same partition views. Nothing else changed.

=====================  ============  ============
figure                 r7            r8
=====================  ============  ============
hold buffers (tree)    806           1,133
hold buffers (grt)     20            187
SS setup WNS (top)     +112.9 ps     +88.7 ps
FF hold WNS (top)      +6.6 ps       +10.5 ps
flat FF hold           -0.8 ps       +1.6 ps
flat FF hold, rx_in    -0.8 ps       +5.4 ps
spine cells            16,199        16,693
=====================  ============  ============

The full ``signoff run`` of the top, with ``--record``, ended SIGNOFF PASS
with all 29 checks and the partition's run of r6 as its ``levels`` check::

    setup_slack_ns 0.0887   hold_slack_ns 0.0105 (func, FF)
    clock_skew_ns 0.0228    port_skew_ns 0.0066
    ir_drop_pct 1.01 (VDD, 7.05 mV at a clock buffer of the spine)
    router_violations 0   drc_violations 0 (144 of the die's 720 windows read)
    mutants_percent 90.0   control_mutants_percent 85.0
    lines_percent 98.8     branches_percent 98.9

Every own check passed on these layouts::

    flat_timing: PASS, setup at SS and hold at SS, TT and FF in func and shift
    scan_shift: PASS, 20 chains of pemba_ceg, 4493 scan flops at this level, 2133 shift cycles
    scan_shift: PASS, 4 chains of ceg_stream, 7508 scan flops at this level, 2133 shift cycles
    check_targets: 5 passed, 0 failed

Flat setup was +56.9 ps at SS and flat hold +23.8 ps at SS and +10.5 ps at
TT. The worst flat hold at FF, +1.6 ps, is inside the partition
(``u_ring.map_data[530]`` to ``u_writer.buffer[530]``), where the partition
alone read +4.6 ps. It is the thinnest margin of the design.

.. image:: images/pemba_ceg_route_r8.png
   :width: 600
