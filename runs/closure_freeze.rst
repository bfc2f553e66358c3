=====================
Closure at the freeze
=====================

The RTL was frozen at commit 49835fc. This record gathers how both levels
were closed on it and what the frozen databases measure, from runs r1 to r10.

How it closed
=============

The partition came first. A trial placement (r1) set the outline from the
synthesized area, and the first route (r3) missed setup by 26 ps on the old
ring. With the ring change of 49835fc the second route (r4) passed every
check but utilization, which was 47.9% because cell area grew 9% from
placement to routing rather than the planned 15%. Lowering the core by
4.32 um gave 49.6% at routing and SIGNOFF PASS (r6).

The top's first sign-off (r5) failed static IR drop at 1.94% and 2.10%:
the sign-off grid model joins a hardened block at one node in its middle,
so each partition's current ran along M6 to the nearest M7 strap. The top's
M7 straps now come in pairs with a pair over every partition's middle (r7,
1.01%). Flat timing then missed FF hold by 0.8 ps on three receive inputs,
because the partition's FF view asks about 7 ps less hold at its receive
pins than flat timing does, and a top hold margin of 16 ps closed it (r8).
One ``make signoff`` from a clean checkout (r9) rebuilt both levels bit for
bit, and r10 recorded both under the limits that now carry the outlines.

Figures at the freeze
=====================

========================================  ==================  ==================
figure                                    ``ceg_stream`` r6   ``pemba_ceg`` r8
========================================  ==================  ==================
verdict (r10, current limits)             PASS, 28 checks     PASS, 29 checks
die                                       140.616 x 95.040    351.432 x 198.720
cells (hold buffers)                      35,040 (2,338)      spine 16,693
utilization at routing                    49.9% (sign-off)    19.3% (spine)
setup at SS, worst                        +45.2 ps            +88.7 ps
setup at SS, register to register         +56.9 ps            +182.3 ps
hold at FF, worst                         +4.6 ps             +10.5 ps
flat timing, setup at SS and hold at FF   \-                  +56.9 ps, +1.6 ps
static IR drop (share 1.5%)               1.44%               1.01%
power at TT, workload                     54.77 mW            239.98 mW
scan chains (flops)                       4 (7,508)           20 (4,493 own)
mutants, all and control                  27/30, 19/20        27/30, 17/20
========================================  ==================  ==================

The thinnest margins are FF hold inside the partition (+4.6 ps alone, +1.6 ps
flat, on ``u_ring.map_data[530]`` to ``u_writer.buffer[530]``) and the
partition's IR drop, which the macros' own pins set. Timing through the
SRAM macros rests on their typical-only Liberty views.

What was not checked
====================

The DRC deck reads a sample of windows (36 of 150 in the partition, 144 of
720 at the top). LVS traces metal and vias to the cells' pins, since ASAP7
has no LVS deck here, and does not look inside the macros or the hardened
partition at the top. The own checks of r9 (scan shift, flat timing,
targets) were not run again in r10, which used the same databases.
