=======================
Floorplan and clocking
=======================

This page derives the outlines, pin pitches, port budgets, clock and power
structure of both levels. The figures come from the trial runs r1 (partition)
and r2 (top) in ``runs/``.

Partition outline
=================

The first full synthesis of ``ceg_stream`` gave 32,177 cells with 4,575 um2
of standard cells, 7,507 of them flops (run r1). The four macros take 691 um2:

==================  =============  =====  ========
macro               size (um)      count  role
==================  =============  =====  ========
fakeram7_64x28      14.63 x 6.00   2      count and length tables
fakeregfile_128x64  8.36 x 33.60   1      FIFO
fakeregfile_64x64   8.36 x 28.00   1      histogram
==================  =============  =====  ========

The scan swap adds about 547 um2 (SDFH against DFFHQN), and clock trees, hold
buffers and repair add 8 to 24% by the routed layout, so we size for 15%
growth and 50% utilization at routing::

    core = (1.15 x (4,575 + 547) + 691 + 50 taps) / 0.50 = 13,262 um2

With the plan's aspect ratio of about 1.5 to 1 this was a core of 139.5 by
95.0 um. It routed at 47.9% (run r4), because cell area grew 9% from
placement to routing rather than 15%. The routed cells, taps and macros took
6,353 um2, so 50% needs 12,706 um2, and the core was lowered by two steps of
2.16 um (eight rows) to 139.536 by 90.720 um. The die adds 0.54 um east and
west and 2.16 um north and south, a whole number of rows and M4 tracks, so
that macros flush with the core edge keep their pins on tracks. It routed at
49.6% (run r6).

The partition is drawn as the west copy, with its spine edge to the east:

* the two tables stand at the west edge, mirrored so that their pins face
  east towards the samplers and the PRNG bank;
* the FIFO is in the north-east corner and the histogram in the south-east
  corner, flush with the spine edge and with their pins facing west;
* the placement engine fills the middle, and the writer, output stage and
  registers sit near the spine edge;
* the 400 receive flops form a band across the full width in the south half,
  and their wires run on M5 over the macros, which block M1 to M4;
* the output stage beside the FIFO has a lower placement density and 32
  spare gates for the later PAM4 value mode.

Partition pins
==============

==================  =====  ======  ===========================================
pins                count  edge    placement
==================  =====  ======  ===========================================
rx_in_data          400    south   M5, bit order west to east
rx_out_data         400    north   M5, at the same x as rx_in_data
img_data, cfg_*,    292    east    M4, in the 32.3 um gap between the FIFO and
line_sync, clk,                    the histogram
rst_n, stream_id,
scan_*
==================  =====  ======  ===========================================

The M5 supply straps leave 2,712 free M5 tracks on the 140.6 um edge, so the
400 receive pins stand about 0.35 um (seven tracks) apart. The 292 spine pins
on the 674 M4 tracks of the gap stand two or three tracks apart. The clock
pin takes the track nearest mid-height, with two free tracks on each side.

Top level
=========

The die is 351.432 by 198.720 um. The west column holds ``u_stream0`` (south)
and ``u_stream1`` (north) in R0, and the east column ``u_stream2`` and
``u_stream3`` mirrored (MY), so that every spine edge faces the spine. Copies
are placed with ``place_macro`` on the site grid, so the mirrored ones stay on
track. The channel between stacked copies is 4.32 um and holds no rows. The
spine is 70.2 um wide.

The spine's width is set by its north pins. The north edge has 1,716 pins and
the south edge 1,644. In the spine they take every third M5 track and every
second M7 track (0.144 and 0.128 um), which gives 959 places for 918 pins
after the straps. The receive pins over the partitions use M7, each within
0.6 um of the partition pin below it. Nothing of the top crosses a partition
except on M7, so every horizontal top-level route stays in the spine.

The transmit registers form four bands across the spine: R1 at the north
edge, R2 level with the north row's image pins, R3 level with the south
row's, and R4 at the south edge. The AHB-Lite slave and the bridge sit just
south of R1.

A hand-off view carries the wire between a port and its buffer only as the
pin's capacitance, so in the release's top every port buffer stands in the
rows at its pin (``flow/pemba_ceg_eco/port_buffers.tcl``). The buffers are
placed before global placement, in the order of their pins, with one free
site after each, and stay fixed; their port nets are dont_touch, so no
repair puts a cell in front of them. The gates next to a buffer join its
band in its place. The spine's edge rows are then nearly full, so placement
blockages beside the spine, reaching 10 um under the partitions, keep the
bands' flops and hold buffers out of the receive rows until the fill. The
farthest buffer stands 3.7 um from its pin (run r26). The clock pins have no
port buffer, since their trees start there. The freeze's placement leaves
the port buffers free, and there they stand up to 78 um from their pins.

Port budgets
============

Partition ports are budgeted so that the top's flat timing closes in all four
placed contexts.

====================================  ========  =========  ==============================================
ports                                 input ps  output ps  reason
====================================  ========  =========  ==============================================
rx_in_data, rx_out_data               540       440        the sum, 980 ps, covers the period and about
                                                           40 ps of channel between stacked copies
img_data, line_sync, cfg_*,           565       565        registered on both sides, 40% of the period
stream_id                                                  inside the partition and 60% outside
====================================  ========  =========  ==============================================

At the top the budgets are the specification's: ``tx_in_`` 376 ps in,
``tx_out_`` 423 ps out, ``rx_in_`` 471 ps in, ``rx_out_`` 376 ps out and
``ahb_`` 1.375 ns both ways against ``hclk``. A receive bit therefore has
941 - 471 - 30 ps of wire = 440 ps from the south pin into the south
partition's flop, which the partition's 540 ps input budget leaves room for.

Clocks
======

``clk`` enters at the south edge of the spine. The top's tree drives the
spine's registers and the four partition clock pins, which are mid-height on
each spine edge, and taps them early by the partition's insertion delay.
Inside a partition the tree drives the flops, the clock gates and the macros.
The macros' clock pins are disconnected before the tree is built and hung on
the register tree afterwards, so that a macro is clocked with its flops.
``hclk`` enters at the north edge and has a small tree of its own over the
AHB-Lite slave. Clock wires are estimated on M5.

Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``ceg_clock_gate``, with SE on
``scan_en``, and every gate's enable includes the reset.

Scan
====

Flops map to DFFHQN and are swapped to SDFH by an odb pass after the
floorplan, then stitched by location after global placement. Each partition
has four ``clk`` chains. The spine has three ``clk`` chains of 1,462 flops and
one ``hclk`` chain of 106 in the release (107 at the freeze, whose fabric
reset had a two-flop synchronizer). No chain mixes clocks, and none ends on
a synchronizer's first stage or on the slave's register of ``hresetn``.

Power
=====

Partitions use M1 to M6, with M1 and M2 rails, M5 straps that cross each macro's M4
supply pins, and supply pins on M6 straps. The top uses M1 to M7 with M7
straps over everything and supply pins on M7. The IR drop limit of 3% is
shared out as 1.5% inside a partition and 1.5% in the top grid, since the
drops add. The macros count 1.0 mW per table, 3.0 mW per FIFO and 2.0 mW per
histogram.

The top's M7 straps come in VDD and VSS pairs at a pitch of 11.712 um, which
is 1/18 of the 210.816 um between the middles of a west and an east copy, so
that a pair stands over the middle of every partition. The sign-off grid
model joins a partition to the grid at its middle, on each of its M6 supply
pins. With the first pitch of 10.752 um the nearest strap was 3.2 um away,
and the M6 pins alone dropped 12.8 mV (run r5). With the pairs over the
middles the spine sets the top's drop, at 0.98% (VDD) and 0.99% (VSS).

Outlines at RTL freeze
======================

The RTL was frozen at commit 49835fc, the last change to ``rtl/``. The
histogram's macro model changed twice since then, for the testbench's preset
only, which no netlist contains. The outlines that give 50% partition utilization at routing
are:

==========================  ===================  ===========
outline                     size (um)            area (um2)
==========================  ===================  ===========
``ceg_stream`` die          140.616 x 95.040     13,364.1
``ceg_stream`` core         139.536 x 90.720     12,658.7
``pemba_ceg`` die           351.432 x 198.720    69,836.6
==========================  ===================  ===========

The top's die follows from the partition's: two copies and a 70.2 um spine
across, two copies, a 4.32 um channel and 2.16 um edges up. Both die areas
are limits from the freeze on (``die_area_um2`` at most 13,364.2 and
69,836.6 um2), and an ECO keeps both outlines. After the freeze
an RTL change needs a reason from a report, a review or a failing test.
