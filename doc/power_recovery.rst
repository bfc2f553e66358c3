==============================
Power recovery for release 1.1
==============================

Release 1.1 is a new implementation of the released function, release
1.0.1 with its PAM4 value mode, that takes 10% off the power of the
partition and of the top on injection traffic. It must drop into the chip in
place of release 1.0.1: the same die and core outlines, every pin on the
same layer, position and order, the same chain count and scan ports, the
same macros, budgets and mission targets, and the same clock as the chip
sees it. The mean ``clk`` insertion at the top's pin stays within 10 ps of
release 1.0.1's views at SS, TT and FF, with a spread no wider.

Synthesis settings, macro placement inside the outline, placement, the
clock tree, hold repair, sizing, threshold flavours, chain order and the
grid within its IR limit are free. The partition is ``ceg_stream_lp`` and
the top ``pemba_ceg_lp``, with the module names unchanged. Release 1.0.1
stays on ``main`` as it is, and its four configurations keep building and
passing.

This page gives the measurement that the goals rest on, the causes ranked
by the power they draw, and the planned fixes with the power and area that
each should take. The review of this plan is in *Design review*, section
*Release 1.1 power recovery*.

Power window
============

Sign-off measures power on the gate-level simulation of the ``workload``
run, at TT in ``func`` mode with the extracted parasitics. Until release
1.0.1 it averaged the whole run. The run loads 568 configuration words with
every stream stopped, measures the engine's rate in rate-test mode with a
zero image, and then injects on the line. The run now prints
``FIGURE injection_from_ns`` once all four streams inject on the line and
``FIGURE injection_to_ns`` just before the first stop is written, and fails
if a stream stops in between or the window is shorter than 3,000 cycles.
Every sign-off configuration measures power and IR drop from one figure to
the other (``[power]`` in ``signoff/``).

The window runs from 26,624.7 to 29,904.0 ns, 3,485 cycles. The phases of
the run, measured on the released partition (run r19, the first two with a
window of fixed times in a scratch configuration), are:

==============================  ======================  ========  ========
phase                           time (ns)               cycles    mW
==============================  ======================  ========  ========
configuration, streams stopped  0 to 15,412.8           16,380    57.98
rate test, zero image           15,746.7 to 25,985.3    10,881    52.26
injection on the line           26,624.7 to 29,904.0    3,485     52.73
whole run                       0 to 30,867.6           32,803    54.83
==============================  ======================  ========  ========

The stopped block draws more than the injecting one. The placement ring
draws 21.18 mW while the streams are stopped against 12.24 mW on the line,
because the flops of its four 544-bit stage maps toggle on every cycle. The
stage registers are not reset, and a stopped ring keeps turning, each stage
taking the map of the slot behind it. The window and pick stages store the
map inverted, so from all-zero registers the four slots hold a map and its
inverse in turn, and every bit changes at every stage in every cycle until
a codeword is loaded. The toggle counts of this run (one a cycle, duty 0.5,
on every map flop) fit that start. The whole run's figure was therefore
higher than the window's, not lower, since it mixed in this idle loss.

Release 1.0.1 on the window
===========================

Run r19 measured the four released configurations on the window with their
databases unchanged from run r18.

=================  ==============  ==============  ===========
configuration      whole run mW    window mW       IR drop %
=================  ==============  ==============  ===========
``ceg_stream``     54.77           52.55           1.44
``ceg_stream_eco`` 54.83           52.73           1.44
``pemba_ceg``      239.98          232.29          1.05
``pemba_ceg_eco``  240.23          233.00          1.05
=================  ==============  ==============  ===========

The goals of release 1.1 are 90% of the release's window figures:
47.45 mW for the partition, 209.70 mW for the top and 19.89 mW for the
spine's share (``power_mw - macro_power_mw``), which is 22.10 mW on the
window. The top counts each partition at its own run's power, so four
partitions at their goal give the top 189.8 mW of its 209.70 mW.

Reference rebuild
=================

Every recovery step is measured against ``ceg_stream_lp`` as first built:
the released function synthesized from the frozen sources with the PAM4
patches and taken through the freeze's partition flow unchanged (run r20).

==============================  ==================  ==================
figure                          reference (r20)     release 1.0.1
==============================  ==================  ==================
power on the window             52.51 mW            52.73 mW
SS setup, register to register  +50.4 ps            +55.4 ps
FF hold alone                   +6.3 ps             +6.4 ps
SS setup flat                   +50.1 ps            +55.4 ps
FF hold flat                    -0.3 ps             +3.3 ps
cell area                       5,618.6 um2         5,631.4 um2
utilization                     50.2%               50.3%
hold buffers                    2,501               2,338
mean ``clk`` arrival SS/TT/FF   319.0/231.9/183.6   322.9/234.6/185.5
==============================  ==================  ==================

The reference keeps the outline, the pins and their order, checked by
``make ceg_stream_lp-pins``. Its flat hold at FF misses the floor of
+1.6 ps by 1.9 ps at one receive input (``rx_in_data[157]`` into
``u_stream0``), so the first recovery run must restore it. The skew group
of fix 3 below gives the receive flops that margin.

Where the partition's power goes
================================

By cell class, on the window (``scripts/power_breakdown.py``):

=========================  ======  ========  =========  =====
class                      cells   um2       mW         share
=========================  ======  ========  =========  =====
macros                     4       690.5     24.69      46.8%
flops                      7,517   2,743.0   12.98      24.6%
clock buffers, inverters   1,437   243.4     7.77       14.7%
other logic                19,712  2,125.2   4.38       8.3%
other buffers, inverters   4,516   342.3     2.19       4.1%
hold buffers               2,338   170.4     0.71       1.4%
clock gates                27      7.1       0.02       0.0%
=========================  ======  ========  =========  =====

Internal power is 35.58 mW, switching 9.58 mW and leakage 0.57 mW, of
which 0.52 mW is the macros'. The sign-off adds the specification's
allowance of 7.0 mW for the four macros on top of their Liberty power.

Of the macros' 24.69 mW, 17.17 mW is the Liberty's internal energy of
1.345 pJ for each edge of each macro clock pin, charged whatever the
enables. The two tables each have one clock pin, the FIFO and the
histogram two each, so the six clock pins draw 2.86 mW each.

The flops are 7,344 ``SDFHx1`` of the LVT flavour and 173 others. Most of
their power is drawn through the clock pin: with every data input idle
OpenSTA gives 9.05 mW for the flops' clock pins. Swapping every LVT flop
for its RVT twin saves only 0.38 mW in a trial on the window's activity.

The clock tree has 11 levels of 850 ``BUFx12`` (LVT) with a mean fan-out of
10.7, and 600 dummy loads (``INV`` and ``CKINVDC`` cells of every
flavour) that the tree builder added for balance. The tree draws 7.77 mW,
4.36 mW internal and 3.41 mW switching.

By unit, the ring takes 12.24 mW, the FIFO 8.91 mW, the histogram 7.85 mW,
the two samplers 4.23 and 4.15 mW, the receive stage 2.72 mW, and every
other unit less than 2 mW. The clock tree is 7.77 mW of its own.

Hold buffers
------------

``scripts/hold_buffers.py`` counts each hold buffer by the pins it
protects: 1,979 in ``func`` mode, 331 in ``shift`` mode, 25 in both and 3
on the ``scan_en`` tree. The largest groups are:

=====================================  ========  ====================================
launch to capture                      buffers   cause
=====================================  ========  ====================================
``rx_in_data`` to ``u_rx``             1,252     receive flops clocked 26 ps after the mean
``u_ring`` to ``u_ring`` (shift)       216       derate on 185 ps of common tree
``u_hist_ctrl`` to the histogram       236       the macro's 50 ps hold
``u_writer`` to the FIFO               236       the macro's 50 ps hold
``cfg_wdata``, ``cfg_addr`` to regs    127       request gate clocked 26 ps late
=====================================  ========  ====================================

The ports' hold budget is 0 ps at the mean clock arrival, so every input
bit whose capture flop is clocked later than the mean needs delay: the
receive bus takes about three buffers a bit. Shift-mode buffers sit on
plain ``QN`` to ``SI`` links inside one unit and one ungated tree, not on
links across clock gates. The writer's 554 flops behind
``u_writer.u_buffer_gate`` are clocked 5.3 ps (TT) before the ring's 4,084
ungated flops, and only 5 buffers protect ring to writer paths.

Causes and fixes
================

The causes are ranked by the power they draw on the window. Each fix gives
the power it should save and the cell area it should remove; the estimates
rest on the window's activity and on trials or ratios named in each row.
Figures that rest on the kit's macro Liberty are estimates, since that
Liberty is not a model of a real memory.

==  =========================  ==========  ========================================  ===========  ===========
#   cause                      window mW   fix                                       saves mW     area um2
==  =========================  ==========  ========================================  ===========  ===========
1   macro clock pins           17.17       gate each macro clock by its enable       11.5 (est.)  +2
2   clock tree                 7.77        fewer, smaller buffers, no dummy loads     2.5          -100
3   receive hold buffers       0.56        clock the receive flops early              0.5          -90
4   flop flavour               12.98       RVT flops on paths with slack              0.38         0
5   other hold buffers         0.16        tree clustered by gate, less margin        0.05         -30
==  =========================  ==========  ========================================  ===========  ===========

**1. Macro clocks.** The enables are rarely high on line traffic: the
histogram reads and writes in 3.7% of cycles, the count table in 3.7%, the
length table in 59.7%, and the FIFO reads in 62.5% and writes in 63.0%.
An ICG in each RAM wrapper (``ceg_table_ram``, ``ceg_fifo_ram`` and
``ceg_hist_ram``) passes a clock edge only when its port is enabled. That
removes (1 - duty) of 2.86 mW at each of the six clock pins, 11.5 mW in
all, for six ``ICGx1`` cells. The gated clocks must stay balanced with the
register tree, as the macro clock pins are today, so each ICG takes its
clock early by its own delay. This fix alone meets the partition's goal.

**2. Clock tree.** ``BUFx12`` everywhere, a mean fan-out of 10.7 and 600
dummy loads are sized for slew with margin to spare: the worst clock slew
at SS is 36.5 ps. A tree of ``BUFx4`` and ``BUFx6`` leaves at a fan-out of
about 20, without dummy loads and with its sinks clustered by clock gate,
should halve the buffers and their input capacitance. The estimate takes a
third of the tree's power. The tree's insertion will drop, and the top's
trunk must make up the difference at the partition clock pins (item P3 of
the review).

**3. Receive hold.** The 400 receive flops sit 26 ps late on the tree. A
skew group that clocks them at the mean arrival removes most of the 1,252
buffers, which draw 0.56 mW because the receive bus changes in most
cycles. Their input setup loses the same 26 ps, against +136.8 ps of slack
at SS in the partition alone (run r19), and their outputs toward the next
partition gain it. Flat timing across both levels judges the receive path.

**4. Flavours.** Trial swaps show that flop flavour is worth little here,
0.38 mW for every LVT flop, because the clock pin's energy barely changes
with the flavour. Sizing and flavour swaps come last and are judged by
power bought per picosecond given up.

**5. Other hold buffers.** The shift-mode and macro buffers follow the
derate on a deep common tree and the macros' 50 ps hold. A shallower tree
shortens both.

Stopped streams
---------------

The idle loss of the ring is not in the window and does not count toward
the goal, but it is the power that the block draws while it is being
configured. Resetting the inverted stage registers so that every stage
holds the same map, or gating the ring's clock while the stream is stopped,
removes about 9 mW in that state. Either must leave every port unchanged,
and is proved as the macro gates are (below).

The spine
=========

The spine draws 22.10 mW on the window, 1.2 mW more than over the whole
run, since the images that it XORs into the line are zero outside the
injection. It has no clock gate and no SLVT cell:

=========================  ======  ========  =========
class                      cells   um2       mW
=========================  ======  ========  =========
flops                      4,493   1,644.3   11.87
clock buffers, inverters   678     112.2     4.61
other buffers, inverters   7,665   498.2     4.22
other logic                2,537   291.7     0.73
hold buffers               1,320   134.7     0.68
=========================  ======  ========  =========

The transmit path (``u_tx_path``) takes 15.85 mW. Its 4,004 flops
carry line data every cycle, so gating can't reach them. The spine's goal
needs 2.2 mW:

==  ===========================  ==========  ========================================  ========  ========
#   cause                        window mW   fix                                       saves mW  area um2
==  ===========================  ==========  ========================================  ========  ========
6   spine clock tree             4.61        fewer, smaller buffers, no dummy loads     1.5       -45
7   spine hold buffers           0.68        repair against the partitions' new views   0.4       -80
8   transmit repeaters           4.22        placement of the stages along the path    0.5       -50
==  ===========================  ==========  ========================================  ========  ========

The ``clk`` tree is a chain of 10 single ``BUFx12`` stages, then 32 and
338 buffers for the spine's flops, and the two clocks carry 300 dummy loads.
Of the 1,320 hold buffers, 854 guard ``tx_in_data`` into the transmit path.
813 show more than 50 ps of FF hold slack in the released context, read
with the partition's FF view. Why the repair, with its 16 ps margin at
global route, placed them there is still to be read from the top's repair
logs. The sum, 2.4 mW, leaves little margin, so the spine is the goal most
likely to be missed. The trunk that makes up the partitions' insertion (item 2) adds
buffers here and must be counted against it.

Area budget
===========

The released partition holds 6,366 um2 of cells, taps and macros in its
12,658.7 um2 core (50.3%). The 48% floor leaves about 290 um2 that may go.
Fixes 2, 3 and 5 remove about 220 um2 and fix 1 adds about 2 um2, so the
partition stays above 48%. Each recovery run records the area it removes
beside the power it saves, and ``check_targets.py`` holds utilization to
48 to 52%.

RTL changes
===========

Two changes to the RTL are planned, each kept apart from release 1.0.1's
sources as a patch on the copy in ``build/lp/src``:

* the macro clock gates in the three RAM wrappers (fix 1);
* the ring's stopped state (the idle loss above).

Both add clock gating or reset values only. Each will be proved to leave
every port unchanged cycle for cycle by a miter of the changed unit against
the released one in SymbiYosys, with every input free. For the macro gates
the proof rests on the macro models, which hold their read data and every
word when the port is not enabled. Each must also pass the testbench,
mutants and coverage of release 1.0.1. The histogram model's preset for the
testbench now lands when it is raised, not at the next write clock edge, so
that the testbench runs unchanged on a gated histogram. With the histogram's
clocks gated and the old model, the ``edges`` run failed on the preset.

Checks of every recovery run
============================

Every recovery run reports the partition's and the top's window power and
the spine's share against their goals, the area removed, the IR drop on the
window, setup at SS at or above +20 ps flat, hold at FF at or above +4.6 ps
alone and +1.6 ps flat, utilization within 48 to 52%, and the mean ``clk``
insertion at the top's pin against release 1.0.1's views.

Outcome so far
==============

The builds of release 1.1 meet all three goals. The partition draws
37.26 mW on the window (runs r23 and r25) and signs off at its floors, and
the top, rebuilt with release 1.0.2's bridge mend, draws 168.63 mW with a
spine share of 19.61 mW and signs off with +3.0 ps of flat FF hold (run
r25). The macro gates saved 11.54 mW, as estimated, and the new tree
3.85 mW. The receive skew group was not taken, because the receive flops
are not late on the new tree. The clock insertion at the top's pin is still
15 to 27 ps early against release 1.0.1's views (13 to 24 ps in run r24). The steps and their figures are in *Closure of release 1.1*.
