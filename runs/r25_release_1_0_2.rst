======================================================
r25: release 1.0.2, the bridge's mend and make signoff
======================================================

Two faults of the configuration bridge answered OKAY for an access that was
not made (design review cases F6 and F7). The slave left the fabric reset
two ``hclk`` edges after the bus, because ``hresetn`` passed a two-flop
synchronizer, so a write whose address phase was sampled at the second edge
after ``hresetn`` rose got the reset values, a zero-wait OKAY, and was lost.
A core reset cleared the core side's answer in the same cycle as ``ack``
while ``ack``'s rise was still in the slave's synchronizer, so the slave
took a cleared answer as OKAY. The mend is ``eco/bridge_rtl.patch``: the
slave registers ``hresetn`` once and leaves the reset with the bus, and the
answer registers stay out of the core reset. ``eco/bridge_tb.patch`` adds
the tests, and ``make bridge-guard`` shows them failing on the spine
without the mend::

    BENCH FAIL ... read of 00004010 (SCRATCH after an OKAY write in the first hclk cycle after the fabric reset) reads 11111111, expected 22222222
    BENCH FAIL ... read of 00004010 (SCRATCH after an OKAY write in the first hclk cycle after both resets) reads 00000000, expected 22222222
    BENCH FAIL ... read of 00004014 (core reset 7.998 ns after the address edge) answers OKAY, expected ERROR
    bridge_guard: PASS, fabric_reset, both_resets and core_reset fail on the spine without the mend

The release's top could no longer keep its frozen routed layout, so it is
now a new run of the frozen top's flow from synthesis of the ECO copy,
around the ECO partition's views, with constraints of its own that time
``hresetn`` with the AHB-Lite inputs (``flow/pemba_ceg_eco/pemba_ceg.sdc``).

The run
=======

``make signoff`` ran on a clean clone of commit 394427c from 14:07 to 17:49
(3 h 42 min), with 4 threads for placement and the trees and 8 for routing and
sign-off, while the same machine built release 1.1's levels in the working
tree. At 16:53, with the clone's sign-off of ``pemba_ceg_eco`` just started,
the clone was fast-forwarded to commit 4d18019, which changes only
``runs/signoff.csv``: it holds the top's figures from ``signoff run
--record`` on the databases that this run had built, made from the working
tree (SIGNOFF PASS, 30 passed, ``record`` not compared). The clone's own
``--release`` run of the top then compared its figures with that row.

The clone's folder had no locked files beside it, so its ``lock`` check had
nothing to compare and was not applicable in all four runs. The working
tree's runs of ``ceg_stream_eco`` and of the top, and ``signoff lock``,
passed it.

::

    SIGNOFF PASS ceg_stream: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ceg_stream_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS pemba_ceg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS pemba_ceg_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    PASS  crossings    7 of 7 items passed
            note: listed with a reason, and not verified: other/hresetn

The freeze is unchanged. On this machine its hand-off has the checksums of
release 1.0.1's (``SHA256SUMS`` of ``freeze/``
a0d963b1f84b1dcd85c1053fcc947079a3355ec5452564baf243a616df84f66a, as in run
r18), in the working tree and in the clone, although ``TOP_SDC`` now names
the top's constraints in the frozen top's scripts. The ECO partition gave
every recorded figure of run r12 exactly (power 52.726 mW, setup +44.1 ps,
hold +6.4 ps, 507 touched instances).

The release's top
=================

Global route had no overflow (22.9% of the tracks, 0 on every layer), and
detailed route ended with 0 violations. The chain on ``hclk`` has 106
flops and starts at the slave's ``hresetn`` register, which
``SCAN_SYNCHRONIZERS`` keeps off its end.

======================  ======================  ======================
figure                  release 1.0.1 (r13)     release 1.0.2 (r25)
======================  ======================  ======================
setup at SS             +88.7 ps                +92.3 ps
hold at FF              +10.5 ps                +12.5 ps
power on the window     233.00 mW (r19)         232.97 mW
spine share             22.10 mW (r19)          22.07 mW
IR drop                 1.05% (VDD, r19)        1.07% (VDD)
synthesized cells       10,323                  10,467
spine cell area         2,681.0 um2             2,686.5 um2
wire length             318,206 um              316,631 um
mutants (all, control)  27/30, 17/20            27/30, 17/20
flat setup at SS        +55.4 ps                +55.4 ps
flat hold at FF         +3.3 ps                 +3.6 ps
======================  ======================  ======================

The ``clk`` insertion in the release views
lies 1.1 to 2.4 ps before release 1.0.1's at every corner and edge, with a
spread 4.6 to 8.9 ps narrower::

    SS  rise mean 404.12 -> 402.74 ps (-1.38), spread 85.36 -> 77.34 ps  fall mean 443.61 -> 442.49 ps (-1.12), spread 86.96 -> 78.10 ps  PASS
    TT  rise mean 311.68 -> 309.38 ps (-2.30), spread 69.92 -> 65.32 ps  fall mean 335.01 -> 332.63 ps (-2.38), spread 71.44 -> 66.29 ps  PASS
    FF  rise mean 256.99 -> 255.51 ps (-1.47), spread 64.51 -> 59.38 ps  fall mean 269.18 -> 267.52 ps (-1.66), spread 72.56 -> 66.78 ps  PASS

The own checks
==============

Scan shift passed on every chain of both levels at the freeze and at the
release, the targets passed 5 of 5 on each, the ECO touched 507 instances
(1.45%), ``bridge-guard`` passed, flat timing passed at the freeze (+56.9
ps, FF hold +1.6 ps) and at the release (+55.4 ps, FF hold +3.6 ps), and the
second hand-off gave the checksums of the first.

The views check failed on one item of the release's top at FF::

    ahb        output         121.62     123.84      -2.22  FAIL, beyond 2 ps           130.03
    check_views: pemba_ceg FF FAIL, 19 of 20 within bounds

The latest AHB-Lite output, ``ahb_hrdata[21]``, leaves its port buffer
(``output1688``, ``BUFx2``) 34 um from the pin, and the buffer drives
10.8 fF with 10.8 ps of wire delay, which a view can't carry. The same
group read 1.14 and 1.09 ps early at SS and TT. The port buffers of the
three latest AHB-Lite outputs stand 27 to 34 um from their pins, below the
R1 band, and 28 to 32 um in release 1.0.1's layout, where the group stayed
within the bound.
The fix is to place these buffers at their pins, which the frozen top's
placement script does not do, and it needs another run of the top. The
miss is in ``signoff/pending``. Because ``views-check`` stopped there, the
freeze's views were not checked in this run. Their hand-off equals run
r18's, where they passed.

Release 1.1 with the mend
=========================

Release 1.1's sources are the ECO copy's with ``lp/*.patch``, so its top
carries the mend too. Both of its levels were rebuilt in the working tree
with the sources and flows of 394427c. The partition's first detailed
route was stopped to free memory, after three routes at once had exceeded
the machine's 47 GB and the kernel had stopped the working tree's own
partition ECO, and it ran again from its global route's database. The partition gave run r23's figures
again (33,997 cells, 2,044 hold buffers, FF hold +5.4 ps), and both levels
gave SIGNOFF PASS with ``--release``. The top's first run was a
``--record`` run, which passed every check but ``record``, because nothing
failed any more under the pending row of its missing figures::

    SIGNOFF PASS ceg_stream_lp: 31 passed; not applicable: antenna, rebuilt, levels
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row pemba_ceg_lp:record: remove the row
    SIGNOFF PASS pemba_ceg_lp: 31 passed; not applicable: antenna, rebuilt, faults

======================  ======================  ======================
figure                  release 1.1 (r24)       release 1.1 (r25)
======================  ======================  ======================
power on the window     168.66 mW               168.63 mW
spine share             19.64 mW                19.61 mW
IR drop                 1.07%                   0.92%
setup at SS             +95.3 ps                +86.9 ps
hold at FF              +0.4 ps                 +3.2 ps
flat setup at SS        +52.8 ps                +51.5 ps
flat hold at FF         +1.3 ps                 +3.0 ps
======================  ======================  ======================

The flat hold now meets its floor of +1.6 ps, at ``tx_in_data[371]`` into
``u_tx_path.r1_data[371]``, the same kind of path as r24's. No setting
changed, so this moved with the new spine's placement and is no fix. Scan
shift passed on every chain of both levels, the targets passed 5 of 5, and
the views check passed at both levels and every corner on the hand-off of
``make handoff-lp``. The clock insertion still misses by more than r24::

    SS  rise mean 404.12 -> 388.82 ps (-15.30), spread 85.36 -> 97.24 ps  fall mean 443.61 -> 417.72 ps (-25.88), spread 86.96 -> 113.54 ps  FAIL
    TT  rise mean 311.68 -> 292.70 ps (-18.98), spread 69.92 -> 68.66 ps  fall mean 335.01 -> 308.07 ps (-26.94), spread 71.44 -> 74.40 ps  FAIL
    FF  rise mean 256.99 -> 237.58 ps (-19.41), spread 64.51 -> 55.87 ps  fall mean 269.18 -> 248.80 ps (-20.38), spread 72.56 -> 61.16 ps  FAIL

Not run for release 1.1: ``make signoff-lp`` from a clean checkout, the
proofs, the stopped-phase power and a second hand-off.

Not run here: DRC sample draws beyond sign-off's own, and an uninterrupted
``make signoff`` of one commit (the clone took the recorded figures of the
top from a later commit during the run).
