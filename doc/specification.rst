=========================================
pemba-ceg codeword error generator
=========================================

pemba-ceg injects symbol errors into the transmit stream of an 800G Ethernet
FEC tester, so that the device under test sees chosen error and burst
statistics on RS(544,514) codewords of 10-bit symbols. The line runs on the
core clock ``clk`` at 1.0625 GHz (941 ps) with 800 bits, or 80 symbols, a
cycle. It carries four interleaved codeword streams of 20 symbols a cycle.

Each stream has its own hardened partition, ``ceg_stream``. A partition draws
an error map for every codeword, turns it into a 200-bit error image and sends
the image to the spine. The top level, ``pemba_ceg``, places four partitions
(``u_stream0`` to ``u_stream3``) around the spine. The spine puts the images
in line order and XORs them into the transmit bus. It also holds the AHB-Lite
register slave on the asynchronous fabric clock ``hclk`` (400 MHz). The
analyzer's 800-bit receive bus passes through the partitions with one
register stage in each.

Ports, registers and their access rules are in the interface specification
(*pemba-ceg interface*), and the outlines, pins, budgets, clocks and power
grid in *Floorplan and clocking*. This page describes what the design does and how it
is built. The Python reference model in ``model/`` follows it bit for bit.

The RTL is frozen at commit 49835fc. The outlines at the freeze are limits of
this specification: a die area of at most 13,364.2 um2 for ``ceg_stream``
(140.616 by 95.040 um) and at most 69,836.6 um2 for ``pemba_ceg`` (351.432
by 198.720 um). *Floorplan and clocking*, section *Outlines at RTL freeze*,
derives them.

Line order
==========

Stream ``s`` carries the line symbols ``k`` with ``k mod 4 = s``, and its lane
is ``k div 4``. Bit ``10*lane + b`` of a stream image is therefore bit
``10*(4*lane + s) + b`` of the transmit bus. Five codewords of 544 symbols fill
exactly 136 cycles of 20 symbols, which we call a line block. The line phase
of a cycle is its position in the block, 0 to 135. Codeword ``q`` of a block
(0 to 4) occupies stream symbols ``544*q`` to ``544*q + 543``, so its first
symbol is lane ``544*q mod 20`` of phase ``544*q div 20``. For example,
codeword 1 starts in lane 4 of phase 27.

``tx_in_sync`` is asserted with the transmit word of phase 0. The spine counts
the phase from it (see `Line phase`_).

Generating a codeword map
=========================

PRNG bank
---------

Each partition has seven 64-bit xorshift generators, G0 to G6. One step of a
generator is::

    x = x ^ (x << 13)
    x = x ^ (x >> 7)
    x = x ^ (x << 17)

on 64 bits, and a draw uses the state after the step. The generators feed
fixed consumers:

=========  ======================  =============================================
generator  consumer                bits used per draw
=========  ======================  =============================================
G0 to G3   symbol values           all 256 bits of {G3, G2, G1, G0}, 240 used
G4         count sampler           bits 27:0
G5         length sampler          bits 27:0
G6         burst start             bits 19:0
=========  ======================  =============================================

G0 to G3 step together once every cycle while the stream runs. G4 steps once
for each count draw, and G5 and G6 once each for each burst draw.

Every generator has a 64-bit seed register. The generators hold their seeds
while the stream is idle and load them again at every start, so a run with
the same seeds, tables and control writes repeats exactly. A seed of zero
would stop a xorshift generator, so a generator whose seed register reads
zero loads the constant ``K`` of its row below instead. After reset, seed
register ``g`` of stream ``s`` holds ``K(g) XOR (s * 0x5555555555555555)``.

=====  ====================
g      K(g)
=====  ====================
0      0xE220A8397B1DCDAF
1      0x910A2DEC89025CC1
2      0x975835DE1C9756CE
3      0x1D0B14E4DB018FED
4      0x6E73E372E2338ACA
5      0x63033B0CA389C35A
6      0xBD64A5D9ADEFE000
=====  ====================

Alias samplers
--------------

The count sampler and the length sampler each own a 64-entry table of 28-bit
words in a ``fakeram7_64x28`` macro. An entry holds a 22-bit threshold in bits
27:6 and a 6-bit alias in bits 5:0. A draw ``r`` (28 bits) picks column
``c = r[27:22]`` and compares ``u = r[21:0]`` with the column's threshold. The
outcome is ``c`` when ``u`` is below the threshold, and the alias otherwise.

* The burst count is the count outcome, with values above 16 taken as 16.
* The burst length is the length outcome plus one, with outcomes above 31
  taken as 31, so lengths run from 1 to 32 symbols.

Software builds the tables with Vose's alias method. A column whose
probability is exactly one entry holds threshold 0x3FFFFF and itself as alias,
because the comparison is strict. The tables are not initialized by reset, so
software must write both before the first enable.

A burst's start is ``s = (r[19:0] * 544) >> 20`` with ``r`` from G6, which is
uniform over 0 to 543 within one part in 2,000.

Placement
---------

A burst of length ``L`` with start ``s`` is placed in the codeword's 544-bit
occupancy map at the lowest ``p >= s`` for which symbols ``p`` to ``p + L - 1``
are all free and ``p + L - 1 <= 543``. If there is none, the search runs again
from ``p = 0``. A burst with no free span anywhere is dropped and counted. The
symbols of a placed burst are marked as errored. Bursts never overlap, so the
codeword's count of errored symbols is the sum of its placed lengths. Placed
bursts can abut, so an error run on the line can be longer than any drawn
length. The tables set the drawn bursts.

Placement ring
--------------

``CODEWORDS_IN_FLIGHT`` codewords (the default is 4, and 3 is allowed) are
built at once on a ring of four positions. Each codeword occupies a slot, and
slot ``i`` passes the ring's placement point in every step ``t`` with
``t mod 4 = i``. With three codewords in flight one position carries no slot.
In its pass a slot does the following:

1. If the codeword still has bursts to place, it takes the next burst draw
   (length and start) and places or drops the burst.
2. If the codeword then has no bursts left, its map goes to the writer, and
   the slot starts the next codeword with an empty map and the next count
   draw.

A codeword with zero bursts therefore takes one pass and no burst draw. At
the start, slots 0 to ``CODEWORDS_IN_FLIGHT - 1`` take codewords 0, 1, 2 and
so on, with count draws in the same order. Maps reach the writer in the order
of the passes that complete them, which is not always the order of the count
draws, because a codeword with few bursts overtakes one with many. When the
writer cannot take a map, the whole ring and every draw wait, so the order of
passes, and with it every map, depends only on the seeds and the tables and
never on the FIFO or the line. The reference model builds the map sequence
this way, step by step.

The hardware ring has four pipeline stages of one cycle each, so a slot's
next burst starts only after its previous one has been written back, and no
bypass is needed:

1. the window of free positions for ``L``, built from the free-run vectors
   of the map by a binary decomposition of ``L - 1``;
2. a first-one search in each of the 17 groups of 32 symbols, and a masked
   search of the group that holds ``s``;
3. the pick of ``p``, first at or after ``s`` and otherwise from 0, and the
   found flag;
4. the mark pattern from ``p`` to ``p + L - 1`` ORed into the map, the count
   decremented, and the hand-off and reload at the load point.

A finished map goes into a queue of two maps in front of the writer. When a
slot cannot go on, because the queue is full or a draw is missing, it makes
an empty pass, and so do the positions behind it until it comes round again.
This has the effect of a ring that waits, without an enable on every ring
flop, and the order of passes is exactly the one above.

The samplers and the start draw run ahead of the ring through queues of four
draws, so the ring waits on a draw only when it takes a burst in every cycle
and the configuration port takes the length table's macro for a cycle. A wait
changes no map.

Throughput
----------

A worst-case codeword has 16 bursts and takes 64 ring steps, so the ring
alone would complete a codeword every 16 cycles with four slots and every
21.3 cycles with three. The writer needs 17 cycles a map. With worst-case
traffic every slot finishes in the same four consecutive steps, and the
whole ring waits while the writer drains them, so the measured rate with
four slots is about 20 cycles a codeword rather than 17. Both sizes are
faster than the line, which needs a codeword every 27.2 cycles. The
rate-test mode (see `Rate test`_) measures the rate, and the goal is at most
21.4 cycles per worst-case codeword.

Writer and FIFO
---------------

The writer copies a finished map and streams it into the FIFO
(``fakeregfile_128x64``, 128 words of 64 bits) as 17 beats of 32 symbols,
one beat a cycle without gaps. A beat word holds:

==========  ==================================================
bits        field
==========  ==================================================
31:0        errored flags of symbols ``32*beat`` to ``32*beat + 31``
36:32       beat index, 0 to 16
37          last beat of the map
47:38       errored-symbol count of the codeword
63:48       zero
==========  ==================================================

When the FIFO is full the writer waits, and the ring with it. Nothing is lost.

Sending codewords
=================

Start and injection
-------------------

A partition knows the line phase of its image from ``line_sync`` (see
`Image timing`_). Setting ``ENABLE`` arms the stream, which starts at the next
line block: if ``ENABLE`` is set in the cycle that ``line_sync`` is asserted,
and the stream is idle and aligned, the block that this ``line_sync``
announces is the start block. At the start every generator loads its seed,
the counters and the histogram are cleared, and the engine begins drawing.
The first ``line_sync`` after reset only aligns the partition, so an enabled
stream starts at the next one. A realigning ``line_sync`` also starts an idle,
enabled stream, and counts in the new run's ``REALIGNS``.

The image stays zero for the whole start block (136 cycles), while the ring,
the writer and the FIFO fill. The first codeword of the next block is the
first one injected. The first map is complete within about 100 cycles of the
start, so it is ready in time. A realignment in the start block ends it, and
injection begins at the new phase 0. From then on, every codeword of the line
takes the next map of the FIFO if that map is completely written, and is
otherwise sent error-free and counted as an underflow. In steady operation
the engine is faster than the line, the FIFO stays full and no underflow
occurs. After a switch back from rate-test mode, the codewords at the next
two boundaries may also find no complete map.

An errored symbol gets a random nonzero value. The image word of cycle
``S + j``, where ``S`` is the first cycle of the start block, uses the state
of G0 to G3 after ``j + 1`` steps. Lane ``i`` takes ``r = W[12*i + 11 : 12*i]``
of ``W = {G3, G2, G1, G0}`` and its value is ``1 + ((r * 1023) >> 12)``, which
lies in 1 to 1023. A symbol that is not errored is zero in the image.

Each codeword that starts with a map, including one that a realignment
later cuts, adds one to histogram bin
``min(n, 63)``, where ``n`` is its count of errored symbols, and one to the
``CODEWORDS`` counter.

Stop
----

Clearing ``ENABLE`` stops the stream at the next codeword boundary, once the
codeword being sent is complete. The image is zero from that boundary. The
stop empties the draw queues, the ring, the writer and the FIFO, and returns
the generators to their seeds, so that nothing drawn from old tables or seeds
is ever sent after the next start. ``STATUS.RUNNING`` falls once the stop is
complete. Software that changes tables or seeds clears ``ENABLE``, waits for
``RUNNING`` to fall, writes the new values and sets ``ENABLE`` again. A stream
that is stopped in its start block stops at the next codeword boundary,
like any other.

``ENABLE`` is read at codeword boundaries only, as it stood eight cycles
before the boundary's first image word, so clearing and setting it again
before a boundary has no effect. ``CTRL`` changes three cycles after
``cfg_valid`` at the partition, so a stop takes effect at the first boundary
whose first image word is on ``img_data`` 11 or more cycles after
``cfg_valid``, which is 11 to 38 cycles after it.

The stop flushes the engine for four cycles, and ``RUNNING`` and
``RUN_CYCLES`` count those cycles too. Once ``RUNNING`` has fallen,
``RUN_CYCLES`` holds ``W + 4``, where ``W`` is the number of image words from
the start block's phase-0 word up to the stop boundary's first image word,
that word excluded. For example, a stream whose stop takes effect at the
phase-0 boundary of the third block after its start block, where its
eleventh injected codeword would have begun, reads 3 * 136 + 4 = 412.

Rate test
---------

Once the FIFO is full, codewords leave at the line's rate whatever the engine
can do. In rate-test mode (``RATE_TEST`` = 1) the output stage instead reads
one FIFO word in every cycle that one is present, sends a zero image, and
counts each map's last beat in ``CODEWORDS``. The histogram is not updated.
``RUN_CYCLES`` counts the cycles since the start, so software measures the
engine's rate as a difference of ``RUN_CYCLES`` over a difference of
``CODEWORDS``.

``RATE_TEST`` is taken at the start and at every codeword boundary, like
``ENABLE``. When it is cleared during a run, the output stage discards the
FIFO words of the map that it was reading, through its last beat, and counts
one discard. If it was between two maps, nothing is discarded or counted. The codeword at
the switching boundary is sent error-free and counted as an underflow, and
normal rules apply from the next boundary. A switch inside the start block
counts no underflow. At a boundary that stops the stream, a cleared
``RATE_TEST`` counts nothing. When
it is set during normal operation, the switch happens at a boundary, where no
map is partly sent.

PAM4 value mode
---------------

The 800G line carries each pair of bits as one PAM4 symbol, Gray-coded, so
that a one-level slip of the signal flips exactly one bit of the pair. With
``PAM4`` = 1 in ``CTRL`` an errored symbol flips exactly one bit in each PAM4
symbol that it disturbs. The image is XORed onto data that the generator
does not see, so such a flip is a one-level slip only from levels 1 and 2.
With the Gray levels 00, 01, 11 and 10, a flipped most significant bit turns
00 into 10 and 10 into 00, which is a jump of three levels. The
10-bit symbol holds five PAM4 symbols, bits ``2k+1:2k`` for ``k`` = 0 to 4,
with bit ``2k+1`` as the most significant bit of PAM4 symbol ``k``. In an
image lane these are bits ``10i+2k+1:10i+2k``.

The value is built from the normal-mode value ``v`` of the lane (see `Start
and injection`_) and bit 0 of the same draw ``r``. Each two-bit group of ``v``
that is 00, 01 or 10 is kept. A group that is 11 becomes 10 when ``r[0]`` is
1, and 01 when it is 0. For example, with ``v`` = 0x3C6 (groups 11, 11, 00,
01, 10 from the top) and ``r[0]`` = 1 the value is 0x286. Every group of the
result is 00, 01 or 10, and the result is never zero, because a group of
``v`` that is not 00 stays not 00.

The PAM4 symbols that a value disturbs are therefore those that the
normal-mode value disturbs, and the mode changes only which bit is flipped.
Over the 4,096 draws of ``r`` the number of disturbed PAM4 symbols is 1, 2,
3, 4 or 5 in 64, 360, 1,080, 1,620 and 972 draws, which is the share of a
uniform nonzero 10-bit value within 4 draws. Over all draws, exactly half of
the flipped bits are most significant bits. Each of the 242 values with no
group 11 occurs, from 6 to 66 times in the 4,096 draws.

``PAM4`` is taken at every codeword boundary by the same rule as ``ENABLE``
(see `Stop`_), so a write applies from a boundary 11 to 38 cycles after
``cfg_valid``. Every errored symbol takes the mode of its own codeword. Where a
boundary falls inside an image word, the lanes before it still belong to the
codeword before and keep its mode (at phase 108, lanes 0 to 15 carry symbols
528 to 543 of codeword 3 and lanes 16 to 19 the first symbols of codeword 4).
A change takes effect only at a boundary, so clearing and setting ``PAM4``
again between two boundaries has no effect. It changes no map, count,
histogram bin or counter, only the values of errored symbols. The image is
zero in rate-test mode, so ``PAM4`` has no visible effect there. With
``PAM4`` = 0 every value is the normal-mode value, bit for bit as in the
design at the RTL freeze, which had no ``PAM4`` bit and read bit 2 of
``CTRL`` as 0.

Realignment
-----------

When ``line_sync`` arrives in a cycle other than the one that the partition's
phase counter expects, the partition takes the new phase and counts a
realignment. A codeword being sent is cut there: its remaining symbols are
zero, the rest of its map is discarded from the FIFO through the last beat
and one discard is counted. The codeword cut is the one that the old phase
sends in the first image word of the new phase, so a codeword whose boundary
falls before that word is started, counted and cut. In rate-test mode a
realignment only takes the new phase. The next codeword boundary of the new phase then
follows the normal rules, so it takes the next complete map. The spine masks
the images while this happens (see `Line phase`_). The first ``line_sync``
after reset only aligns the counter and is not counted.

Histogram
---------

The histogram has 64 bins of 64-bit counts in a ``fakeregfile_64x64`` macro.
Bin 63 also holds every codeword with more than 63 errored symbols. A bin is
updated by a read, an increment and a write back, at most once every 27
cycles. The configuration port reads a bin in two 32-bit halves: reading the
low word returns bits 31:0 and latches bits 63:32, and reading the high word
returns the latched half. Writing either word of a bin clears the bin. The
unit performs one operation at a time, and the interface specification states
the outcome where a configuration access meets an update.

Top level
=========

Transmit path
-------------

The transmit path has four register stages and no reset, so the line keeps
flowing through any reset with a zero image. R1 sits at the north pins and
captures ``tx_in_data`` and ``tx_in_sync``. R2 XORs the north row's images
(streams 1 and 3) into the word and R3 the south row's (streams 0 and 2). R4
drives the south pins. ``tx_out_data`` is ``tx_in_data`` XOR the images four
cycles later, and ``tx_out_sync`` is ``tx_in_sync`` four cycles later. The
images pass through one capture register in the spine. The line phase unit
masks them while the core domain is in reset or the phase is not locked.

Image timing
------------

A partition registers ``img_data`` at its edge. When ``line_sync`` is asserted
at the partition port in cycle ``u``, the image word in cycle ``u + 4`` carries
phase 0. The north row's images meet the transmit word at R2 and the south
row's at R3, one cycle later. If the phase-0 word is on ``tx_in_data`` in
cycle ``T``, the north row's ``line_sync`` is therefore asserted in cycle
``T - 4`` and the south row's in ``T - 3``, each one cycle long and once per
block.

Line phase
----------

The spine counts the phase of the words on ``tx_in_data``. After reset it is
unlocked, sends no ``line_sync`` and masks the images. The first
``tx_in_sync`` locks it. The spine sees ``tx_in_sync`` from the third ``clk``
edge after ``rst_n`` rises. While it is locked:

* A phase-0 word without ``tx_in_sync`` counts in ``SYNC_MISSED``, and the
  counter runs on.
* ``tx_in_sync`` on a word of any other phase realigns the counter, so that
  this word has phase 0, and counts in ``SYNC_MOVED``. The spine then masks
  the images, from that word until the next phase-0 word, so that no image
  of the old phase reaches the line. A ``line_sync`` already sent stands,
  and the partitions realign at the next one.
* ``line_sync`` is sent for every block, north and south as above.

Configuration
-------------

The AHB-Lite slave on ``hclk`` takes 32-bit word transfers. Byte address bits
14:12 select a window: codes 0 to 3 reach the partitions' 1K-word windows,
code 4 the spine's registers, and codes 5 to 7 answer ERROR. Bits 11:2 give
the word. Other sizes, unaligned addresses, unused words and writes to
read-only registers answer ERROR, as does every transfer while the core
domain is in reset. The slave inserts wait states until the core side
answers.

The configuration bridge carries one transfer at a time from ``hclk`` to
``clk`` by a four-phase handshake. The slave holds the address, write flag
and write data, raises ``req``, and waits for ``ack``. The core side, which
sees ``req`` through a two-flop synchronizer, takes the held values, runs the
transfer on the partition or spine port, holds the read data and error flag,
and raises ``ack``. When ``req`` falls it lowers ``ack``. The core side also
drives a ``busy`` level from taking a request until it has lowered ``ack``.
``ack`` and ``busy`` reach the slave through two-flop synchronizers, and the
held values of both sides cross as qualified data. The slave starts a new
transfer only when the synchronized ``ack`` and ``busy`` are both low.

Clocks and resets
=================

========  ===========  ================================================
clock     period       domain
========  ===========  ================================================
clk       941 ps       partitions, configuration master, transmit path
hclk      2.5 ns       AHB-Lite slave and the fabric side of the bridge
========  ===========  ================================================

The clocks are asynchronous. In scan shift both run at 10 ns with
``scan_en`` = 1.

Both resets are active low, and every flop is reset synchronously. ``rst_n``
is asynchronous at its pin and passes a two-flop synchronizer. The core reset
is then registered once more at the top before it reaches each partition,
and once inside. ``hresetn`` follows the AHB-Lite rule for ``HRESETn``: it
can fall at any time and rises just after an ``hclk`` edge. The slave
registers it once, with no synchronizer, so that it leaves the reset on the
same edge as the bus and takes the bus's first transfer. A fall close to an
edge can leave that register undecided for one cycle, and the slave's flops
can then disagree for one edge. Every flop is reset from the next edge on,
and the held values change only when a request is launched, which the reset
stops, so this is harmless. Every clock gate's
enable includes its domain's reset, so every flop behind a gate sees the
reset edge.

Core reset
----------

``rst_n`` must be held low for at least 16 ``clk`` cycles. The core reset
clears the partitions, the configuration master, the line phase unit and the
core side of the bridge, apart from the bridge's answer registers. The image is zero during it and the transmit and
receive data keep flowing. While the core domain is in reset, the slave
answers ERROR to every transfer, and a transfer that was waiting for the core
side ends with ERROR. The one exception is a transfer that the core side had
answered just before the reset: the reset does not clear the answer, and the
slave can still see ``ack`` for two or three ``hclk`` edges, so the transfer
may end with that answer instead. A write that the core side had taken may or may not
have reached its register before the reset, which clears it anyway. After
the reset the core side takes a request only once it has seen ``req`` low,
and until then the slave still sees the core domain as in reset. From three
``clk`` and three ``hclk`` cycles (10.3 ns) after ``rst_n`` rises, the slave
answers transfers normally.
The minimum length lets the fabric side see the reset through its
synchronizer (three ``hclk`` cycles, 7.5 ns) with margin, and lets the
reset reach every partition flop through its four register stages.

Fabric reset
------------

``hresetn`` must be held low for at least 8 ``hclk`` cycles. It clears the
AHB-Lite slave and the fabric side of the bridge, except the synchronizers of
``ack``, ``busy`` and ``blocked`` and the held request, address and data,
which keep their values. The core
domain keeps running and the partitions keep injecting. A transfer that was
under way is abandoned on the fabric side, while the core side completes it,
so a write that the core side has taken lands. This includes a transfer
whose address phase is sampled at the first ``hclk`` edge after ``hresetn``
falls. The slave is in reset from the second edge after the fall (the third,
where the fall comes too close to the first) up to the first edge at which
``hresetn`` is high again. It takes a transfer at the next edge, which is the
first at which the bus can present one, and starts it on the core side only
once the synchronized ``busy`` is low.

The minimum length covers the round trip of a request that the core side
took just before ``req`` fell: ``req`` reaches the core side within three
``clk`` cycles, ``busy`` rises within one more, and its synchronizer shows it
to the slave within three ``hclk`` cycles, 11.3 ns in all, or 4.5 ``hclk``
cycles. A reset of eight cycles leaves a margin of more than a cycle on each
side. A shorter reset lets the slave see a stale low ``busy`` and take the
old transfer's ``ack`` as its own.

Scan
====

Every flop is a scan flop. Each partition has four chains and the spine four
more, three on ``clk`` and one on ``hclk``, so the top has 20 chains. No chain
mixes clocks, and no chain ends on a synchronizer's first stage. The scan
ports are declared in the RTL, where ``scan_out`` is tied low, and are
stitched in layout.
