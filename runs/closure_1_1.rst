==========================
Closure of release 1.1
==========================

Release 1.1 is release 1.0.1's function at lower power on injection
traffic, by the plan of *Power recovery for release 1.1*. The partition is
``ceg_stream_lp`` and the top ``pemba_ceg_lp``. Every step below was judged
at the tree or at global route before anything was routed, and measured on
the routed layout by sign-off's power check on the workload's injection
window (3,485 cycles, TT, ``func``).

Partition
=========

The reference is the released function built from synthesis by the freeze's
flow (run r20): 52.51 mW, +42.7 ps of setup at SS, +6.3 ps of hold at FF
alone and -0.3 ps flat in the released top's contexts, 5,618.6 um2 of cells
and 2,501 hold buffers. The steps, in the order they went in:

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 8 8 8

   * - step
     - cause
     - change
     - mW
     - um2
     - run
   * - macro clock gates (fix 1)
     - The kit's macro Liberty charges 1.345 pJ at each edge of each of the six macro clock pins, whatever the enables, and the enables are high in 3.7 to 63% of cycles.
     - An ICG in each RAM wrapper passes an edge only when its port is enabled (``lp/macro_clock_gates.patch``). Each gate is clocked two levels above its nearest leaf, where its macro pin lands 3 to 16 ps before the flops' mean at SS.
     - -11.54
     - +1.8
     - r22
   * - clock tree (fix 2)
     - 856 LVT ``BUFx12`` on clusters of up to 15 sinks, and 601 dummy loads that the tree builder added for balance.
     - ``BUFx6f`` leaves on clusters of up to 24 sinks within 40 um, a ``BUFx8`` root, no dummy loads (tree d of run r21). 512 buffers, worst clock slew 47 ps at TT.
     - -3.85
     - -164
     - r21, r22
   * - macro hold buffers (fix 5)
     - Macro pins clocked late take hold buffers on every input.
     - The gate level is chosen for the macro pin's arrival, so the histogram's inputs take 29 hold buffers in place of 236 and the FIFO's 118 in place of 236.
     - in the row below
     -
     - r21
   * - receive skew group (fix 3)
     - The plan read the receive flops as clocked 26 ps late. On the new tree they are 6 ps early at SS, and their 1,002 hold buffers come from the ports' 0 ps minimum input delay with the 8 ps uncertainty and 5% derate.
     - Not taken. Receive leaves one level higher saved 306 buffers but doubled the register spread (36 to 73 ps at SS).
     - 0
     - 0
     - r21
   * - hold repair against the real skew (fix 5)
     - With the common 10 ps margin at the tree, the receive inputs routed at +3.7 ps at FF, below the floor.
     - The receive inputs get 6 ps more margin at the tree, the rest keeps 10 ps. 2,044 hold buffers in all, against 2,501.
     - -0.04
     - -33
     - r22, r23
   * - ring's stopped state
     - A stopped ring keeps turning, and its inverted stage maps toggle every flop in every cycle (21.18 mW in the ring while configuring).
     - A clock gate stops the ring's 2,969 stage flops while the stream is stopped and no slot is loaded (``lp/ring_stopped.patch``). It does not act on the window. Together with the macro gates it takes the stopped partition from 57.84 to 15.98 mW.
     - 0 on the window
     - +0.3
     - r23
   * - flavours and sizing (fix 4)
     - Flop flavour is worth 0.38 mW at most.
     - Not done. The partition met its goal without it.
     - 0
     - 0
     -

The flops' share (12.97 mW) did not change. OpenSTA charges each flop's
clock pin with both supply groups of the Liberty's internal power tables
(VDD and VSS, each about 0.6 uW a flop at 1.0625 GHz), so that figure may
count the same charge twice. Release 1.0.1 is measured the same way, so the
ratio to the goal holds.

================================  ================  ================
figure                            reference (r20)   release 1.1 (r23)
================================  ================  ================
power on the window               52.51 mW          37.26 mW
power while every stream stops    57.84 mW          15.98 mW
SS setup, partition alone         +42.7 ps          +34.7 ps
FF hold, partition alone          +6.3 ps           +5.4 ps
cell area                         5,618.6 um2       5,428.9 um2
utilization (check)               50.2%             48.7%
hold buffers                      2,501, 182 um2    2,044, 149 um2
clock tree buffers                856 and 601 dummy 512
IR drop on the window             1.44%             0.99%
mean clk arrival, SS, TT and FF   319.0, 231.9,     305.2, 217.5,
                                  183.6 ps          169.0 ps
worst clock slew at a register    39.9 ps           48.0 ps
================================  ================  ================

The macro saving rests on the kit's macro Liberty, which is not a model of
a real memory: a real macro draws little clock power while disabled, and
then the gates would save less.

Top
===

The top was built from synthesis around four copies of r23's partition
(run r24). Its figures against release 1.0.1 (run r19):

================================  ================  ================  ========
figure                            release 1.0.1     release 1.1       goal
================================  ================  ================  ========
power on the window               233.00 mW         168.66 mW         209.70
spine share                       22.10 mW          19.64 mW          19.89
spine clock cells                 678               272 buffers
IR drop on the window             1.05%             1.07%             1.5%
hold buffers                      1,320             1,079
================================  ================  ================  ========

The spine's tree is built of ``BUFx8`` and ``BUFx12`` without dummy loads,
and the 800 transmit input buffers are ``HB4xp67`` delay cells. The cause
of the 813 spine hold buffers with more than 50 ps of slack in release 1.0.1,
and the trunk that restores the insertion (review case P3), are the open
steps of the top: the insertion is 13 to 24 ps early (run r24).

Run r25 rebuilt both levels from the sources of release 1.0.2, whose spine
carries the configuration bridge's mend. The partition gave r23's figures
again. The top draws 168.63 mW with a spine share of 19.61 mW, and its flat
FF hold is +3.0 ps (at ``tx_in_data[371]`` into R1), above the +1.6 ps
floor that r24 missed by 0.3 ps. No setting changed, so the hold figure
moved with the new spine's placement, not by a fix. The insertion is 15 to
27 ps early.
