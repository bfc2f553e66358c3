============
Verification
============

The top-level testbench (``tb/pemba_ceg_tb.sv``) was written from the
specification and the interface pages, without the RTL. It drives random
transmit and receive words, ``tx_in_sync`` on every phase-0 word and AHB-Lite
transfers, and checks every output in every cycle:

* ``tx_out_data`` against ``tx_in_data`` four cycles earlier, XORed with the
  predicted images of all four streams in line order;
* ``tx_out_sync`` four cycles after ``tx_in_sync``, and ``rx_out_data``
  exactly two cycles after ``rx_in_data``;
* every AHB-Lite response, with ``ahb_hrdata`` zero on writes and errors.

The predicted images come from the golden maps that the reference model
writes into ``tests/cases/`` (``model/gen_cases.py``), and from the bench's own
model of G0 to G3 for the symbol values. The bench also has its own model of
the placement ring, which agrees with the reference model on all golden maps,
so it can follow a run past the 48 maps of a case.

Runs
====

Each run is one ``+test=NAME`` of the testbench. All ten take about 15 s
together in Verilator.

==============  ==================================================================
run             what it checks
==============  ==================================================================
workload        Worst-case codewords (16 bursts of 32) in rate-test mode for over
                10,000 cycles, then the same traffic in normal operation, which
                gives the activity for power. Prints ``FIGURE codeword_cycles``.
maps            The ``mixed`` case on four streams, every injected codeword bit
                for bit, errored symbols 0 and 543 on each stream at their exact
                line positions, the histogram against the reference, counters.
dense           Drops and wraps bit for bit, bin 63 counted on every codeword,
                BURSTS and DROPS against 16 bursts a codeword.
zero_seed       Every seed zero, so every generator runs from its constant, and
                a ``SEED_LO`` write alone changes nothing.
registers       First and last word of every window, codes 5 to 7, unused words,
                read-only writes, sizes, alignment, IDLE and BUSY, spine
                registers, seed and table read-back, the histogram halves and a
                bin clear during traffic.
core_reset      ``rst_n`` alone at its minimum length in mid-traffic and in each
                cycle of a register transfer, an access in the first cycle after
                it, reset values.
fabric_reset    ``hresetn`` alone at its minimum length in each cycle of a
                register transfer, each followed by a write and a read back in
                the first cycle after it, with the streams still injecting.
both_resets     Both resets together at their minimum length from a running,
                randomly configured state, then every register at its reset value
                with the generator disabled, then a normal start.
sync            A lost ``tx_in_sync`` and a moved one during injection: counters,
                no image of the old phase on the line, the cut map discarded and
                the next map intact.
rate_switch     Leaving rate-test mode in a run (discard, underflow, later maps
                whole and in order), a stop and restart that repeats the golden
                sequence, a table change between stop and start after which
                no codeword of the old tables is sent, and 2,060 one-burst
                codewords counted into one histogram bin with the engine's lead
                over the line checked at the stop.
==============  ==================================================================

Own checks
==========

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - script
     - what it does
   * - ``tests/test_model.py``
     - 22 tests of the reference model, including placement against a brute-force search.
   * - ``scripts/xcheck.sh``
     - Four-state simulation in Icarus Verilog, both resets at their minimum length with every flop at X, then no X on a control output or on the transmit data.
   * - ``scripts/check_slots.sh``
     - The workload with three and with four codewords in flight (21.36 and 20.01 cycles a codeword).
   * - ``scripts/scan_shift.sh``
     - Shifts a pseudo-random pattern through every chain of a level's netlist in Icarus, with cells from the kit's Liberty, and checks each chain's length and polarity as traced in the database.
   * - ``scripts/flat_timing.sh``
     - Flat timing of both levels in OpenSTA with each level's SPEF (the partition's under each instance path), at SS, TT and FF in func and shift. A driver without parasitics fails it unless its net reaches no load; with one loaded net taken out of the top's SS parasitics it failed as it should.
   * - ``scripts/check_targets.py``
     - Partition utilization (50% within two points), channel widths (10 um at most), SLVT share (25% at most), the register stages of the receive and transmit paths, and the clock-tree slew limit where an SDC sets one.

Mutants
=======

In the top-level run r5 (commit 49835fc's RTL), signoff's mutant check caught
26 of 30 mutants drawn over all modules and 16 of 20 in control logic. The
survivors, and what we found about each:

========  ===================================================  ==============================================
mutant    change                                               reading
========  ===================================================  ==============================================
16        ``group_found[0]`` stuck at 0 in the ``later``       Bit 0 of the mask is always 0 there, since the
          mask of ``ceg_place_pick``                           shift is at least one, so no input shows it.
22        ``SE`` inverted on a counter clock gate of           The gate stays open, and the counters keep
          ``ceg_regs``                                         their own enable, so only power changes.
25        the reset term of a value generator's ``load``       ``prng_load`` is high whenever the stream is
                                                               idle, which includes reset, so the term is
                                                               redundant.
29        histogram write data bit 11 stuck at 0               Now caught by the long one-burst step of
                                                               ``+test=rate_switch``, which counts 2,060
                                                               codewords into one bin and reads it back.
91        an inversion in the histogram's operation register   Equivalent. The register flips in every
                                                               cycle it is not loaded, and it is read
                                                               exactly two cycles after a load, with no load
                                                               in between, so the two flips cancel.
93        a bit of the FIFO reserve pointer's reset value      Now caught by the same step: the FIFO holds 5
                                                               maps instead of 7, and ``BURSTS`` at the stop
                                                               is 11 ahead of ``CODEWORDS`` instead of 13.
101       the zeroing of ``hist_rdata`` on a clear             Equivalent. ``ceg_regs`` answers every write
                                                               with zero read data, and every histogram read
                                                               loads ``hist_rdata`` again before its answer.
106       the writer's count register loads every cycle        Equivalent. The output stage takes the count
                                                               only from the first beat of a map, which is
                                                               loaded when the map is taken.
========  ===================================================  ==============================================

The two new checks were run on the mutated netlist of run r5 with each
mutant selected, where they failed, and on the RTL, where the bench passed.
The full mutant check has not been run again since. The test for 93 rests on
how far the ring runs ahead, which follows from the ring's description
(every slot holds a drawn burst while it waits). A looser reading of that
description guarantees only about ten maps ahead, which the mutant also
meets.

The partition's own run (run r3, which draws over the partition's modules
alone) also passed, with these survivors: bit 60 of the histogram's 64-bit
increment (a long counter), the histogram macro's write clock inverted, the
FIFO's write enable stuck at 1, and an inverted test of the output stage's
flush counter. By our reading, not yet tested, a write on the falling edge
looks the same in a simulation without delays, and the FIFO's extra writes
land at a pointer that the next real write overwrites. The flush counter
survivor has not been analysed.

Known weaknesses
================

* The histogram's high half is only ever read as zero, because no run comes
  near 2^32 codewords, so the latch is tested only in that form.
* The bench starts each stream away from the ambiguous window around a
  phase-0 word, so the start decision in the cycle of ``line_sync`` itself is
  not exercised at the top level.
* A realignment is moved only to phases at least five cycles from a
  codeword boundary.
* The three-slot ring is run only by ``scripts/check_slots.sh``, not by
  signoff, because the bench may not override parameters.
