=====================
pemba-ceg interface
=====================

This page gives every port and register of ``pemba_ceg`` and of its
partition ``ceg_stream``, and the outcome wherever two requests can meet on
one address or resource. Behaviour is described in the *pemba-ceg codeword
error generator* specification.

Top-level ports
===============

================  =====  ======  =====  ==========================================
port              dir    width   edge   function
================  =====  ======  =====  ==========================================
clk               in     1       south  core clock, 941 ps
rst_n             in     1       south  core reset, asynchronous, active low
tx_in_data        in     800     north  transmit word, symbol ``k`` in bits ``10k+9:10k``
tx_in_sync        in     1       north  asserted with the phase-0 word
tx_out_data       out    800     south  ``tx_in_data`` XOR images, 4 cycles later
tx_out_sync       out    1       south  ``tx_in_sync``, 4 cycles later
rx_in_data        in     800     south  analyzer receive word
rx_out_data       out    800     north  ``rx_in_data``, exactly 2 cycles later
hclk              in     1       north  fabric clock, 2.5 ns
hresetn           in     1       north  fabric reset, active low, rises on ``hclk``
ahb_hsel          in     1       north  AHB-Lite slave select
ahb_haddr         in     32      north  byte address, bits 31:15 are not decoded
ahb_htrans        in     2       north  IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite        in     1       north
ahb_hsize         in     3       north  only 2 (word) is accepted
ahb_hburst        in     3       north  not used, every beat is taken alone
ahb_hprot         in     4       north  not used
ahb_hwdata        in     32      north
ahb_hready        in     1       north  bus ready from the interconnect
ahb_hreadyout     out    1       north
ahb_hresp         out    1       north  0 OKAY, 1 ERROR
ahb_hrdata        out    32      north  zero for writes and errors
scan_en           in     1       south  scan shift enable
scan_in           in     20      south  chain inputs
scan_out          out    20      south  chain outputs
================  =====  ======  =====  ==========================================

The receive bus uses the west column for bits 0 to 399 (``u_stream0`` then
``u_stream1``) and the east column for bits 400 to 799 (``u_stream2`` then
``u_stream3``). Partition receive bit ``i`` of an east copy carries top bit
``799 - i``, because the east copies are mirrored. Scan chains 0 to 15 run
through the partitions, four each (stream ``s`` on ``4s`` to ``4s + 3``),
chains 16 to 18 through the spine's ``clk`` flops and chain 19 through its
``hclk`` flops.

All AHB-Lite inputs and outputs are timed against ``hclk``. The ``tx_`` and
``rx_`` ports and ``scan_`` ports are timed against ``clk``.

Partition ports
===============

=============  =====  =====  =====  =================================================
port           dir    width  edge   function
=============  =====  =====  =====  =================================================
clk            in     1      spine  core clock, mid-height on the spine edge
rst_n          in     1      spine  core reset, synchronous, active low
rx_in_data     in     400    south  receive feedthrough input
rx_out_data    out    400    north  ``rx_in_data`` one cycle later, never reset
img_data       out    200    spine  error image, registered, lane ``i`` in bits ``10i+9:10i``
line_sync      in     1      spine  the image four cycles later is phase 0
cfg_valid      in     1      spine  one-cycle request
cfg_write      in     1      spine  valid with ``cfg_valid``
cfg_addr       in     10     spine  word address, valid with ``cfg_valid``
cfg_wdata      in     32     spine  valid with ``cfg_valid``
cfg_rdata      out    32     spine  valid with ``cfg_done``, zero for writes and errors
cfg_done       out    1      spine  one-cycle answer
cfg_error      out    1      spine  valid with ``cfg_done``
stream_id      in     2      spine  tied at the top to the instance number
scan_en        in     1      spine
scan_in        in     4      spine
scan_out       out    4      spine
=============  =====  =====  =====  =================================================

A configuration transfer starts with a one-cycle ``cfg_valid``. The partition
answers with a one-cycle ``cfg_done`` between 2 and 80 cycles later. A write
has taken effect by the cycle of its ``cfg_done``. The master issues the next
``cfg_valid`` only after ``cfg_done``. A partition in reset ignores
``cfg_valid`` and never asserts ``cfg_done``, and its master is always in
reset with it.

Address map
===========

=================  ======================================
AHB byte address   target
=================  ======================================
0x0000 to 0x0FFF   stream 0 (``u_stream0``)
0x1000 to 0x1FFF   stream 1
0x2000 to 0x2FFF   stream 2
0x3000 to 0x3FFF   stream 3
0x4000 to 0x4FFF   spine registers
0x5000 to 0x7FFF   ERROR
=================  ======================================

Word address ``w`` of a window is byte offset ``4w``. Within a stream window it
is ``cfg_addr``.

Stream registers
================

Every register is 32 bits wide. Bits not listed read 0 and are ignored on
write. An address not listed answers ERROR, and so does a write to a
read-only register, which changes nothing. All counters are 32 bits, wrap
around, and are cleared by the core reset and at every start.

=============  ===========  ======  ===========  ==========================================
word           name         access  reset        content
=============  ===========  ======  ===========  ==========================================
0x000          CTRL         RW      0            bit 0 ENABLE, bit 1 RATE_TEST, bit 2 PAM4
0x001          STATUS       RO      0            bit 0 ALIGNED, bit 1 RUNNING, bit 2 INJECTING, bit 3 RATE_ACTIVE
0x002          CONFIG       RO      see text     bits 1:0 ``stream_id``, bits 6:4 ``CODEWORDS_IN_FLIGHT``
0x004          CODEWORDS    RO      0            maps sent, or read in rate-test mode
0x005          BURSTS       RO      0            bursts placed
0x006          DROPS        RO      0            bursts dropped for lack of a free span
0x007          UNDERFLOWS   RO      0            codewords sent error-free for lack of a map
0x008          DISCARDS     RO      0            maps cut by realignment or a rate-test change
0x009          REALIGNS     RO      0            ``line_sync`` realignments
0x00A          RUN_CYCLES   RO      0            cycles since the start
0x010 + 2g     SEED_LO(g)   RW      see text     bits 31:0 of seed ``g`` (g = 0 to 6)
0x011 + 2g     SEED_HI(g)   RW      see text     bits 63:32 of seed ``g``
0x100 to 13F   COUNT_TAB    RW      undefined    count table entry ``w - 0x100``, bits 27:0
0x140 to 17F   LENGTH_TAB   RW      undefined    length table entry ``w - 0x140``, bits 27:0
0x200 + 2b     HIST_LO(b)   RW      cleared      bin ``b`` bits 31:0 (b = 0 to 63)
0x201 + 2b     HIST_HI(b)   RW      cleared      bin ``b`` bits 63:32, as latched
=============  ===========  ======  ===========  ==========================================

STATUS bits:

==============  =====================================================================
bit             set while
==============  =====================================================================
ALIGNED         the phase counter has been set by ``line_sync`` since reset
RUNNING         from the start until a stop is complete
INJECTING       the injection of the run has begun and rate-test mode is off
RATE_ACTIVE     the run is in rate-test mode
==============  =====================================================================

Seeds. A write to ``SEED_LO(g)`` goes to a holding register of generator
``g`` and changes nothing else. The core reset clears the holding registers. A write to ``SEED_HI(g)`` sets seed ``g`` to
the written high word and the held low word. Reads return the seed as set,
never the holding register. The reset value of seed ``g`` is given in the
specification (PRNG bank). A seed takes effect at the next start.

Histogram. A read of ``HIST_LO(b)`` returns bits 31:0 of bin ``b`` and
latches its bits 63:32, and a read of any ``HIST_HI`` returns the latched
word. Software reads ``HIST_LO(b)`` and then ``HIST_HI(b)``, which gives a
consistent 64-bit count while the bin is being updated. A write to either
word of bin ``b`` clears the bin to zero. Every bin is also cleared at the
start.

Spine registers
===============

=====  =============  ======  ==========  =======================================
word   name           access  reset       content
=====  =============  ======  ==========  =======================================
0x000  SPINE_ID       RO      0x50454D42  identification
0x001  SPINE_STATUS   RO      0           bit 0 LOCKED
0x002  SYNC_MISSED    RO      0           phase-0 words without ``tx_in_sync``
0x003  SYNC_MOVED     RO      0           realignments by ``tx_in_sync``
0x004  SCRATCH        RW      0           no function, for bus tests
=====  =============  ======  ==========  =======================================

The spine counters are 32 bits, wrap around, and are cleared only by the core
reset.

AHB-Lite responses
==================

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are
high. IDLE and BUSY get a zero-wait OKAY. The slave leaves the fabric reset
on the first ``hclk`` edge at which ``hresetn`` is high, as the bus does, so
the first transfer after the reset, whose address phase is sampled at the
next edge, is answered like any other.

==================================================  =========================================
condition, checked in this order                    response
==================================================  =========================================
``hresetn`` low at the edge before the address      none, the slave is in reset and takes
phase                                               nothing (the bus presents IDLE then)
``ahb_hsize`` not 2, or ``ahb_haddr[1:0]`` not 0    ERROR, no access
window code 5 to 7                                  ERROR, no access
core domain in reset                                ERROR, no access
unused word or write to a read-only register        ERROR after the core side answers
otherwise                                           OKAY after the core side answers
==================================================  =========================================

ERROR takes the usual two cycles (``ahb_hreadyout`` low then high, with
``ahb_hresp`` high in both). Register transfers insert wait states
(``ahb_hreadyout`` low) until the core side answers, typically 8 to 12
``hclk`` cycles. The slave registers ``hresetn`` once, so ``ahb_hreadyout``
is high and ``ahb_hresp`` low at every ``hclk`` edge from the third after
``hresetn`` falls up to the second after it rises, at which the first
transfer after the reset is sampled. A fall that comes too close to an edge
can take one edge more. A transfer under way when ``hresetn`` falls, even one
whose address phase is sampled at the first edge after the fall, is
abandoned, and may show an OKAY that the bus, being in reset, ignores.

Where requests meet
===================

==========================================  ================================================================
requests                                    outcome
==========================================  ================================================================
table access and sampler read               One macro port serves both. A configuration access takes the
                                            port for one cycle and the sampler's read waits a cycle. Draws
                                            already queued (at most four a table) keep the old entry, so
                                            during a run the first codeword to see a written entry is not
                                            fixed. A stopped stream draws nothing, so a table written
                                            while it is stopped applies from the first draw of the next
                                            run.
histogram update and register read          The unit performs one at a time. A read that meets an update
                                            returns the count before or after that update, and which is
                                            free. No update is lost.
histogram update and clear                  A clear that meets an update is performed after the update's
                                            write back, so the bin reads zero afterwards and the update is
                                            lost with the clear.
start clear and histogram access            Register accesses to the histogram wait until the 64 bins are
                                            cleared at the start.
FIFO full                                   The writer and the ring wait. Nothing is lost.
FIFO without a complete map at a boundary   The codeword is sent error-free and counts as an underflow.
status counter read and increment           The read returns the value of one cycle between ``cfg_valid``
                                            and ``cfg_done``. An increment in that cycle shows in the next
                                            read, and none is lost.
register transfer and core reset            The transfer ends with ERROR, or, where the core side answered
                                            before the reset, with that answer, since the reset does not
                                            clear it. An OKAY read then returns the register's value from
                                            before the reset. A write that the core side took before the
                                            reset may have landed, and the reset clears it.
register transfer at the end of the fabric  A transfer whose address phase is sampled at the second
reset                                       ``hclk`` edge after ``hresetn`` rises, or later, is carried
                                            as any other. It waits only for the synchronized ``busy`` of
                                            a transfer that the reset abandoned.
register transfer and fabric reset          The fabric side abandons it and the core side completes it, so
                                            a write that the core side took lands. The next transfer starts
                                            only once the synchronized ``busy`` is low.
ENABLE, RATE_TEST or PAM4 write and a       Taken at the first codeword boundary whose first image word is
boundary                                    on ``img_data`` 11 or more cycles after ``cfg_valid`` (11 to
                                            38 cycles after it). ``CTRL`` itself changes 3 cycles after
                                            ``cfg_valid``.
seed write and a running stream             The new seed is used at the next start.
==========================================  ================================================================

Start timing at the top
=======================

The partition decides a start from ``ENABLE`` in the cycle of ``line_sync``,
which is 4 cycles (north row) or 3 cycles (south row) before the phase-0 word
is on ``tx_in_data``. An AHB write that sets ``ENABLE`` and completes at least
4 ``clk`` cycles before a phase-0 word arrives on ``tx_in_data`` therefore
starts the stream with that block. The partition's register is written up
to 17 ``clk`` cycles before the AHB transfer completes, so a write that
completes 17 or more cycles after the phase-0 word starts the stream with the
next block, and one in between may start it with either. The first injected codeword reaches
``tx_out_data`` 136 + 4 cycles after the start block's phase-0 word was on
``tx_in_data``.
