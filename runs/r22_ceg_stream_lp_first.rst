===============================================
r22: first build of ceg_stream_lp with its RTL
===============================================

The first full build of the release 1.1 partition used both RTL changes
(the macro clock gates and the ring's stage gate, patches in ``lp/``) and
the flow of ``flow/ceg_stream_lp``: tree d of run r21, each macro gate
clocked at the level that matches the flops, and the receive flops packed
into their band again before legalization. It ran from synthesis to sign-off
(``signoff run signoff/ceg_stream_lp.toml -j 6``).

Placement
=========

The first two placements of this netlist failed the floorplan check
``receive flops in a band of at most 3.0 um``, at 3.5 um (rows 29.97 to
33.48 um). Repair sized 24 receive flops up, and legalization pushed their
neighbours out of the six band rows. Keeping the flops fixed failed in two
other ways: a sized flop then overlapped the tap cell at its row's end
(DPL-0033), and with ``dont_touch`` global placement's repair stopped on
RSZ-3006. The flow now runs the band placement again at the new sizes just
before detailed placement (``detail_place_pre.tcl``) and fixes the flops,
and the check passes.

Sign-off
========

Every check passed except ``record``, which compares with the reference's
recorded figures (cell area 5,618.6 um2, power 52.51 mW) and needs a
``--record`` run.

::

    PASS  frozen       4 of 4 items passed, 50 s
    PASS  power        3 of 3 items passed, 683 s
    PASS  ir           2 of 2 items passed, 783 s
    PASS  gatesim      24 of 24 items passed, 968 s
    PASS  mutants      2 of 2 items passed, 1061 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       5 of 5 items passed, 221 s
    FAIL  record       16 of 18 items passed, 0 s
    figures: ... cell_area_um2=5403.1 ... power_mw=37.135 ... setup_slack_ns=0.032557 hold_slack_ns=0.003711

========================  ==================  ==================
figure                    reference (r20)     r22
========================  ==================  ==================
power on the window       52.51 mW            37.13 mW
macros                    24.69 mW            13.15 mW
clock tree                7.77 mW             3.92 mW
flops                     12.98 mW            12.97 mW
hold buffers              2,501, 0.71 mW      1,699, 0.55 mW
IR drop                   1.44%               0.99%
SS setup                  +42.7 ps            +32.6 ps
FF hold alone             +6.3 ps             +3.7 ps
cell area                 5,618.6 um2         5,403.1 um2
utilization (check)       50.2%               48.5%
mutants (all, control)    28/30, 19/20        29/30, 18/20
========================  ==================  ==================

The macro gates took 11.54 mW, as the plan estimated from the enables'
duties, and the tree 3.85 mW. That saving rests on the macro Liberty of the
kit, which charges 1.345 pJ for each clock edge whatever the enables, so the
gates remove exactly the edges of idle cycles.

Three mutants survive. Mutant 92 is the held PAM4 load that ``make
prove-eco`` proves harmless. Mutants 22 (the FIFO's write enable stuck at 1
at the macro) and 108 (the ring's loaded term inverted in the stage gate's
enable) are in the new logic. Behind its gate the macro's own write enable
no longer decides anything, and the inverted term only opens the gate in
more cycles, so neither changes a port. The locked testbench can't see them.

Hold below the floor
====================

FF hold in the partition alone was +3.7 ps at sign-off (+2.5 ps in the
flow's report), below the floor of +4.6 ps. Every worst endpoint is a
receive flop (``rx_in_data`` into ``u_rx``). At the tree the receive flops
sat 4 ps before the mean at FF, and on the routed layout 8 ps after it.

A hold ECO on the routed database (extraction, ``repair_timing -hold`` with
an 8 ps margin, 147 buffers, incremental route) did not route: the detailed
router started from 1.5 million markers and ended on connectivity breaks at
the nets whose pins had moved. It was dropped. A 16 ps hold margin for every
endpoint at the tree then gave 4,206 hold buffers in place of 1,614, and was
stopped at global route. The next run repairs the receive inputs with 6 ps
more margin than the rest (run r23).
