=================
Integration notes
=================

``pemba_ceg`` is a hard block of 351.432 by 198.720 um in ASAP7. It holds
four copies of the partition ``ceg_stream`` around a spine, runs the core
clock ``clk`` at 1.0625 GHz (941 ps) and the fabric clock ``hclk`` at
400 MHz, and uses the metal layers M1 to M7. M8 and M9 are free over the
whole block.

Measured figures come from the sign-off runs of the freeze, run r6 for the
partition and run r8 for the top, which the clean rebuild of run r9
reproduced. Each table names its run. The PAM4 value mode ECO keeps the
outline, the pins and the macros, and the figures of its own sign-off runs
are not in these tables (see `PAM4 value mode ECO`_).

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

The north edge has 1,716 pins and the south edge 1,644 (run r8). Receive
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

The insertion delay is the mean clock arrival at the registers that the
ports reach (1,620 on ``clk``, 85 on ``hclk``), from the clock pin. The
figures come from the top's sign-off of the layout of run r8, in func mode.
The same mean is the reference of every port budget (see `Port
budgets`_).

=======  ==========  ========  ===========  ===========  ===========
clock    pin         period    SS           TT           FF
=======  ==========  ========  ===========  ===========  ===========
clk      south, M7   941 ps    444.9 ps     324.6 ps     257.5 ps
hclk     north, M7   2.5 ns    83.1 ps      59.3 ps      46.1 ps
=======  ==========  ========  ===========  ===========  ===========

Those registers lie within 6.6 ps of the mean on ``clk`` and 1.9 ps on
``hclk`` at every corner. The ``clock_tree_path`` arcs of the top's Liberty
views do not agree with this table, so the chip's tree should be balanced on
the figures above. On ``clk`` they read 105 to 123 ps at SS, 87 to 103 ps at
TT and 78 to 92 ps at FF. Those are close to the table less the partitions'
own insertion below (124, 91 and 73 ps), so the arcs appear to stop at the
partitions' clock pins and leave out the delay inside the partitions. This
reading rests on the figures alone.

Inside the partition, ``clk`` reaches the registers of its ports 321.2 ps
after its pin at SS, 233.4 ps at TT and 184.7 ps at FF (mean arrival, run
r6). The top's tree taps the partition clock pins early by this delay, so
that the partitions' registers and the spine's are clocked together.

In scan shift both clocks run at 10 ns.

Resets
======

Both resets are asynchronous at their pins and active low. Each enters a
two-flop synchronizer in its own domain, so it can be asserted and
released at any time. The timing check bounds each reset from its pin to
the synchronizer at one core period (941 ps) and has no hold check on it.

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

Every budget counts from the mean clock arrival at the block's registers,
not from the clock pin. The minimum delay of every port is 0. Inputs are
driven by a ``BUFx2_ASAP7_75t_R`` and outputs loaded with 4 fF.

==========================  ======  ====================  ====================
ports                       clock   input delay           output delay
==========================  ======  ====================  ====================
``tx_in_*``                 clk     376 ps
``tx_out_*``                clk                           423 ps
``rx_in_data``              clk     471 ps
``rx_out_data``             clk                           376 ps
``ahb_*``                   hclk    1.375 ns              1.375 ns
``scan_in``, ``scan_out``   clk     94 ps, shift 4 ns     94 ps, shift 4 ns
==========================  ======  ====================  ====================

The scan budgets are 10% of the period in func mode and 40% in shift.
Chain 19's ports (``scan_in[19]`` and ``scan_out[19]``) count against
``hclk``, with 250 ps in func mode. ``scan_en`` is held constant in each
mode and has no budget, and the resets are bounded from their pins as
described under `Resets`_.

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

==============  ======  ==============================  ======
level           limit   measured                        run
==============  ======  ==============================  ======
``ceg_stream``  1.5%    1.44% (VSS, 10.1 mV)            r6
``pemba_ceg``   1.5%    1.01% (VDD, 7.05 mV)            r8
==============  ======  ==============================  ======

The partition's worst drop is at the histogram macro. The sign-off power
at TT on the testbench's worst-case workload is 54.77 mW for a partition
(run r6) and 239.98 mW for the whole block with its four partitions
(run r8).

Scan and test
=============

Every flop is a scan flop (SDFH). The top has 20 chains, each between
``scan_in[n]`` and ``scan_out[n]`` at the south edge, and shares one
``scan_en``. No chain mixes clocks.

=========  ============================  ======  ======
chains     through                       clock   flops
=========  ============================  ======  ======
0 to 15    partitions, stream ``s`` on   clk     1,877
           ``4s`` to ``4s + 3``
16 to 18   spine                         clk     1,462
19         spine                         hclk    107
=========  ============================  ======  ======

The chain lengths are those that the scan shift check traced on the
layouts of runs r6 and r8. The ECO adds nine flops to one chain of each
partition. SDFH has only a QN output, so every stage holds the inverse of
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
copies. The top keeps its routed database and takes the ECO partition's
Liberty at SS, TT and FF and its GDS. The released partition views are the
ECO's.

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
* the macros' power, counted as 1.0 mW per table, 3.0 mW for the FIFO and
  2.0 mW for the histogram;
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

The top's GDS includes the partitions. The Liberty views are timing
models of the routed layouts with their trees' network latency, written one
corner a session so that each view keeps its own corner's delays.
