=============
Design review
=============

The plan was reviewed twice against the requirements, by working concrete
cases through it, and the plan of the PAM4 value mode ECO once more before its
RTL was written (cases E1 to E6). Cases F1 to F5 were found later in what
had been built and recorded at the freeze, and F6 and F7 in the released
bridge, whose mend has a section of its own. Each case below failed on the plan
or the record as first written. The fix is in the specification, and the
last column names the testbench run (``+test=NAME`` of the top-level
testbench) or the flow run that covers it. The plan of the power recovery
for release 1.1 had a review of its own, in the last section.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 38 14

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Byte address 0x3000 decoded both as partition 3 word 0 and as the spine's first register, and no address answered ERROR.
     - high
     - Decode ``haddr[14:12]``: 0 to 3 partitions, 4 spine, 5 to 7 ERROR. Unused words and read-only writes answer ``cfg_error``.
     - ``registers``
   * - R2
     - With one ``line_sync`` lead for both rows, a 32-symbol burst at p = 0 on stream 0 showed as 20 errors at the end of one codeword and 12 in the next.
     - high
     - The south row's ``line_sync`` comes one cycle after the north row's.
     - ``maps``
   * - R3
     - A one-cycle fabric reset during a read let the stale ``ack`` of that read end the next write with OKAY, and the write was lost.
     - high
     - The core side drives ``busy`` until it has lowered ``ack``, and the slave starts only when the synchronized ``busy`` is low.
     - ``fabric_reset``
   * - R4
     - The platform's regfile models are single-port and OR each write into the old word, so a histogram bin holding 1 stored 3 after an increment.
     - high
     - Own models of the three macros from their LEF and Liberty, with overwrite writes and the mask honoured.
     - ``maps``, ``dense``
   * - R5
     - Once the FIFO is full, codewords leave every 27.2 cycles whatever the engine does, so throughput could not be measured.
     - medium
     - Rate-test mode reads the FIFO as fast as it fills and sends a zero image.
     - ``workload``
   * - R6
     - A zero seed stops a xorshift generator, so every start draw was 0.
     - medium
     - A zero seed loads a fixed nonzero constant, and a seed loads only when its high word is written.
     - ``zero_seed``
   * - R7
     - At 116 by 78 um the partition was 49.6% full at synthesis and would reach 53 to 60% once routed.
     - medium
     - Size the outline from the synthesized area for 15% growth and 50% at routing, and confirm it by a placed run. Growth came out at 9%, so the core was set again from the routed area.
     - runs r1, r4 and r6
   * - R8
     - Flops behind a clock gate that is off during reset never see a synchronous reset.
     - medium
     - Every clock gate's enable includes its domain's reset.
     - ``both_resets``
   * - C1
     - ``tx_in_sync`` moved by 10 cycles in mid-codeword left beat 7 at the FIFO head for good, or shifted every later map by 224 symbols.
     - high
     - On realignment or a rate-test change, cut the codeword, discard its map through the last beat and go on at the next boundary of the new phase.
     - ``sync``, ``rate_switch``
   * - C2
     - After a table change, the next enable sent about 12 codewords drawn from the old tables, and a core reset let the engine fill the FIFO from undefined tables.
     - high
     - A stop empties the draw queues, ring, writer and FIFO, and nothing is drawn until the next start.
     - ``rate_switch``
   * - C3
     - A one-cycle fabric reset met the plan's length rule, but ``busy`` reached the slave after the reset had ended, so the slave started a new read and took the old ``ack``.
     - high
     - The fabric reset lasts at least 8 ``hclk`` cycles, which covers the request and ``busy`` round trip, and the ``busy`` synchronizer and held values are not reset.
     - ``fabric_reset``
   * - C4
     - Seeds loaded when each write crossed the clock domains, and codewords overtook each other in the ring, so the error pattern depended on synchronizer timing.
     - medium
     - Generators hold their seeds and load them at a common start at a line block. The ring behaves as one that waits when the writer is busy, so map order depends only on seeds and tables.
     - ``maps``, ``rate_switch``
   * - C5
     - A 64-bit bin read as two halves across a carry gave 0 instead of 2^32, and a clear in traffic was overwritten by the update's write back.
     - medium
     - A read of the low word latches the high word, and a clear waits for an update's write back.
     - ``registers``
   * - E1
     - PAM4 set and taken at the phase-108 boundary: word 108 carries symbols 528 to 543 of codeword 3 in lanes 0 to 15, and an errored symbol 530 with v = 0x3FF and r[0] = 1 left as 0x2AA although codeword 3 was sent in normal mode. Phases 27, 54 and 81 lost 4, 8 and 12 lanes the same way.
     - high
     - ``held_pam4`` keeps the mode of the held beat, and the lanes taken from it use that mode. The specification states the mode per codeword, with the example of phase 108.
     - ``pam4``
   * - E2
     - A write whose boundary word came 9 cycles after ``cfg_valid`` fell inside the stated 8 to 40 cycles, but ``CTRL`` changes 3 cycles after ``cfg_valid`` and the boundary reads it 8 cycles ahead, so the change came one boundary later.
     - medium
     - The specification and the interface give the change of ``CTRL`` 3 cycles after ``cfg_valid`` and a window of 11 to 38 cycles to the boundary's first image word.
     - ``pam4``
   * - E3
     - Removing and placing fill again would have counted about 99,000 removed and added cells against a budget of 1,751, and failed the frozen placement check on every filler.
     - medium
     - New fillers at an old filler's place and master take its name, and fill is not counted among touched instances. The frozen check does not count fill either.
     - ECO runs r11 and r12
   * - E4
     - With the RTL patch alone, nothing set ``CTRL`` bit 2, so a patch that swapped the two lane masks (0x3C6 with r[0] = 1 giving 0x146 for 0x286) passed the bench.
     - medium
     - The ECO carries patches of the reference model and of the testbench with PAM4 runs, a mode change in traffic and the read-back of bit 2.
     - ``pam4``, model tests
   * - E5
     - The ECO sign-off configurations had no ``[frozen]`` table and no target of their own.
     - low
     - ``[frozen]`` keeps outline, pins, pin order and placement, and a goal bounds the touched instances at 1,751.
     - ECO runs r11 and r12
   * - E6
     - ``STATUS.INJECTING`` was described as "the mode is normal", which a testbench writer could read as 0 in PAM4 mode.
     - low
     - The register descriptions say "rate-test mode is off" instead.
     - ``pam4``
   * - F1
     - Mutant 102 of the partition run (the flush after a stop lasting one cycle instead of four) passed the whole bench: ``RUNNING`` fell three cycles early and ``RUN_CYCLES`` read three less. Three top survivors were called equivalent by argument alone.
     - low
     - The specification gives the flush four cycles and the value of ``RUN_CYCLES`` after a stop. Every survivor was simulated with the whole bench on its mutated design, with the readings in the verification notes.
     - ``maps``, ``dense``
   * - F2
     - The histogram's high word was only ever read as zero, so a latch that follows its bin's update (a torn LO/HI pair) or a clear not held behind the write back passed the bench.
     - medium
     - The bench presets a bin just below a carry through the 64x64 macro's model and sweeps reads and clears across the carry, on the RTL and both netlists.
     - ``edges``
   * - F3
     - A start decided in the cycle of ``line_sync`` itself and a realignment within five cycles of a codeword boundary, where fault C1 lived, were not exercised at the top level.
     - medium
     - Sweeps of the ``ENABLE`` write across the deciding cycle on both rows and of ``tx_in_sync`` to all 54 phases within five cycles of a boundary, checked against the reference.
     - ``edges``
   * - F4
     - The partition's worst setup path in run r6 starts at ``stream_id[1]``, a strap that the top ties, so +45.2 ps said nothing about the logic inside.
     - low
     - Run records give the worst path of each class from the sign-off run's own endpoint slacks (register to register +56.9 ps).
     - run r10, ``scripts/timing_classes.py``
   * - F5
     - The requirements estimate about 25,000 cells a partition, 12,000 in the spine and 110,000 in all, against 31,341, 10,323 and 135,687 at synthesis, and no table showed it.
     - low
     - The README's target table gives the estimate, the synthesized and the routed counts with the reason.
     - README

Configuration bridge mend
=========================

Two faults of the configuration bridge were found in the released design
(F6 and F7). Their mend changes the plan's reset synchronizers, so it was
reviewed by working cases through the changed specification and RTL before
its layout (B1 to B4).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 38 14

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - F6
     - ``hresetn`` released between two ``hclk`` edges, then a word write to ``SCRATCH`` whose address phase is sampled at the next edge but one. The slave, two synchronizer edges behind the bus, drove its reset values, so the write got a zero-wait OKAY and was lost. A read of ``SPINE_ID`` there returned 0.
     - high
     - ``hresetn`` rises on an ``hclk`` edge, as AHB-Lite requires, and the slave registers it once, so it leaves the reset on the bus's edge. The constraints time it with the AHB-Lite inputs.
     - ``fabric_reset``, ``both_resets``, ``make bridge-guard``
   * - F7
     - A ``SPINE_ID`` read with ``rst_n`` falling 6.25 to 12.5 ns after its address edge. The core reset cleared the answer with ``ack``, while ``ack``'s rise was still in the slave's synchronizer and ``blocked`` ran behind it, so the read ended OKAY with 0 (53 wrong answers in 480 trials of a 250 ps sweep).
     - high
     - The answer registers stay out of the core reset, so the slave takes either the answer given before the reset or ERROR. The crossing waiver's reason says so.
     - ``core_reset``, ``make bridge-guard``
   * - B1
     - The fall of ``hresetn`` is asynchronous, but the constraints time it with its rise. A fall just before an edge can leave the slave's register undecided, so the slave's flops disagree for one edge, and no document gave the argument that this is harmless.
     - medium
     - The specification gives the argument (the reset lasts 8 cycles, every flop is reset from the next edge, held values change only on a launch), the integration notes ask the chip to time only the rise, and the crossing list names ``hresetn`` with that reason.
     - specification, *Clocks and resets*
   * - B2
     - No test of the released bench presents a transfer at the second edge after ``hresetn`` rises: the frozen ``fabric_reset`` samples its first address one edge later, so both faults passed it.
     - medium
     - The bridge's cases in the ECO bench, which fail on the spine without the mend.
     - ``make bridge-guard``
   * - B3
     - The changed text gave the reset values "from the second edge" without saying whether driven or sampled, gave no answer for an address sampled at the first edge after the fall, and named the extra edge of a late fall on one page only.
     - low
     - Both pages give the bounds at the edges where the outputs are sampled, the abandoned transfer at the first edge, and the extra edge.
     - ``fabric_reset``
   * - B4
     - The slave's register on ``hresetn`` feeds about 40 flops, so the scan flow did not see it as a first stage, and chain 19 could end on the one flop that samples the asynchronous fall.
     - low
     - The release's top names it in ``SCAN_SYNCHRONIZERS``, so no chain ends on it.
     - scan stitch of the release's top

Release 1.1 power recovery
==========================

The plan of the recovery (*Power recovery for release 1.1*) was reviewed
against the requirements, the released design's records and the sign-off
tool's documentation. P1 is answered by the measurement of release 1.0.1,
and P2, P4 and P5 by the first builds of release 1.1 (runs r23 and r24).
P3 is not met yet.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 38 14

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Power was averaged over the whole ``workload`` run, about 15,000 cycles of configuration with every stream stopped, 10,900 of rate test with a zero image and 3,000 of injection on the line. A goal on 54.83 mW could then be met by gating logic that is idle only there, and the IR drop was judged on the same mix.
     - high
     - The run prints ``injection_from_ns`` and ``injection_to_ns`` around the line traffic (3,485 cycles), and every configuration measures power and IR drop on that window. The goals are set from release 1.0.1's figures there.
     - ``workload``, run r19
   * - P2
     - The top counts each partition at its own run's power, so the spine drew 240.23 - 4 x 54.83 = 20.9 mW. With four partitions at 90% and the spine unchanged, a 90% goal on the top is missed by about 1.9 mW.
     - high
     - The recovery has a spine step, and the top has a goal on its spine share (``power_mw - macro_power_mw``) beside its total.
     - spine share in every top run: 22.10 mW in release 1.0.1 (r19), 19.64 mW against 19.89 mW in release 1.1 (r24)
   * - P3
     - A smaller partition tree moves the ``clk`` insertion at the top's pin (361 to 447 ps at SS) that the chip's tree is balanced to, and the recovery would still pass its own sign-off.
     - high
     - The mean ``clk`` insertion at the top's pin stays within 10 ps of release 1.0.1's views at SS, TT and FF, with a spread no wider. The top's trunk takes up what the partitions give up.
     - ``make insertion-check``, seen failing on views 15 ps late (``make insertion-check-guard``). Release 1.1 misses it: means 13 to 24 ps early (r24), listed as pending
   * - P4
     - The release's flat FF hold of +3.3 ps came from the ECO's hand-placed delay buffers. A rebuild from synthesis does not inherit them, so a floor above the freeze's figures could fail before any recovery step.
     - medium
     - A reference rebuild comes first, and the floors are the freeze's figures, +4.6 ps alone and +1.6 ps flat. A new clock gate takes its clock input early by its own delay.
     - run r20, hold buffers by mode and unit pair. Release 1.1 gives +5.4 ps alone (r23, ``scripts/check_floors.py``), with the receive inputs repaired at 6 ps more margin. Flat: run r24
   * - P5
     - The released partition holds 6,367 um2 of cells and macros in a 12,658.7 um2 core (50.3%). The 48% floor leaves about 290 um2 to remove, while the hold buffers alone are 136 to 170 um2 and one 544-bit register about 198 um2.
     - medium
     - The area that may go is a budget from the start, and each step records the um2 it removes beside the mW it saves. If the goal can't be met inside it, the goal is the listed miss.
     - utilization in ``check_targets.py`` on every recovery run. Release 1.1 removed 190 um2 and holds 48.7% (r23)
