=================
Integration notes
=================

``pemba_ceg`` is a hard block of 351.432 by 198.720 um in ASAP7. It holds
four copies of the partition ``ceg_stream`` around a spine, runs the core
clock ``clk`` at 1.0625 GHz (941 ps) and the fabric clock ``hclk`` at
400 MHz, and uses the metal layers M1 to M7. M8 and M9 are free over the
whole block.

These notes describe release 1.0.2, which carries the PAM4 value mode ECO
in all four partitions and the configuration bridge's mend in the spine.
The partition's figures come from the ECO's sign-off run r12, which run r25
gave again figure for figure, and the top's from run r26, the release's new
top with its port buffers at their pins. Each table names its run, and a table that was not measured again on
the new top says so. The release keeps the outline, the pins and the
macros, so most figures equal those of the freeze (runs r6 and r8), and the
freeze's figure is given beside the release's only where the two differ.

Outline and placement
=====================

======================  ===================  =====================================
outline                 size (um)            core, lower left to upper right (um)
======================  ===================  =====================================
``pemba_ceg`` die       351.432 x 198.720    0, 0.270 to 351.432, 198.450
``ceg_stream`` die      140.616 x 95.040     0.540, 2.160 to 140.076, 92.880
======================  ===================  =====================================

The partitions are placed as two columns with the spine between them. The
west copies are in R0 and the east copies are mirrored (MY), so that the
spine edge of every copy faces the spine.

==============  ===========  =====================  =====================
instance        orientation  lower left (um)        upper right (um)
==============  ===========  =====================  =====================
``u_stream0``   R0           0, 2.160               140.616, 97.200
``u_stream1``   R0           0, 101.520             140.616, 196.560
``u_stream2``   MY           210.816, 2.160         351.432, 97.200
``u_stream3``   MY           210.816, 101.520       351.432, 196.560
==============  ===========  =====================  =====================

The spine is 70.2 um wide (x 140.616 to 210.816 um). The channel between
stacked copies is 4.32 um and holds no rows, and a strip of 2.16 um runs
along the north and south edges. The placement and the reasons for it are
derived in *Floorplan and clocking*, sections *Partition outline* and *Top
level*.

Pins
====

Every signal pin is on the north or the south edge. Pins are 0.24 um deep,
on M5 or M7 tracks. In the spine they take every third M5 track and every
second M7 track, merged by x, and keep clear of the supply straps. Each
receive pin lies over the partition pin that it feeds or is fed by, on M7,
within 0.6 um of it. Transmit bit ``k`` has the same x on both edges, so it
runs straight down the spine.

========================================  =====  ======  ======  ========================
ports                                     edge   M5      M7      x (um)
========================================  =====  ======  ======  ========================
``tx_in_data``                            north  383     417     141.132 to 210.252
``rx_out_data``                           north          800     0.400 to 351.248
``ahb_*``, ``hresetn``, ``tx_in_sync``    north  55      60      171.152 to 180.156
``hclk``                                  north          1       176.144
``tx_out_data``                           south  383     417     141.132 to 210.252
``rx_in_data``                            south          800     0.400 to 351.248
``scan_*``, ``rst_n``, ``tx_out_sync``    south  19      24      171.228 to 180.112
``clk``                                   south          1       176.144
========================================  =====  ======  ======  ========================

The north edge has 1,716 pins and the south edge 1,644 (run r13). Receive
bits 0 to 399 lie over the west column and bits 400 to 799 over the east
column. The partition's own pins are listed in *pemba-ceg interface*,
section *Partition ports*: 400 receive pins on M5 on each of its north and
south edges, and 292 pins on M4 on its spine edge, between the FIFO and the
histogram (y 30.7 to 58.7 um).

The hand-off carries a pin order file for each level, written by
``scripts/pin_order.py`` from the routed database. It lists each signal
pin's direction, edge, layer, centre and offset along the edge, and its
order, counted from the west end of the north and south edges and from the
south end of the east and west edges. Supply pins are not listed. An ECO
keeps every pin's edge, layer, position and order.

Clocks
======

Both clocks are asynchronous to each other and enter the spine near its
middle, ``clk`` at the south edge and ``hclk`` at the north edge. The
block's trees drive every register, the four partition clock pins and, in a
partition, the macros. The views carry no source latency, so the chip's
tree must deliver each clock to the pin early by the insertion delay below.

The insertion delay is that of the views' ``clock_tree_path`` arcs: the
earliest and the latest nominal arrival, from the clock pin, at every
register and macro clock pin of the block, in the spine and inside the four
partitions. At TT the earliest ``clk`` sink is a spine register and the
latest is a partition's histogram macro. The figures are for a rising edge
at the pin, from the release views of run r26.

=======  ==========  ========  =================  =================  =================
clock    pin         period    SS                 TT                 FF
=======  ==========  ========  =================  =================  =================
clk      south, M7   941 ps    365.2 to 442.1 ps  276.4 to 342.9 ps  225.4 to 286.0 ps
hclk     north, M7   2.5 ns    54.3 to 59.4 ps    40.8 to 44.9 ps    33.0 to 36.6 ps
=======  ==========  ========  =================  =================  =================

For a falling edge the ``clk`` figures are 407.2 to 482.6 ps at SS, 299.3
to 366.7 ps at TT and 233.6 to 301.9 ps at FF. Release 1.0.1's views gave
361.4 to 446.8, 276.7 to 346.6 and 224.7 to 289.2 ps for a rising edge (run
r17). The mean ``clk`` insertion of release 1.0.2 lies within 2.1 ps of
release 1.0.1's at every corner and edge (2.1 ps earlier to 1.3 ps later),
and its spread is 3.5 to 11.6 ps narrower (``scripts/check_insertion.py`` against
``scripts/insertion_release.txt``).

Inside the partition, the views of ``ceg_stream`` give 237.9 to 304.4 ps at
SS, 178.1 to 228.9 ps at TT and 144.1 to 186.4 ps at FF from its clock pin.
The top's tree taps the partition clock pins early by about this delay, so
that the partitions' registers and the spine's are clocked together.

In scan shift both clocks run at 10 ns.

Resets
======

Both resets are active low. ``rst_n`` is asynchronous at its pin and enters
a two-flop synchronizer, so it can be asserted and released at any time.
The timing check bounds it from its pin to the synchronizer at one core
period (941 ps) and has no hold check on it. ``hresetn`` is the fabric's
AHB-Lite ``HRESETn``: it can be asserted at any time but must rise just
after an ``hclk`` edge, within the AHB-Lite input budget below, because the
slave registers it once and leaves the reset on the same edge as the bus.
The block's constraints and views time both edges, but the chip needs to
meet the budget only on the rise, since a fall that misses it only starts
the slave's reset one edge later. The freeze's spine passed ``hresetn``
through a synchronizer instead, and left the reset two ``hclk`` edges after
the bus.

===========  =====  ======  =========================  ===================================
reset        edge   clock   minimum length             clears
===========  =====  ======  =========================  ===================================
``rst_n``    south  clk     16 ``clk`` cycles (15 ns)  partitions, configuration master,
                                                       line phase unit, core side of the
                                                       bridge
``hresetn``  north  hclk    8 ``hclk`` cycles (20 ns)  AHB-Lite slave, fabric side of the
                                                       bridge
===========  =====  ======  =========================  ===================================

The transmit and receive paths have no reset, so the line keeps flowing
with a zero image while the core domain is in reset. The reasons for the
minimum lengths are in *pemba-ceg codeword error generator*, section
*Clocks and resets*.

Port budgets
============

Every budget counts from the mean clock arrival at the registers that the
ports reach, not from the clock pin. The views' arcs already include the
clock's way to those registers, so the chip can time the ports from the
views alone. The minimum delay of every port is 0. Inputs are
driven by a ``BUFx2_ASAP7_75t_R`` and outputs loaded with 4 fF.

==========================  ======  ====================  ====================
ports                       clock   input delay           output delay
==========================  ======  ====================  ====================
``tx_in_*``                 clk     376 ps
``tx_out_*``                clk                           423 ps
``rx_in_data``              clk     471 ps
``rx_out_data``             clk                           376 ps
``ahb_*``, ``hresetn``       hclk    1.375 ns              1.375 ns
``scan_in``, ``scan_out``   clk     94 ps, shift 4 ns     94 ps, shift 4 ns
==========================  ======  ====================  ====================

The scan budgets are 10% of the period in func mode and 40% in shift.
Chain 19's ports (``scan_in[19]`` and ``scan_out[19]``) count against
``hclk``, with 250 ps in func mode. ``scan_en`` is held constant in each
mode and has no budget, and ``rst_n`` is bounded from its pin as described
under `Resets`_.

In shift mode the functional ports keep their functional budgets. The
partition's own budgets, from which the top's flat timing closes in all
four placed contexts, are:

==================================  ========  =========
partition ports                     input     output
==================================  ========  =========
``rx_in_data``, ``rx_out_data``     540 ps    440 ps
spine ports                         565 ps    565 ps
==================================  ========  =========

Data paths
==========

The receive bus has exactly two register stages from pin to pin, one in
each partition of a column. ``rx_out_data`` is ``rx_in_data`` two ``clk``
cycles later, and neither stage is reset.

================  ==============  ==============  =============================
top bits          first stage     second stage    partition bit ``i`` carries
================  ==============  ==============  =============================
0 to 399          ``u_stream0``   ``u_stream1``   top bit ``i``
400 to 799        ``u_stream2``   ``u_stream3``   top bit ``799 - i`` (mirrored)
================  ==============  ==============  =============================

The transmit path has four register stages in the spine and no reset.

=====  ========================  ================================================
stage  position                  function
=====  ========================  ================================================
R1     north edge                captures ``tx_in_data`` and ``tx_in_sync``
R2     north row's image pins    XORs the images of streams 1 and 3
R3     south row's image pins    XORs the images of streams 0 and 2
R4     south edge                drives ``tx_out_data`` and ``tx_out_sync``
=====  ========================  ================================================

``tx_out_data`` is ``tx_in_data`` XOR the images four cycles later, and
``tx_out_sync`` is ``tx_in_sync`` four cycles later.

Power
=====

The block has one supply pair, VDD and VSS, at 0.7 V nominal. Its supply
pins are its M7 straps, which the chip's grid can reach from M8.

==============  =====  ==============================================================
level           layer  supply pins
==============  =====  ==============================================================
``pemba_ceg``   M7     29 VDD and 30 VSS straps, 0.288 um wide, over the full height
                       (y 0.261 to 198.459 um), in pairs at a pitch of 11.712 um
``ceg_stream``  M6     17 VDD and 17 VSS straps, 0.288 um wide, across the core,
                       at a pitch of 5.4 um
==============  =====  ==============================================================

The top's M7 pitch is 1/18 of the 210.816 um between the middles of a west
and an east copy, so that a pair stands over the middle of every partition
and feeds its M6 pins there. Below M7 the spine has its own grid of M1 and
M2 rails and M5 and M6 straps, and each partition its own grid on M1 to M6
(*Floorplan and clocking*, section *Power*).

The static IR-drop limit of 3% is shared out between the levels, because
their drops add. Both figures are static, with ideal supplies at the
level's own pins, so a drop in the chip's grid comes on top of them.

Power and IR drop are measured at TT in ``func`` mode, with the extracted
parasitics, on the activity of the testbench's ``workload`` run between
its ``injection_from_ns`` and ``injection_to_ns`` figures: 3,485 cycles in
which all four streams inject worst-case codewords (16 bursts of 32
symbols) on the line. Each partition counts at its own run's power in the
top's figure. The partition's figures are those of run r19, and the top's
those of run r26.

==============  ======  ==============  ==============================
level           limit   power           IR drop
==============  ======  ==============  ==============================
``ceg_stream``  1.5%    52.73 mW        1.44% (VSS, 10.1 mV)
``pemba_ceg``   1.5%    232.53 mW       1.19% (VDD, 8.31 mV)
==============  ======  ==============  ==============================

The partition's worst drop is at the histogram macro, the top's among the
hold buffers of the first transmit register, near the north edge. The spine
draws 21.63 mW of the top's figure (22.10 mW in release 1.0.1). At the freeze the partition drew 52.55 mW and the block
232.29 mW. Until release 1.0.1 the figures averaged the whole run instead,
54.83 mW and 240.23 mW with the top's drop at 1.01%. That run is mostly configuration with the
streams stopped, in which a partition draws about 58 mW, more than while it
injects, because its placement ring keeps turning (*Power recovery for
release 1.1*).

Scan and test
=============

Every flop is a scan flop (SDFH). The top has 20 chains, each between
``scan_in[n]`` and ``scan_out[n]`` at the south edge, and shares one
``scan_en``. No chain mixes clocks.

=========  ============================  ======  ===========================
chains     through                       clock   flops
=========  ============================  ======  ===========================
0 to 15    partitions, stream ``s`` on   clk     1,877, and 1,886 on chain
           ``4s`` to ``4s + 3``                  ``4s + 2``
16 to 18   spine                         clk     1,462
19         spine                         hclk    106
=========  ============================  ======  ===========================

The chain lengths are those that the scan shift check traced on the
layouts of runs r12 and r26. Chain 19 had 107 flops before the bridge's
mend replaced the fabric reset's two-flop synchronizer by one register. The ECO added nine flops to the third chain of
each partition, which has 1,877 at the freeze like the others. SDFH has only a QN output, so every stage holds the inverse of
the one before it, and patterns must follow the netlist's chains. The
clock gates take ``scan_en`` on their SE input, so every clock runs during
shift.

=======  ==========  ==========================================================
mode     scan_en     clocks
=======  ==========  ==========================================================
func     0           ``clk`` 941 ps, ``hclk`` 2.5 ns
shift    1           both at 10 ns
=======  ==========  ==========================================================

Sign-off timed both modes. Capture runs in func mode, whose timing covers
any slower test clock.

PAM4 value mode ECO
===================

The PAM4 value mode was added after the freeze as an ECO on the routed
partition (*PAM4 value mode as an ECO*). The outline, the pins and their
order and the macros stay as frozen, and one ECO database serves all four
copies. The released partition views are the ECO's. The top is a new run of
the frozen top's flow around them, since its spine carries the
configuration bridge's mend, and keeps the frozen top's ports, pins, pin
order and outline.

Two checks stand beside the ECO's sign-off. ``scripts/compare_lef.py``
compares the ECO partition's LEF with the frozen one (outline, class,
symmetry, every pin with its direction, use and shapes, and the obstruction
layers). ``scripts/eco_touched.py`` counts the instances that the ECO added,
removed, resized or moved, which must stay under 5% of the frozen
partition's instances, fill, decap and taps aside.

Estimates
=========

The three SRAM macros of the partition (two ``fakeram7_64x28``, one
``fakeregfile_128x64`` and one ``fakeregfile_64x64``) have a typical
Liberty view only. These figures therefore rest on estimates:

* timing through the macros at SS and FF, where their typical arcs are
  used with a derate of 10% in place of 5%;
* the macros' power, which is their Liberty's 1.345 pJ on every edge of
  each clock pin, whatever the enables, plus 1.0 mW per table, 3.0 mW for
  the FIFO and 2.0 mW for the histogram that sign-off adds;
* the IR drop, whose worst point in the partition is at the histogram
  macro;
* the partition's Liberty views at SS, TT and FF, and the top's, which
  include those arcs.

Hand-off views
==============

``make handoff`` gathers the views of both levels in ``build/handoff``:
those of the release, which carries the PAM4 value mode ECO, in
``release/``, and those of the freeze beside them in ``freeze/``. Each has
one folder a level and a ``SHA256SUMS`` over its files.

==========================  ===================================  ===================================
view                        ``ceg_stream/``                      ``pemba_ceg/``
==========================  ===================================  ===================================
GDS                         ``ceg_stream.gds``                   ``pemba_ceg.gds``
LEF abstract                ``ceg_stream.lef``                   ``pemba_ceg.lef``
Liberty at SS, TT and FF    ``ceg_stream_ss.lib``, ``_tt``,      ``pemba_ceg_ss.lib``, ``_tt``,
                            ``_ff``                              ``_ff``
netlist                     ``ceg_stream.v``                     ``pemba_ceg.v``
SPEF                        ``ceg_stream.spef``                  ``pemba_ceg.spef``
SDC                         ``ceg_stream.sdc``                   ``pemba_ceg.sdc``
pin order                   ``ceg_stream_pins.txt``              ``pemba_ceg_pins.txt``
==========================  ===================================  ===================================

The top's GDS includes the partitions. The netlists and SPEF files are
those that sign-off reads: the flow's extraction and sign-off's own give the
same SPEF apart from its date line. Every view is written anew from the final
databases by ``make handoff``, with the dates in the GDS and the SPEF cleared
and the SDC's freely ordered derate lines sorted
(``scripts/reproducible_view.py``), so two hand-offs of the same databases
have the same checksums (``make handoff-again``).

Timing views
------------

The Liberty views are timing models written by OpenSTA's
``write_timing_model``, one corner a session, in func mode, with no driving
cell on the clock pins and no source latency. The top's views are written
from the flat context of its hand-off (``scripts/views.sh``): the top's
netlist with the partition's netlist under ``u_stream0`` to ``u_stream3``,
each with its SPEF. Their arcs therefore run from the top's pins to the
registers inside the partitions, and their ``clock_tree_path`` arcs end at
the partitions' registers and macros. The top's data ports have no driving
cell in its views, and the partition's data ports keep the
``BUFx2_ASAP7_75t_R`` that the top's own flow has read since the freeze.

The views are nominal. ``write_timing_model`` sets the SDC's derates aside,
the 5% on-chip variation and the macros' 10% alike, so the chip's timer must
apply its own. It derates the clock-to-output arcs like any cell delay, but
not the setup and hold constraints, which hold the data and clock paths
inside the block. Timed with the block's 5% of on-chip variation, the worst
constraint of each group is larger than the view's by the figures below
(release 1.0.2's views, run r26), and the chip should allow for them at
these ports.

=============  =================  =================  =================
top ports      SS setup, hold     TT setup, hold     FF setup, hold
=============  =================  =================  =================
``tx_in_*``    34.8, 25.0 ps      24.8, 18.7 ps      19.3, 15.0 ps
``rx_in_*``    32.1, 27.0 ps      23.5, 20.3 ps      18.6, 17.2 ps
``ahb_*``      15.8, 6.0 ps       10.8, 4.2 ps       8.0, 3.2 ps
``scan_*``     10.6, 30.0 ps      7.7, 22.4 ps       6.2, 19.2 ps
=============  =================  =================  =================

The same holds for the partition's views inside the top's own hierarchical
timing, which is why flat timing, with the variation on every path, is the
judge of the top.

A view also gives each output a single clock-to-output arc, from its latest
path, which the chip's timer takes for the earliest arrival too. The
earliest nominal arrival of each group is earlier than the view's arc by the
figures below (release 1.0.2's views, run r26), before any variation, and
the chip should allow for them in hold checks at its own registers behind
these pins.

==============  ========  ========  ========
top ports       SS        TT        FF
==============  ========  ========  ========
``tx_out_*``    18.5 ps   12.7 ps   9.6 ps
``rx_out_*``    18.5 ps   13.3 ps   10.0 ps
``ahb_*``       9.7 ps    6.1 ps    4.2 ps
``scan_out``    10.3 ps   7.0 ps    5.1 ps
==============  ========  ========  ========

``make views-check`` compares each view with the timing of the context that
it was written from, at every corner (``scripts/check_views.py``): each
clock's earliest and latest nominal insertion, for both edges, and the worst
setup and hold constraint and latest clock-to-output delay of each port
group of the top (``tx_in``, ``tx_out``, ``rx_in``, ``rx_out``, ``ahb``,
``scan``) and of the partition (receive in and out, spine in and out, scan).
The timing is
nominal too, with a delay of 0 at every port on its own clock and 4 fF on
every output. An output's tables in a view run over the whole net's
capacitance, so they are read at 4 fF plus the pin's own capacitance, which
stands for the wire inside the block. A view can't carry that wire's
resistance, so the release's top has every port buffer at its pin
(*Floorplan and clocking*, section *Top level*), and its views agree with
their context within 0.23 ps on every port group and within 0.01 ps on the
insertion at SS, TT and FF (run r26). The bound is 2 ps. The freeze's top
reaches its ``tx_out`` pins from the R4 flops' output buffers through wires
of up to 17 fF, and its views read 1.7 to 2.9 ps early there (run r17), so
that group gets 4 ps at the freeze. The top's views of
release 1.0, written on the partitions' views, failed the same check. Their
``clock_tree_path`` arcs were 77.6 to 122.7 ps against 224.7 to 487.1 ps
over the three corners, and their receive and scan arcs were 12 to 28 ps
off.

Release 1.1
===========

Release 1.1 is meant to drop in for release 1.0.1 and 1.0.2, and carries
release 1.0.2's bridge mend. Its ports, pins, pin order and outline equal
release 1.0.1's at both levels, which sign-off's frozen check confirms
against release 1.0.1's routed layouts (runs r23 and r25). Its power on the
injection window is 37.26 mW a partition and 168.63 mW for the block, of
which the spine draws 19.61 mW, against 52.73, 233.00 and 22.10 mW in
release 1.0.1. While every stream is stopped, a partition draws 15.98 mW
against 57.98 mW.

The clock as the chip sees it has moved. In the release 1.1 views of run
r25 the mean ``clk`` insertion at the top's pin is earlier than release
1.0.1's:

======  ====================  ====================
corner  release 1.0.1         release 1.1
        rise, fall            rise, fall
======  ====================  ====================
SS      404.1, 443.6 ps       388.8, 417.7 ps
TT      311.7, 335.0 ps       292.7, 308.1 ps
FF      257.0, 269.2 ps       237.6, 248.8 ps
======  ====================  ====================

This misses the release's own rule of 10 ps, so release 1.1 is not yet a
drop-in for the chip's clock plan, and its views are not released.
