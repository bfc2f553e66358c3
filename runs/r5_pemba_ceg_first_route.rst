=====================================
r5: pemba_ceg on the routed partition
=====================================

The top was rebuilt from its floorplan on the views of the routed partition
of run r4 (abstract, and Liberty written one corner a session without a
driving cell on the clock port), routed on M1 to M7 and streamed with the
partition's GDS. Detailed routing ended with no violation. The full
``signoff run`` ended SIGNOFF FAIL on two checks, with ``levels`` open
because the partition's own run is still OPEN::

    FAIL  ir      drop/VDD: 1.9427 % (at most 1.5), 13.6 mV at u_stream1 (70.308, 154.797)
                  drop/VSS: 2.1013 % (at most 1.5), 14.7 mV at u_stream1 (70.308, 154.413)
    OPEN  levels  ceg_stream: build/signoff/ceg_stream.full/report.json says OPEN
    ERROR record  runs/signoff.csv has no row for pemba_ceg

Everything else passed, DRC included (0 violations on the windows read):

=======================  =================
figure                   r5 (sign-off)
=======================  =================
SS setup WNS (func)      +84.9 ps
hold WNS (func, FF)      +9.1 ps
hold WNS (func, SS)      +18.9 ps
clock skew               18.5 ps
port skew                11.1 ps
spine cells              16,393 (18.5% of the spine's rows)
all levels' cells        124,458
power (workload, TT)     240.5 mW
router and DRC errors    0 and 0
mutants                  26 of 30, 16 of 20 in control
=======================  =================

Global route had no overflow (M3 46.0% at most). Routed wire over the spine's
north and south 10 um bands used at most 49.3% of M4's tracks.

**IR drop.** The worst node is not a cell of the spine but the partitions
themselves, all four at the same value. The sign-off grid model (read from
``write_pg_spice`` on its database) joins a hardened block to the grid at one
node in its middle, tied to the middle of each of its 18 M6 supply pins. All
of the partition's 78 mA then runs along the M6 pins from x = 70.308 um to the
nearest M7 straps, 3.2 and 7.5 um away (4.2 and 9.9 ohm), which makes
12.8 mV of the 13.6 mV. The spine's worst cell dropped 6.8 mV (0.97%).

The fix is in the top's grid: the M7 straps now come in pairs at a pitch of
11.712 um, 1/18 of the distance between the middles of the west and east
copies, so that a VDD and VSS pair stands over the middle of each partition.
``flow/pemba_ceg/pdn.tcl`` derives the pitch from the placed copies and stops
if a pair misses a partition's middle.
The top rebuilt with this grid on the same partition views, and checked by
``signoff run --only ir``, read 0.98% on VDD (6.86 mV at ``clkload11`` in the
spine) and 0.99% on VSS, so the spine sets the drop again. Its SS setup was
+105.3 ps and its FF hold +9.3 ps in the flow's final report.

**Own checks on this layout.** Scan shift passed through the partition's 4
chains (7,508 flops) and the top's 20 chains (4,493 flops at the top). Flat
timing of both netlists with sign-off's parasitics, the partition's under
each copy, gave SS setup +48.8 ps, hold +25.1 ps at SS, +14.1 ps at TT and
+4.4 ps at FF (``rx_in_data[321]`` into ``u_stream0``), with every
partition-boundary port listed. It failed on 2,922 drivers without
parasitics; every one drives no load (dummy clock loads, spare gates, unread
FIFO outputs and unread AHB inputs), so the script now counts those apart and
fails only on a loaded driver. ``scripts/check_targets.py`` passed four
targets and failed partition utilization at 47.9%.

.. image:: images/pemba_ceg_route_r5.png
   :width: 600
