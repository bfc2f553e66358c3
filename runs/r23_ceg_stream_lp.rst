==============================================
r23: ceg_stream_lp signed off at its floors
==============================================

Run r22 left the partition's FF hold at +3.7 ps, below the floor of
+4.6 ps, on the receive inputs. The receive flops are clocked 4 ps before the
mean at the tree's estimate and 8 ps after it once routed, so the common
10 ps hold margin of repair at the tree is not enough for them. In r23 the
tree stage repairs the receive inputs with 6 ps more margin
(``STREAM_RX_HOLD_EXTRA_PS``), by lowering their minimum input delay for the
repair only and reading the SDC again afterwards. This added 345 buffers at
the tree (1,959 in place of 1,614), where a 16 ps margin for every endpoint
had added 2,592.

The run rebuilt the partition from the tree on (``make ceg_stream_lp-route
ceg_stream_lp-final``) and then ran ``signoff run signoff/ceg_stream_lp.toml
-j 6 --record``, which wrote the figures to ``runs/signoff.csv``::

    PASS  frozen       4 of 4 items passed, 55 s
    PASS  slack        36 of 36 items passed, 125 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=5428.9 ... power_mw=37.256 ... setup_slack_ns=0.034735 hold_slack_ns=0.005399
    SIGNOFF PASS ceg_stream_lp: 30 passed; not applicable: antenna, rebuilt, levels, record

``scripts/check_floors.py`` passes on this report (setup +34.7 ps against
+20, hold +5.4 ps against +4.6) and fails on r22's. The worst hold path at
FF is still a receive input, ``rx_in_data`` into ``u_rx.rx_out_data``,
at +5.4 ps in the flow's report too.

=============================  ================  ================  ================
figure                         reference (r20)   r22               r23
=============================  ================  ================  ================
power on the window            52.51 mW          37.13 mW          37.26 mW
clock tree                     7.77 mW           3.92 mW           3.93 mW
macros                         24.69 mW          13.15 mW          13.15 mW
hold buffers                   2,501, 0.71 mW    1,699, 0.55 mW    2,044, 0.67 mW
SS setup                       +42.7 ps          +32.6 ps          +34.7 ps
FF hold alone                  +6.3 ps           +3.7 ps           +5.4 ps
cell area                      5,618.6 um2       5,403.1 um2       5,428.9 um2
utilization (check)            50.2%             48.5%             48.7%
IR drop                        1.44%             0.99%             0.99%
mutants (all, control)         28/30, 19/20      29/30, 18/20      29/30, 18/20
=============================  ================  ================  ================

Coverage is 100% of lines and 99.5% of branches (the one branch missed is
the xorshift's else, as in the release), and the five PAM4 faults are
caught. Outline, ports, pins and pin order pass sign-off's frozen check
against release 1.0.1's routed partition.

The partition draws 70.9% of the reference and 70.7% of release 1.0.1's
52.73 mW, against a goal of 47.45 mW.

While every stream is stopped (0 to 15,426.8 ns of the workload run,
``scripts/phase_power.py``), it draws 15.98 mW against 57.84 mW for the
reference and 57.98 mW for release 1.0.1. Both RTL changes act there: the
macros are clocked only when enabled (7.55 mW of macros, 7.0 mW of which is
the specification's allowance), and the ring's stage registers stop.

Not run in r23: flat timing in the top's contexts (the release 1.1 top is
built on these views afterwards), gate-level simulation beyond sign-off's,
and ``make prove-lp``, which ran on the same patches before (28 minutes).
