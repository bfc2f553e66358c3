=====================================
r9: make signoff from a clean checkout
=====================================

``make signoff`` ran on a clean checkout of commit df28522, with an empty
build folder, from 21:12 to 23:26 on this machine (about 2 h 15 min, with
4 threads for placement and the trees and 8 for routing and sign-off). It
synthesized and built both levels to GDS, wrote the hand-off views, ran
``signoff run`` on the partition and then on the top, and ran the own checks.
Every step passed::

    SIGNOFF PASS ceg_stream: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pemba_ceg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    scan_shift: PASS, 4 chains of ceg_stream, 7508 scan flops at this level, 2133 shift cycles
    scan_shift: PASS, 20 chains of pemba_ceg, 4493 scan flops at this level, 2133 shift cycles
    flat_timing: PASS, setup at SS and hold at SS, TT and FF in func and shift
    check_targets: 5 passed, 0 failed

The build reproduced runs r6 and r8 exactly: the same checksum of the
partition's tree database, the same stage records at global route and after
the final stage, and the same sign-off figures (partition setup
+45.197 ps and hold +4.598 ps, top setup +88.69 ps and hold +10.48 ps,
flat setup +56.9 ps and FF hold +1.6 ps). The top's ``record`` check
compared its figures with runs/signoff.csv and passed.
