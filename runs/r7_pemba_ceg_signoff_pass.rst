=========================================
r7: both levels at SIGNOFF PASS, flat hold
=========================================

The top was rebuilt from its floorplan on the views of run r6's partition,
with the M7 strap pairs of r5's fix. Its die is 351.432 by 198.720 um. The
partition's run had passed after its record was taken, and the top's run
with ``--record`` ended SIGNOFF PASS with all 29 checks, ``levels``
included::

    PASS  levels  ceg_stream: build/signoff/ceg_stream/report.json says PASS
    SIGNOFF PASS pemba_ceg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

====================  ============  ============
figure                r5 (top)      r7 (top)
====================  ============  ============
die                   351 x 207 um  351 x 199 um
SS setup WNS          +84.9 ps      +112.9 ps
hold WNS (FF)         +9.1 ps       +6.6 ps
IR drop, VDD / VSS    1.94 / 2.10%  1.02 / 0.92%
clock skew            18.5 ps       20.5 ps
spine cells           16,393        16,199
mutants (control)     26/30 (16/20) 27/30 (17/20)
DRC, router errors    0, 0          0, 0
====================  ============  ============

Global route had no overflow (M3 43.9% at most). Both levels' own checks ran
on these layouts. Scan shift passed through the partition's 4 chains and
the top's 20. ``scripts/check_targets.py`` passed all five targets, with the
partition at 49.9% utilization. Flat timing passed setup at SS (+56.9 ps)
and hold at SS (+23.8 ps) and TT (+10.5 ps), and failed hold at FF::

    flat: FF func hold worst -0.8 ps, total negative -1.5 ps, 3 endpoints below zero
    flat:   rx_in_data        -0.8 ps  rx_in_data[239] -> u_stream0/u_rx.rx_out_data[239]$_DFF_P_/D

Timed at the top alone, the same path had +6.5 ps of hold slack at the
partition's pin. The partition's FF view asks for about 7 ps less hold at its
receive inputs than the flat netlist does, and the top's repair margin of
8 ps was partly used up by routing. The top's hold margin at the tree and at
global route was raised to 16 ps (run r8), which puts hold buffers on the
receive inputs at the top, where the setup slack of these paths (+160 ps in
flat timing) leaves room for them.

.. image:: images/pemba_ceg_route_r7.png
   :width: 600
