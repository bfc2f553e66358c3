=========================================
r19: release 1.0.1 on the injection window
=========================================

Until this run, sign-off measured power and the static IR drop that follows
from it over the whole ``workload`` run. The run now prints
``FIGURE injection_from_ns`` once all four streams inject on the line and
``FIGURE injection_to_ns`` before the first stop is written, and every
sign-off configuration measures power and IR drop between the two (commit
25978fb). The window is 26,624.7 to 29,904.0 ns, 3,485 cycles, on RTL and
on both netlists.

The four configurations of release 1.0.1 ran on their databases, which
equal those of run r18 byte for byte (the same SHA-1 for all four
``6_final.odb``). A first release run of each partition failed only
``record``, because the window's figures were not in ``runs/signoff.csv``::

    FAIL  record       13 of 15 items passed, 0 s
            fail listed: 3 figures are not in runs/signoff.csv (--record writes them): bench_injection_cycles, bench_injection_from_ns, bench_injection_to_ns

So each configuration then ran ``--only bench,power,ir --record``, and after
it a whole release run, the partition before its top::

    SIGNOFF PASS ceg_stream: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ceg_stream_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS pemba_ceg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pemba_ceg_eco: 31 passed; not applicable: antenna, rebuilt, faults

Figures
=======

=================  ===========  ===========  ============  ============  =================================
configuration      whole run    window       IR, whole     IR, window    worst drop in the window
=================  ===========  ===========  ============  ============  =================================
``ceg_stream``     54.77 mW     52.55 mW     1.44%         1.44%         VSS 10.1 mV at ``u_histogram.u_ram``
``ceg_stream_eco`` 54.83 mW     52.73 mW     1.44%         1.44%         VSS 10.1 mV at ``u_histogram.u_ram``
``pemba_ceg``      239.98 mW    232.29 mW    1.01%         1.05%         VDD 7.37 mV at ``clkbuf_5_26_0_clk_regs``
``pemba_ceg_eco``  240.23 mW    233.00 mW    1.01%         1.05%         VDD 7.37 mV at ``clkbuf_5_26_0_clk_regs``
=================  ===========  ===========  ============  ============  =================================

Both levels stay within their 1.5% on the window, so no configuration needs
a pending row. The partition's drop does not move with the window, since it
is set at the histogram macro, whose power is the same in every phase.

The top's ``macro_power_mw`` is the four partitions' own figure: 210.189 mW
is exactly 4 x 52.547 mW of ``ceg_stream`` in this run, and the ECO top's
210.904 mW is 4 x 52.726 mW. The instance table holds 0 mW for the
partitions, and the sign-off adds each copy's own run. The spine's share
(``power_mw - macro_power_mw``) is 22.10 mW on the window against 20.90 mW
over the whole run, since the images that the spine XORs into the line are
zero outside the injection.

Phases of the run
=================

To see why the window reads lower than the whole run, a scratch copy of
the testbench printed the times of the phases, and two scratch
configurations (not committed) measured the released partition with fixed
windows by ``signoff run --only power``:

==============================  ======================  ========  ========
phase                           time (ns)               cycles    mW
==============================  ======================  ========  ========
configuration, streams stopped  0 to 15,412.8           16,380    57.98
rate test, zero image           15,746.7 to 25,985.3    10,881    52.26
injection on the line           26,624.7 to 29,904.0    3,485     52.73
==============================  ======================  ========  ========

The stopped block draws the most. ``scripts/power_breakdown.py`` puts the
difference in the placement ring, 21.18 mW stopped against 12.24 mW on the
line, and the activity shows why: every map flop of the ring toggles once a
cycle while the streams are stopped (``u_ring.load_map[100]`` 1.06e9
toggles a second, duty 0.5, against 4.8e8 on the line). The ring's stage
registers are not reset and the ring keeps turning. The window and pick
stages hold the map inverted, so from all-zero registers the four stages
hold a map and its inverse in turn, and the pattern never settles while no
codeword is loaded. This costs nothing on the window and is not a fault of
the function, but it is the power drawn during configuration (*Power
recovery for release 1.1*).

Breakdown
=========

From ``make power-analysis`` on this run's tables (partition, ECO):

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

Internal 35.58 mW, switching 9.58 mW, leakage 0.57 mW. By flavour, LVT
11,372 cells and 21.83 mW, RVT 21,790 cells and 5.34 mW, SLVT 2,385 cells
(6.71%) and 0.87 mW, and the macros 24.69 mW. By unit, ``u_ring`` 12.24,
``u_fifo`` 8.91, ``u_histogram`` 7.85, ``u_length_sampler`` 4.23,
``u_count_sampler`` 4.15, ``u_rx`` 2.72, ``u_prng`` 1.69, ``u_output``
1.38 and ``u_writer`` 0.92 mW, the rest below 0.4 mW, and the clock tree
7.77 mW.

The sign-off's own split agrees to 0.001 mW: clock 7.786, sequential
12.979, combinational 7.276 and macro 24.686 mW.

The spine (freeze top, the same netlist as the ECO top) on the window:
flops 4,493 cells and 11.87 mW, clock tree 678 cells and 4.61 mW, other
buffers and inverters 7,665 cells and 4.22 mW, hold buffers 1,320 cells and
0.68 mW, other logic 0.73 mW. It is all RVT apart from 702 LVT clock cells,
and ``u_tx_path`` takes 15.85 mW of its 22.10 mW.

Causes
======

The macros' 24.69 mW is the Liberty's 1.345 pJ on every edge of each of
the six macro clock pins, 2.86 mW a pin and 17.17 mW in all, plus the
specification's allowance of 7.0 mW that the sign-off adds on top. The
enables are seldom high: the histogram's read and write and the count
table's ``ce_in`` in 3.7% of cycles, the length table in 59.7%, the FIFO's
read in 62.5% and its write in 63.0%.

The clock tree (``scripts/clock_network.py``, TT, sign-off parasitics) has
11 levels and 850 ``BUFx12_ASAP7_75t_L`` at a mean fan-out of 10.7, 27
ICGs at levels 4, 7 and 8, and 600 dummy loads at levels 8 to 11. The
writer's 554 flops behind ``u_writer.u_buffer_gate`` are clocked 5.3 ps
(TT) and 5.9 ps (SS) before the ring's 4,084 ungated flops on average. The
flops' clock pins draw 9.05 mW by OpenSTA with every data input idle,
against 7.58 mW for the tree's own cells. A trial that swapped every LVT
flop for its RVT twin on the window's activity saved 0.38 mW (11.75 to
11.36 mW for the flops, without wires).

Hold buffers (``scripts/hold_buffers.py``, FF, sign-off parasitics):

======================  ======  ======  ======  ======  =======
level                   func    shift   both    enable  total
======================  ======  ======  ======  ======  =======
partition, release      1,979   331     25      3       2,338
partition, freeze       1,979   331     25      3       2,338
top                     1,255   65      0       0       1,320
======================  ======  ======  ======  ======  =======

In the partition, 1,252 buffers guard ``rx_in_data`` into ``u_rx`` (about
three a bit): the receive flops are clocked 26 ps after the mean arrival
that the port's 0 ps hold budget counts from. 236 guard the histogram and
236 the FIFO, whose Liberty asks 50 ps of hold. The 331 shift-mode buffers
sit on ``QN`` to ``SI`` links inside one unit on one ungated tree (216 in
the ring), not on links across clock gates, and 5 guard ring-to-writer
paths. At the top, 854 guard ``tx_in_data`` into ``u_tx_path`` and 219 the
partitions' receive inputs; 813 of the 1,320 show more than 50 ps of FF
hold slack in this context.

The ranked fixes, with the power and area each should take, are in *Power
recovery for release 1.1*.

Not run here: the breakdowns of the top with the ECO's partition tables,
which equal the freeze's apart from the partitions' rows, and any hold
check at SS or TT of the top's buffers.
