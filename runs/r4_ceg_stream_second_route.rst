====================================
r4: ceg_stream on the changed ring
====================================

The partition was rebuilt from synthesis on commit 49835fc, in which the
ring's map queue loads a cycle after the hand-off. Three flow changes went
in with it, each from what r3 showed:

* repair margins of 40 ps for setup, 10 ps for hold and 35% for slew, since
  extraction had cost r3's worst setup path 34 ps, its worst hold path 5 ps
  and long nets a third more slew than the global-route estimate;
* each macro's clock pin gets its own buffer beside the nearest leaf buffer,
  since two 25 fF macro pins on one leaf had pushed a flop's clock slew to
  60.7 ps at TT;
* the spare gates beside the output stage are connected to the supply nets
  before the final report, and the stage stops if a supply pin is left open.

After the tree is built the SDC is read again in the flow's own mode, with
``scan_en`` free, so that the shift paths also get hold repair.

=================  ============  ============  ============
figure             r3 (final)    r4 (grt)      r4 (final)
=================  ============  ============  ============
cells              35,316        n.a.          35,494
hold buffers       1,751         2,424         2,424
utilization        46.8%         n.a.          47.9%
SS setup WNS       -26.0 ps      +42.8 ps      +44.2 ps
SS hold WNS        +18.9 ps      n.a.          +24.4 ps
FF hold WNS        +1.2 ps       +9.5 ps       +2.7 ps
=================  ============  ============  ============

Global route had no overflow (M2 43.6%, M3 38.7%). Detailed routing went
from 15,864 markers after the first pass to none after eight, in about 55
minutes on 8 threads.

The full ``signoff run`` on this layout ended SIGNOFF OPEN: every check passed
but ``record``, which needs a recorded run. Its figures::

    setup_slack_ns 0.0408   hold_slack_ns 0.0043 (func, FF)
    clock_skew_ns 0.0344    clock_slew_ps 31.9   port_skew_ns 0.0176
    ir_drop_pct 1.44 (limit 1.5)   power_mw 54.9
    router_violations 0   drc_violations 0   utilisation_pct 47.9
    mutants_percent 90.0   control_mutants_percent 95.0
    lines_percent 100.0    branches_percent 99.5

``scripts/check_floorplan.py --routed`` passed its 82 items on the final
database. What remains thin: FF hold is +2.7 ps on the ``rx_in_data`` input
paths and +5.8 ps inside, about the 4 to 6 ps that the top level takes away;
the IR drop is 1.44% against 1.5%, set by the macros' own pins; and the DRC
deck read 36 of the die's 150 windows. The partition's utilization of 47.9%
stays below the 50% target. The top has not yet been rebuilt on these views.

.. image:: images/ceg_stream_route_r4.png
   :width: 600
