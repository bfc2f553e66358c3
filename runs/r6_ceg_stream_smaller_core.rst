==================================
r6: ceg_stream on a smaller core
==================================

Run r4 met timing but routed at 47.9%, below the 50% target, because cell
area grew 9% from placement to routing where the first outline allowed 15%.
Its routed cells, taps and macros took 6,353 um2, so 50% needs a core of
12,706 um2. The core was lowered by two steps of 2.16 um, to 139.536 by
90.720 um (die 140.616 by 95.040 um), and the partition was rebuilt from
its synthesized netlist of r4 with no other change. The macros, the receive
band and the pins all follow the outline by query.

=================  ============  ============  ============
figure             r4 (final)    r6 (grt)      r6 (final)
=================  ============  ============  ============
core               13,261.5 um2  12,658.7 um2  12,658.7 um2
cells              35,494        35,040        35,040
hold buffers       2,424         2,338         2,338
utilization        47.9%         49.6%         49.6%
SS setup WNS       +44.2 ps      +40.4 ps      +47.3 ps
FF hold WNS        +2.7 ps       +9.2 ps       +4.6 ps
wire length        296,563 um    n.a.          302,955 um
=================  ============  ============  ============

The utilization column is the flow's own count of cells, taps and macros
over the core; signoff's ``utilisation_pct`` read 49.9%. Global route had no
overflow (M2 47.1%, M3 39.9%). Detailed routing went from 15,855 markers
after the first pass to none after five, in about 30 minutes on 8 threads.

The full ``signoff run`` with ``--record`` passed every check but ``record``,
which failed only because the pending list still held its row. The row was
removed and runs/signoff.csv committed. Its figures::

    setup_slack_ns 0.0452 (stream_id[1] to a seed register)
    hold_slack_ns 0.0046 (func, FF, u_ring.map_data[530] to u_writer.buffer[530])
    clock_skew_ns 0.0418   clock_slew_ps 36.5   port_skew_ns 0.0168
    ir_drop_pct 1.44 (limit 1.5)   power_mw 54.8
    router_violations 0   drc_violations 0   utilisation_pct 49.9
    mutants_percent 90.0   control_mutants_percent 95.0

``scripts/check_floorplan.py --routed`` passed its 82 items. Still thin:
FF hold of 4.6 ps, and the IR drop of 1.44% against 1.5%, set by the macros'
own pins. The DRC deck read 36 of the die's 150 windows.

.. image:: images/ceg_stream_route_r6.png
   :width: 600
