===========================================
r11: first PAM4 ECO of the partition (FAIL)
===========================================

The first run of ``flow/ceg_stream_eco/eco.tcl`` on the routed partition of
r6 added 493 cells (16 spare gates rewired as well), placed only those, and
routed incrementally with 4 threads. The router's first pass left 1,128
markers and the sixth stubborn pass none, about 35 minutes in all. Fill
went back around the new cells, and 48,673 fillers returned to their old
places and names (823 gone, 1,040 new).

Its sign-off under ``signoff/ceg_stream_eco.toml`` passed equivalence with
the ECO RTL synthesized by the frozen script, gate-level simulation, both
timing corners, DRC, LVS, the mutant check and all five planted PAM4
faults, and failed three checks::

    FAIL  electrical   fail slew/func/SS: 9 pins over; worst eco_pam4_954/A 0.4014 ns (at most 0.32),
                       _45179_/B1 0.3935 ns (at most 0.32)
    FAIL  frozen       fail listed: 1 frozen.except names that match no change: FILLER*
    ERROR record       runs/signoff.csv has no row for ceg_stream_eco
    figures: cells_added 493, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 1066

The slew misses were all on the net of ``decode_word[0]``: the read-back
select gate stood beside ``local_data[2]``, 76 um away, and the copy of
``ctrl_rate_test``'s write logic stood in the reserved area 33 um north. The
frozen check does not count fill, so the exception for it named nothing.

Hold at FF fell on paths that the ECO did not touch, because the router
also rerouted clock wires (1,066 nets rerouted for 768 that the script
opened):

=================================================  ========  ========
endpoint, hold at FF                               r6        r11
=================================================  ========  ========
``u_writer.buffer[530]`` from ``map_data[530]``    +4.60 ps  +3.98 ps
``u_writer.buffer[528]``                           +4.78 ps  +4.16 ps
``u_writer.buffer[496]``                           +4.87 ps  +4.25 ps
=================================================  ========  ========

The capture clock of ``buffer[530]`` arrived 1.3 ps later
(``clkbuf_2_0_0_u_writer.buffer_clk`` 22.43 ps became 23.39 ps), and the
data path was unchanged. Setup fell from +45.2 to +43.7 ps at SS.

Fixes for the next run (r12): ``ctrl_pam4`` and its write logic beside
``ctrl_rate_test``, the select gate beside ``decode_word[0]``, no fill
exception, and a delay buffer in front of each register endpoint within
7 ps of a hold miss at FF in the frozen database (14 endpoints).
