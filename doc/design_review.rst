=============
Design review
=============

The plan was reviewed twice against the requirements, by working concrete
cases through it. Each case below failed on the plan as first written. The
fix is in the specification, and the last column names the testbench run
(``+test=NAME`` of the top-level testbench) or the flow run that covers it.

=====  ==========================================================  ========  ==========================================================  =======================
case   failing case                                                severity  fix                                                         covered by
=====  ==========================================================  ========  ==========================================================  =======================
R1     Byte address 0x3000 decoded both as partition 3 word 0 and  high      Decode ``haddr[14:12]``: 0 to 3 partitions, 4 spine, 5 to   ``registers``
       as the spine's first register, and no address answered            7 ERROR. Unused words and read-only writes answer
       ERROR.                                                            ``cfg_error``.
R2     With one ``line_sync`` lead for both rows, a 32-symbol      high      The south row's ``line_sync`` comes one cycle after the     ``maps``
       burst at p = 0 on stream 0 showed as 20 errors at the end         north row's.
       of one codeword and 12 in the next.
R3     A one-cycle fabric reset during a read let the stale        high      The core side drives ``busy`` until it has lowered          ``fabric_reset``
       ``ack`` of that read end the next write with OKAY, and            ``ack``, and the slave starts only when the synchronized
       the write was lost.                                               ``busy`` is low.
R4     The platform's regfile models are single-port and OR each   high      Own models of the three macros from their LEF and Liberty,  ``maps``, ``dense``
       write into the old word, so a histogram bin holding 1            with overwrite writes and the mask honoured.
       stored 3 after an increment.
R5     Once the FIFO is full, codewords leave every 27.2 cycles    medium    Rate-test mode reads the FIFO as fast as it fills and       ``workload``
       whatever the engine does, so throughput could not be              sends a zero image.
       measured.
R6     A zero seed stops a xorshift generator, so every start      medium    A zero seed loads a fixed nonzero constant, and a seed      ``zero_seed``
       draw was 0.                                                       loads only when its high word is written.
R7     At 116 by 78 um the partition was 49.6% full at synthesis   medium    Size the outline for 15% growth and 50% at routing, and     trial placement
       and would reach 53 to 60% once routed.                            confirm it by a placed run.
R8     Flops behind a clock gate that is off during reset never    medium    Every clock gate's enable includes its domain's reset.      ``both_resets``
       see a synchronous reset.
C1     ``tx_in_sync`` moved by 10 cycles in mid-codeword left      high      On realignment or a rate-test change, cut the codeword,     ``sync``,
       beat 7 at the FIFO head for good, or shifted every later          discard its map through the last beat and go on at the      ``rate_switch``
       map by 224 symbols.                                               next boundary of the new phase.
C2     After a table change, the next enable sent about 12         high      A stop empties the draw queues, ring, writer and FIFO, and  ``rate_switch``
       codewords drawn from the old tables, and a core reset             nothing is drawn until the next start.
       let the engine fill the FIFO from undefined tables.
C3     A one-cycle fabric reset met the plan's length rule, but    high      The fabric reset lasts at least 8 ``hclk`` cycles, which    ``fabric_reset``
       ``busy`` reached the slave after the reset had ended, so          covers the request and ``busy`` round trip, and the
       the slave started a new read and took the old ``ack``.            ``busy`` synchronizer and held values are not reset.
C4     Seeds loaded when each write crossed the clock domains,     medium    Generators hold their seeds and load them at a common       ``maps``,
       and codewords overtook each other in the ring, so the             start at a line block. The whole ring waits when the        ``rate_switch``
       error pattern depended on synchronizer timing.                    writer is busy, so map order depends only on seeds and
                                                                         tables.
C5     A 64-bit bin read as two halves across a carry gave 0       medium    A read of the low word latches the high word, and a clear   ``registers``
       instead of 2^32, and a clear in traffic was overwritten           waits for an update's write back.
       by the update's write back.
=====  ==========================================================  ========  ==========================================================  =======================
