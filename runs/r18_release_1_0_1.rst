================================
r18: release 1.0.1, make signoff
================================

``make signoff`` ran on a clean clone of commit 1329a15, from 14:42 to 17:34
(2 h 52 min), without a stop and without any change to its checkout. The
commit holds release 1.0's design and flow with the new hand-off views, the
view check, the second hand-off and the ECO testbench's start-block sweep,
and ``make signoff`` now also runs ``views-check``, ``handoff-again`` and
``pam4-ports``. A CI run of the commit before it, on another clean clone,
shared the machine for the first six minutes.

All four configurations gave SIGNOFF PASS as release runs, and every own
check passed::

    SIGNOFF PASS ceg_stream: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ceg_stream_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS pemba_ceg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pemba_ceg_eco: 31 passed; not applicable: antenna, rebuilt, faults
    flat: SS func setup worst 55.4 ps, total negative 0.0 ps, 0 endpoints below zero
    flat: FF func hold worst 3.3 ps, total negative 0.0 ps, 0 endpoints below zero
    eco_touched: PASS, 507 touched, 1.45%
    xcheck: PASS, no X on control outputs or transmit data after reset
    pam4_ports: PASS
    views: PASS, both levels' views agree with their timing at SS, TT and FF
    handoff-again: PASS, the checksums of both hand-offs are equal

The flat timing of the freeze gave +56.9 ps setup and +1.6 ps FF hold, scan
shift passed on all 24 chains of each level, and the targets check passed 5
of 5 on each. The views check passed on the hand-off of the release and on
that of the freeze. The mutant counts are those of r15 and r16: partitions
28 of 30 (20 of 20 in control at the freeze, 19 of 20 in the ECO), tops 27
of 30 and 17 of 20, and the ECO partition caught 5 of 5 planted faults with
the new sweep in its bench.

The four final databases equal those of run r15 byte for byte, and so do
those of the working build, so the sign-off figures of runs r6, r8, r12 and
r13 stand. The two hand-offs of this run had equal checksums, and they also
equal, file for file, the hand-offs that run r17 wrote in the working build:

====================  ================================================================
hand-off              ``SHA256SUMS`` of the folder
====================  ================================================================
``release/``          c99030b7cbcc730de30272f01c83b9507c8357b3000b67015cd789546d96a316
``freeze/``           a0d963b1f84b1dcd85c1053fcc947079a3355ec5452564baf243a616df84f66a
====================  ================================================================

The GDS files of r15 for the frozen partition and for the ECO top, with
their dates cleared by the same script, equal this run's hand-off files.

Not run here: DRC sample draws beyond signoff's own, and anything committed
after 1329a15, which holds only this record, the runs table and the
README.
