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

Each run is one ``+test=NAME`` of the testbench. In signoff's bench check of
the testbench with ``edges`` added, all eleven took 8.8 s together in
Verilator, 1.3 s of it in ``edges``, which simulates 71 us.

==============  ==================================================================
run             what it checks
==============  ==================================================================
workload        Worst-case codewords (16 bursts of 32) in rate-test mode for over
                10,000 cycles, then the same traffic in normal operation, which
                gives the activity for power. Prints ``FIGURE codeword_cycles``,
                and ``FIGURE injection_from_ns`` and ``injection_to_ns`` around
                the power window, from the cycle in which all four streams
                inject on the line to the first stop's write. It fails if a
                stream leaves injection inside the window or the window is
                shorter than 3,000 cycles (3,485 in every run so far).
maps            The ``mixed`` case on four streams, every injected codeword bit
                for bit, errored symbols 0 and 543 on each stream at their exact
                line positions, the histogram against the reference, counters,
                and ``RUN_CYCLES`` after the stop exactly.
dense           Drops and wraps bit for bit, bin 63 counted on every codeword,
                BURSTS and DROPS against 16 bursts a codeword, ``RUN_CYCLES``
                after the stop.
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
                register transfer, each followed by a write and a read back
                whose address phase is sampled at the third ``hclk`` edge after
                ``hresetn`` rises, with the streams still injecting. The
                bridge's cases below take the second edge.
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
edges           The start decision in the cycle of ``line_sync``, a realignment
                to every phase within five cycles of a codeword boundary, and the
                histogram's high word read and cleared across a carry out of bit
                31, each swept over the cycles around the event (see `Edge
                sweeps`_).
==============  ==================================================================

Edge sweeps
===========

Three cases in ``edges`` depend on the cycle in which two events meet. The
bench cannot see inside the design, so it moves the AHB address phase, or
``tx_in_sync``, one ``clk`` cycle at a time and checks every outcome. The
clocks are asynchronous, so the cycles in which a transfer can start depend on
their phase, and each AHB sweep goes on until every offset of its window has
been tried.

A transfer reaches the partition a fixed number of clock edges after it
starts, so its arrival moves by one cycle for every ``clk`` period that its
start moves. An offset counted in whole cycles can still skip an arrival
cycle, because two starts one offset apart can be almost two periods apart.
Each AHB sweep therefore also fills every half period of start time from
three periods before to two after the point where its outcome changes. That
puts an arrival in each cycle from two before to two after the deciding one,
whatever the latency of the bridge. A sweep fails if it leaves an offset or a
half period untried, or if it never sees both outcomes.

Start decision
--------------

Each stream in turn gets an ``ENABLE`` write that starts 40 to 0 cycles before
a phase-0 word on ``tx_in_data``, and the south row (streams 0 and 2) and the
north row (1 and 3) are swept separately. ``STATUS`` is read 8 cycles after
that word. With ``RUNNING`` set, the stream must have started with that block,
and otherwise it must start with the next one. The image is then scored bit
for bit from that start against the golden maps until the first map has been
sent, the stream is stopped and ``CODEWORDS`` is checked. The checks from the
interface (*pemba-ceg interface*, section Start timing at the top) are these:

* A write that completes 4 or more cycles before the phase-0 word starts that
  block.
* A write that completes 19 or more cycles after it starts the next block.
  This is the interface's 17 cycles plus two, because the bench sees the
  completion on the falling ``hclk`` edge after it.
* Within a row, a write that starts later never starts an earlier block.

Realignment
-----------

With all four streams injecting the ``mixed`` case, ``tx_in_sync`` is moved
to each of the 54 phases within five cycles of a codeword boundary: 131 to 135,
1 to 5, 22 to 32, 49 to 59, 76 to 86 and 103 to 113. Each move comes after the
first codeword of the previous phase has been sent whole. The bench cuts the
codeword that the old phase would send in the first word of the new phase.
For a move to phase 27, 54, 81 or 108 that is the codeword whose last symbols
share that word with the start of the next one, which never starts, and the
next boundary takes the map after the cut one. The masked images must be zero
and every codeword after the realignment must match the reference.
``SYNC_MOVED`` is read after every move, and ``DISCARDS`` and ``REALIGNS`` of
one stream in turn. At the stop every stream's counters are checked, with 54
discards and 54 realignments, and the histogram of stream 3 bin by bin.

Histogram high word
-------------------

No run can count to 2^32, so the bins are preset through the macro model.
When the testbench is built with ``HISTOGRAM_PRESET``, which both design
files set for it, ``fakeregfile_64x64`` writes a value from the testbench's
package into one word of every copy. The write lands when the testbench
raises its preset flag, like an asynchronous set, and not at the next edge
of the write clock, so that the run works on a design whose histogram write
clock is gated. With the histogram's clocks gated in a scratch copy, the
``edges`` run passed with this model and failed on the preset with the
earlier one, which wrote at the clock edge. Other simulations, such as
``scripts/xcheck.sh``, build the plain model.

Stream 0 runs the ``mixed`` case. In each trial the bench picks a coming
codeword whose bin no other codeword uses, from two codewords before the
preset to six after that one, so that the preset never meets an update. It
presets the bin to a new high word over a low word of 0xFFFFFFFF and lets the
codeword's update carry it out of bit 31. Offsets are counted from the first word of that
codeword on ``tx_in_data``.

* Reads: ``HIST_LO`` and then ``HIST_HI`` start 24 cycles before to 4 cycles
  after the boundary. ``HIST_HI`` is read from the same bin, or at odd offsets
  from the bin 32 away, since any ``HIST_HI`` returns the latch. The pair must
  be the count before or after the update, and once the update is over the
  bin must read exactly the carried count.
* Clears: a write to ``HIST_LO`` or ``HIST_HI`` of the bin starts at the same
  offsets. The bin must then read 0, or 1 where the clear came before the
  update.

The specification gives no cycle for the update, so we placed this window
around it from a first sweep of -48 to +24 cycles.

Results
-------

The RTL gave these outcomes in signoff's bench check, and both gate-level
netlists gave the same in signoff's gate-level check.

==================  ==========================================================
sweep               outcome
==================  ==========================================================
start, south row    Writes starting up to 15 cycles before the phase-0 word
                    start that block, and from 13 before the next, with the
                    change between 12.849 and 12.505 ns before it (50 writes).
start, north row    The same one cycle earlier: between 13.697 and 13.325 ns
                    before the phase-0 word (50 writes).
realignment         All 54 phases as the reference.
high word reads     Before the update up to 11 cycles before the boundary and
                    after it from 10 before, with the change between 10.163 and
                    9.782 ns before the boundary (36 trials). No torn pair.
high word clears    1 up to 11 cycles before the boundary and 0 from 10 before,
                    with the change between 10.191 and 9.683 ns (40 trials).
==================  ==========================================================

In scratch copies, each new check failed on a bad input: the model built
without ``HISTOGRAM_PRESET``, a preset with a wrong high word, an expected
start bound, start order or counter value changed, the realignment's next
map moved by one, and sweeps narrowed or cut short so that they no longer
cross their change or fill their half periods. Two faults put into a copy of
the histogram control were caught as well: a latch that follows the update of
its bin (a torn pair at every offset from -24 to -12), and a clear that does
not wait for the update's write back (the carried count left in the bin at
offsets -11 to -8).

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

Signoff's mutant check draws 30 mutants over all modules and 20 more in
control logic, and a level passes when the bench catches 26 and 14 of them.
The numbers in this section come from the partition and top sign-off runs
that were the recording runs of the freeze under the current limits, with
their results in ``build/signoff/ceg_stream`` and ``build/signoff/pemba_ceg``.
Both ran the RTL of commit 49835fc. The partition run draws over the
partition's modules and simulates each mutant in ``u_stream0`` of the
top-level testbench, and the top run draws over the modules of both levels.

==========  ===========  =============  ==========
run         all modules  control logic  verdict
==========  ===========  =============  ==========
ceg_stream  27 of 30     19 of 20       pass
pemba_ceg   27 of 30     17 of 20       pass
==========  ===========  =============  ==========

Signoff's proof step replaced no mutant in either run. Mutants 29 (histogram
write data bit 11) and 93 (a reset bit of the FIFO reserve pointer), which
survived the earlier top-level run r5, are now caught by the long one-burst
step of ``+test=rate_switch``. The check that catches 93 rests on how far the
ring runs ahead, which follows from the ring's description (every slot holds
a drawn burst while it waits). A looser reading of that description
guarantees only about ten maps ahead, which the mutant also meets.

We simulated every survivor again with the whole testbench, all ten runs
that the design file lists, on the mutated netlist of its run with that
mutant selected (``+signoff_mutant=N``). These runs used the bench that each sign-off run had
built in its mutants folder, with the arguments of its ``.cmd`` files. The top
run's bench was built from a working version of the testbench that has since
changed, so we also rebuilt the top's mutated design with the committed
testbench (commit 514c37c) and ran its six survivors again. Every run passed
on every survivor, in both builds. As a control, every run passed with no
mutant selected, and mutant 0 of each run, which the check caught, failed all
ten runs of the partition's bench and four of the top's (``workload``,
``dense``, ``both_resets`` and ``rate_switch``).

To back the readings of 16, 21, 22 and 106 we also ran the ten runs on the
RTL with monitors added to a copy of the testbench. They reach inside the
design, so they cannot be part of the bench. Over the four streams they saw
at most 119 words in a FIFO, no FIFO read of a word whose last write would
have been an idle-cycle write, no cycle in which a histogram macro is both
read and written, no burst in the search stage with a start group above 16,
and 10,874 histogram updates, each taken from the first beat of its map.

Survivors of the partition run:

.. list-table::
   :header-rows: 1
   :widths: 7 25 53 15

   * - mutant
     - change
     - reading
     - evidence
   * - 9
     - The byte-carry term of bit 60 of the histogram increment inverted
       (``g_increment[60].bytes_below``).
     - Not equivalent, but out of reach. Bit 60 first comes out wrong when a
       bin that holds 0x0F00_0000_0000_0000 is incremented, which takes about
       1.1e18 updates, more than a century even at one update every four
       cycles. Software can clear a bin but never preset it. The bench's
       preset of ``edges`` reaches the term, and in a scratch copy of the
       histogram control with this change ``edges`` fails.
     - All ten runs of the bench at the time pass. Caught by ``edges`` in the
       partition's sign-off of the release runs r14 and r15.
   * - 21
     - The histogram macro's write clock inverted.
     - Equivalent in a simulation without delays. Each write lands half a
       cycle early with the same address and data. The histogram control
       runs one operation at a time and never reads and writes the macro in
       the same cycle, so no read sees the difference.
     - All ten runs pass. Monitors: no cycle with both enables.
   * - 22
     - The FIFO macro's write enable stuck at 1.
     - Equivalent. While the writer is idle, the macro also writes the
       writer's current output word at the write pointer, and the next real
       write lands there before that word counts as written. The extra write
       would hit an unread word only with 128 words in the FIFO. Before
       injection the FIFO stops at 7 maps (119 words), since an eighth does
       not fit, and during injection the output stage reads 5 words in every
       8 cycles while the writer fills the 17 words that it has reserved.
     - All ten runs pass. Monitors: at most 119 words, no overwritten word
       read.
   * - 102
     - The test ``flush_count == 2'd0`` in the output stage inverted, so the
       flush after a stop lasts one cycle instead of four.
     - Not equivalent. The first flush cycle already empties the draw
       queues, the ring, the writer and the FIFO, and the engine is stopped
       from the stop boundary on, so nothing stale is sent after a restart.
       What changes is that ``RUNNING`` falls three cycles sooner,
       ``RUN_CYCLES`` stops three counts lower, and a realigning
       ``line_sync`` in those three cycles can start the stream if
       ``ENABLE`` has been set again. The specification gave the stop no
       length, so no check could tell the two apart. It now gives the flush
       four cycles and the value of ``RUN_CYCLES`` after a stop (*pemba-ceg
       codeword error generator*, section Stop), which ``maps`` and ``dense``
       check exactly.
     - All ten runs of the bench at the time pass. With the new check, both
       runs fail on a copy of the RTL with the test inverted (stream 0 reads
       1279 where 1282 is expected), and ``maps`` catches the mutant in the
       partition's sign-off of the release runs r14 and r15.

Survivors of the top run:

.. list-table::
   :header-rows: 1
   :widths: 7 25 53 15

   * - mutant
     - change
     - reading
     - evidence
   * - 16
     - ``group_found[0]`` stuck at 0 in the ``later`` mask of
       ``ceg_place_pick`` (stream 0).
     - Equivalent. The mask is shifted left by ``start_group + 1``, and
       ``start_group`` is at most 16 because burst starts run from 0 to 543,
       so bit 0 of the mask is always 0.
     - All ten runs pass. Monitors: no start group above 16.
   * - 22
     - ``SE`` inverted on the clock gate of counter 0 (``CODEWORDS``) in
       ``ceg_regs`` (stream 0).
     - Equivalent. The gate stays open, so the counter is clocked in every
       cycle. Without an event it reloads its own value, and its
       ``low_full`` flag reloads the same value, since the flag always equals
       a full low half.
     - All ten runs pass.
   * - 25
     - The reset term of G0's load stuck at 0 (stream 2).
     - Equivalent for any core reset of two or more cycles. In the first
       reset cycle G0 may step instead of loading. From the second on,
       ``prng_load`` is high because the output stage is reset, and G0 loads
       its reset seed. The core reset lasts at least 16 cycles, and the image
       is zero during it.
     - All ten runs pass.
   * - 91
     - The next value of the histogram's ``operation_update`` register
       inverted, loaded or held (stream 3).
     - Equivalent. The register takes the inverse at its load and flips back
       in the next cycle. It is used only while ``read_returned`` is high,
       two cycles after the load, and no load can come in between, because
       the unit is busy.
     - All ten runs pass.
   * - 101
     - The zeroing of ``hist_rdata`` on a bin clear removed (stream 0).
     - Equivalent at the ports. ``ceg_regs`` answers every write with zero
       read data, whatever ``hist_rdata`` holds, and every histogram read
       loads ``hist_rdata`` in the cycle of its answer.
     - All ten runs pass.
   * - 106
     - The writer's count register loaded in every cycle in which the map
       buffer is clocked (stream 0).
     - Equivalent at the ports. Only the count field of beats 1 to 16 in the
       FIFO changes. The output stage takes a map's count for the histogram
       from its first beat only, which is written in the cycle after the
       take, with the count loaded at the take.
     - All ten runs pass. Monitors: every update from a first beat.

After this analysis, two checks were added that reach survivors of the
partition run: the exact ``RUN_CYCLES`` after a stop (102) and the histogram
preset of ``edges`` (9). The others are equivalent at the ports. Equivalent
here means the reading above with the whole bench passing on the mutant. No
survivor of the frozen design was proved formally.

PAM4 value mode
===============

The ECO's patches add to the reference model and to the testbench, in the
copy that ``make eco-src`` builds. The model gains the PAM4 value of a draw
and the image of a stream with a mode for each codeword, and its tests check
the example of the specification, all 4,096 draws (no group 11, never zero),
the distribution figures that the specification states, that normal mode is
unchanged and that the mode is kept per codeword. ``model/gen_cases.py``
writes two more golden files in the copy: the PAM4 value of every draw, and
the first injected line block of each stream of the ``mixed`` case in PAM4
mode. The ECO bench is the frozen one with the twelfth run, ``pam4``, added.

``pam4`` first checks ``CTRL`` bit 2 alone (reset value, read-back, core
reset). It compares the first line block of every stream in PAM4 mode with
the golden images, then clears and sets ``PAM4`` 24 times while injecting.
It then raises every count-table entry that could draw fewer than three
bursts to 16, so that every codeword shows its mode, and runs six rounds on
all four streams. In each round one ``CTRL`` write enters the rate test and
changes ``PAM4``, a second leaves it and changes ``PAM4`` again, two writes
change ``PAM4`` alone, and a last one clears ``ENABLE`` and changes ``PAM4``.
Every codeword must show one mode. No codeword before a rate-test entry or a
stop may show the mode that the same write asks for, and the first codeword
after a rate-test exit must show it. Each of these writes starts at least 16
cycles after the previous transfer, so that it lands a fixed time after its
start, and for every switch that the bench can locate it records how long
before the boundary's first image word the write started. Within a row, the
``ENABLE`` and ``RATE_TEST`` switches and the ``PAM4`` switches must each
follow one delay, and the two delays must agree (16.30 to 16.52 ns on the
south row in the bench check of the ECO configuration). Every errored symbol
in PAM4 mode is checked for a group 11 and for zero, and the counters and
histograms must equal the model's counts without PAM4.

After its closing core reset, the ``pam4`` run goes on with cycle-exact
sweeps on stream 0 (south row) and stream 1 (north row), while streams 2 and
3 stay idle and must send a zero image. The sweeps share the run because the
sign-off harness takes at most twelve. They first locate the start decision
of each row. Starts with ``ENABLE`` and ``PAM4`` in one ``CTRL`` write, at
chosen ``hclk`` edges, narrow down how long before a phase-0 word a write
must start to start that block (between 12.64 and 12.76 ns on the south row
and between 13.60 and 13.83 ns on the north row in the first bench run of
these sweeps). A boundary reads ``CTRL`` eight cycles before its first image
word and a start reads it at ``line_sync``, four cycles before its phase-0
word, so a boundary decides like a start four cycles earlier. From this the
bench plans writes that arrive from two cycles before to two cycles after the
deciding cycle of a chosen boundary. It uses only the ``hclk`` edges at which
both ends of the measured interval give the same arrival, and it predicts the
exact codeword, with no window:

* a write that changes only ``PAM4``, in both directions, after which the
  codeword before the boundary and the one at it must each show their own
  mode;
* a write that clears ``ENABLE``, after which the image must be zero from
  exactly the predicted boundary, ``RUN_CYCLES`` must equal the image words
  to that boundary plus four, and ``CODEWORDS`` the maps sent;
* a start with ``ENABLE`` and ``PAM4`` in one write, arriving one cycle
  before, in or one cycle after the start decision, after which the first
  codeword and every later one must be in PAM4 mode, bit for bit;
* a start with ``ENABLE`` alone and then a separate write that sets ``PAM4``
  and keeps ``ENABLE``, arriving in the start block one cycle before, in or
  one cycle after the deciding cycle of the first injected codeword, and the
  same from a start with both bits and a write that clears ``PAM4``. The
  predicted codeword, which is the first injected one or the one after it,
  must be the first in the new mode, and every codeword is scored bit for bit
  in its own mode.

Last, with ``PAM4`` set and injection running, ``tx_in_sync`` is moved five
times on each stream and the codewords of the new phase must keep PAM4 mode.
``PAM4`` changes arriving 0 and 1 cycles from the deciding cycle of the
realignment's phase-0 word must switch exactly there, in both directions,
and ``DISCARDS``, ``REALIGNS`` and ``SYNC_MOVED`` are checked at the end.

Each sweep failed on a one-line change in a scratch copy of the ECO RTL, run
with the sweeps alone and again with the whole ``pam4`` run: ``PAM4`` and the
stop each read from the fourth history stage instead of the fifth, the PAM4
mode held back until injection begins, the old mode kept across a
realignment, and the start decision read from the second history stage
instead of the first. In the whole run the first three already fail before
the sweeps, and the last two only in them. The
mutant and fault checks of the ECO partition with these sweeps (signoff's
``mutants`` and ``faults``, on the bench of this change) gave the same
result as run r12: 28 of 30, 19 of 20 in control logic, and 5 of 5 faults.
Its ``gatesim`` check, on the netlists of run r12, passed all 24 items with
the sweeps.

The start-block sweep came later. It fails on a copy of the ECO RTL in which
a boundary loads ``pam4_mode`` only while ``injecting`` is set (``if
(injecting) pam4_mode <= pam4_history[4];`` in ``ceg_output_stage``), so
that the first injected codeword keeps the mode of the start. The whole
``pam4`` run without this sweep passes on that copy. With it, the run fails
at the first trial of either direction, for example with "stream 0, PAM4 = 1
written in the start block of cycle 72625 to arrive -1 cycles from the
deciding cycle of the boundary of cycle 72761: the codeword from cycle 72761
shows PAM4 = 0 where the bench predicts 1". On the ECO RTL each row showed
each direction at all three arrivals, and the ``pam4`` run took 1.61 s in
signoff's bench check of the top ECO configuration, against 1.46 s before.
With this sweep the ECO partition's ``gatesim`` check passed all 24 items,
and its ``mutants`` and ``faults`` checks gave 28 of 30, 19 of 20 in control
logic and 5 of 5 faults. The survivors are mutants 21, 22 and 92, whose
readings are given above.

The sweeps compare the boundary rule with the start rule, both seen from
the AHB side, so a fault that moves both passes them. On a copy of the ECO
RTL whose ``CTRL`` register loads on ``$past(ctrl_write)``, one cycle late,
the whole ``pam4`` run passes, and so does ``edges``. The rule itself counts
from ``cfg_valid`` at the partition, which only a reference into the design
can see, and signoff's design check does not accept such a bench (its
``bench/inside`` item failed on a version of this bench that read
``dut.u_stream0.cfg_valid``). ``make pam4-ports`` therefore checks the rule
on its own, with a copy of the ECO testbench that adds monitors on the ports
of ``u_stream0`` and ``u_stream1`` (``eco/ports/pam4_ports_tb.patch``, on top
of the ECO patches) and runs the ``pam4`` run in Verilator on the ECO RTL. It
is a CI step and part of ``make signoff``. It takes the cycle of ``cfg_valid`` for
every ``CTRL`` write, and the cycle of ``line_sync`` at the partition, which
must come four cycles before the phase-0 image word (one cycle after the
phase-0 word on ``tx_in_data`` on the south row, in the same cycle on the
north row). For every switch that the sweeps show, the write must take
effect at exactly the first boundary whose first image word is on
``img_data`` 11 or more cycles after ``cfg_valid``. Since ``ENABLE`` is read
in the cycle of ``line_sync``, a start must happen exactly when that cycle
is 3 or more cycles after ``cfg_valid``. The copy fails unless each row has a ``PAM4``
set, a ``PAM4`` clear, a stop and both start-block changes with the boundary
10, 11 and 12 cycles after ``cfg_valid``, and starts with ``line_sync`` 2
and 3 cycles after it.

The copy passed on the ECO RTL, with the boundaries of the ``PAM4`` and stop
sweeps 9 to 13 cycles after ``cfg_valid`` and those of the start block 10 to
12. Before it was split off, the same bench also passed all 24 items of
signoff's ``gatesim`` check on the ECO partition's synthesized and final
netlists, in a run whose design check failed on the references. On the copy
of the RTL with ``CTRL`` a cycle late it failed at every start with
``line_sync`` 3 cycles after ``cfg_valid`` and at every write 11 cycles
before its boundary, for example with "stream 0, ENABLE cleared to arrive 1
cycles from the deciding cycle of the boundary of cycle 72978: cfg_valid in
cycle 72968, the write takes effect at the boundary whose first image word
is on img_data in cycle 73006 (38 cycles after cfg_valid), expected the
first boundary 11 or more cycles after cfg_valid, with its first image word
in cycle 72979". ``make pam4-ports PAM4_PORTS_RTL=...`` on that copy stops
at its first start ("stream 1: cfg_valid of ENABLE and PAM4 in cycle 56570,
line_sync at the partition 3 cycles later, and the stream missed that
block").

Five faults of the PAM4 logic are planted by signoff's ``faults`` check of
the ECO partition (``signoff/ceg_stream_eco.toml``), and the bench catches
each: the two lane masks swapped, a group 11 cleared to 00, the held-beat
lanes given the new mode, the mode taken from the first history stage
instead of the fifth, and the read-back of bit 2 lost. Before the delay
comparison was added, the early mode passed the bench. A mode taken four
cycles late fails only on that comparison, because the image is zero after
a stop or a rate-test entry and error-free at a rate-test exit.

The mutant check of the first ECO partition run (r11) left one survivor in
the ECO logic: the load enable of ``held_pam4`` stuck at 1 (mutant 92). It is
equivalent. ``held_pam4`` then follows ``pam4_c`` one cycle behind, and
``pam4_c`` changes only in a word at a boundary, which always opens a new
beat, so in every word both versions hold the mode of the word before.

``make prove-eco`` proves this. A miter holds the ECO output stage and a copy
with ``held_pam4`` loaded in every cycle (written by
``scripts/held_pam4_variant.py``), with the same inputs, all free, and
asserts that their images are equal in every cycle after the first. The only
assumptions are the core reset at the start and every core reset held for
its 16 cycles, since the pipelines behind the image have no reset of their
own. ``held_pam4`` reaches no other output. SymbiYosys with ``abc pdr``
proves it in about a minute. The same miter with ``held_pam4`` loaded from
``pam4_mode`` (``HELD_PAM4_LOAD=pam4_mode``) fails with a trace of 52
cycles. The check runs in CI.

Configuration bridge
====================

The release's spine takes the mend of two bridge faults (``eco/bridge_rtl.patch``),
and the ECO bench tests it with ``eco/bridge_tb.patch``, applied after the
PAM4 patches. The new cases go into three existing runs, since the bench has
its twelve:

==============  ==================================================================
run             added after the run's frozen test
==============  ==================================================================
fabric_reset    Three rounds of a ``SCRATCH`` write and a ``SPINE_ID`` read whose
                address phase is sampled at the second ``hclk`` edge after
                ``hresetn`` rises, the first at which the bus can present one.
                Each must answer OKAY. The write must read back, and the read
                must return 0x50454D42.
both_resets     The same first-cycle write and read with ``rst_n`` released
                together with ``hresetn``. ERROR is allowed here, since the core
                domain is still in reset. An OKAY write must read back, an
                ERROR write must leave ``SCRATCH`` at its reset value of 0, and
                an OKAY read must return 0x50454D42.
core_reset      A core reset of 16 to 20 cycles swept in quarter ``clk`` periods
                (235 ps), from the ``hclk`` edge that samples the address to two
                ``hclk`` cycles past the longest transfer without a reset, across
                a ``SPINE_ID`` read, a read of the unused spine word 0x005 and a
                write to ``SPINE_ID``, 324 trials in all. Only the ``SPINE_ID``
                read may answer OKAY, and then with 0x50454D42. After each reset
                a ``SPINE_ID`` read must complete OKAY within eight tries, and
                the sweep must show both answers of the first read.
==============  ==================================================================

In signoff's bench check of the ECO top configuration, the sweep's first
read answered OKAY in 67 trials and ERROR in 41, and every first-cycle
transfer after the fabric reset alone answered OKAY. The cases add about
0.4 s to the twelve runs. ``make bridge-guard`` (a CI step) builds the bench
on the ECO copy without the mend and requires all three runs to fail with
the message of their fault, for example "read of 00004010 (SCRATCH after an
OKAY write in the first hclk cycle after the fabric reset) reads 11111111,
expected 22222222" and "read of 00004014 (core reset 7.998 ns after the
address edge) answers OKAY, expected ERROR". On that copy, with the bench's limit of 20
failures lifted in a scratch copy, the sweep gave 60
wrong answers in its 324 trials, all with the reset 8.0 to 14.8 ns after
the address edge. The guard itself fails where the runs pass, as it did on a
copy of the mended RTL.

Known weaknesses
================

* The bridge's first-cycle cases release ``hresetn`` at one phase only,
  half an ``hclk`` cycle after an edge, with the bus idle during the reset.
  With both resets the run reaches only the ERROR answer, so its OKAY branch
  was exercised only on the spine without the mend.
* The core reset sweep is deterministic, so the ``clk`` phase at the edge
  that samples each address is whatever each trial gets. It covers spine
  words only, not the partition windows.
* The locked bench's bus monitor still describes the fabric reset as seen
  through a two-flop synchronizer and checks its reset values only from the
  fourth edge, which is looser than the interface's rule.

* The bench checks the boundary rule of the ``pam4`` run against the start
  rule only, so a fault that moves both, such as ``CTRL`` written a cycle
  late, passes signoff. The absolute 11 cycles from ``cfg_valid`` are checked
  only by ``make pam4-ports``, on the RTL, so signoff's gate-level, mutant
  and fault checks never see them.
* The separate ``PAM4`` write in the start block is swept only around the
  deciding cycle of the first injected codeword, on streams 0 and 1, after an
  ``ENABLE`` write that is not timed to the cycle. A write around an earlier
  boundary of the start block, which gives the same image either way, is not
  swept. Across a realignment, only the codewords of the new phase are
  checked, because the spine masks those of the old phase.

* The high word is tested across one carry out of bit 31 at a time, from a
  preset that the macro model takes rather than from counting, in stream 0
  only. A bin updated by codewords close together is never preset, the
  increment within the high word sees only the trials' pseudo-random high
  words, and the wrap of a full 64-bit bin is not tested.
* The cycle in which a transfer reaches the partition is not visible at the
  top. That the edge sweeps put an arrival in every cycle around the decision
  rests on a bridge whose latency in clock edges does not depend on the
  phase of the clocks.
* The frozen bench sweeps the start decision with ``RATE_TEST`` and
  ``PAM4`` clear, on a locked line. The stop and ``PAM4`` boundaries are swept
  cycle by cycle only in the ECO bench, and ``RATE_TEST`` boundaries are
  checked only within their windows.
* Realignments are swept in normal injection, one at a time. A move in the
  start block or in rate-test mode, and a second move before the first has
  taken effect, are not tested. Which codeword the cut takes at a word shared
  by two codewords is the bench's reading of "a codeword being sent", and the
  RTL agrees with it at all 54 phases.
* The three-slot ring is run only by ``scripts/check_slots.sh``, not by
  signoff, because the bench may not override parameters.
