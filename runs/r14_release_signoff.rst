============================================================
r14: make signoff of the freeze and the ECO, as release runs
============================================================

``make signoff`` started at 01:38 on a clean clone of commit 36c1f48, with
an empty build folder, 4 threads for placement and the trees and 8 for
routing and sign-off. While it ran on the frozen partition, the ECO's
stages were still being brought up in the working build (runs r12 and
r13), and the clone was fast-forwarded with ``git pull --ff-only`` before
each changed file was read: at 02:10 to 2226cb7, at 02:25 to 76bc5e9, at
02:32 to 457108a, at 03:01 to f5779df and at 03:21 to bd7590e. The
commits in between changed only ``flow/eco.mk``, the new
``flow/pemba_ceg_eco/abstract.tcl``, ``scripts/check_floorplan.py`` (the
``--eco`` option, with its default unchanged), ``runs/signoff.csv`` (the
rows of the two ECO configurations), the Makefile's sign-off runs
(``--release``) and documents.

The frozen partition took 60 minutes, then the frozen top (28 minutes) and
the partition's ECO ran side by side under ``make -j 2``. The ECO's stage
targets inherited the ``-j 2``, so its final report started before the final
database was written, and make signoff stopped::

    [ERROR ORD-0007] .../build/ceg_stream_eco/results/asap7/ceg_stream/base/6_final.odb does not exist.
    make: *** [Makefile:125: signoff] Error 2

Commit bd7590e runs the ECO's stage targets with ``-j1``. The rest of the
recipe then ran in the same tree from that step at 03:21 (the ECO's final
stage, views, the frozen top's hand-off, the ECO top, ``make handoff``, the
four sign-off runs and the own checks) and ended at 04:28::

    SIGNOFF PASS ceg_stream: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ceg_stream_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS pemba_ceg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pemba_ceg_eco: 31 passed; not applicable: antenna, rebuilt, faults
    scan_shift: PASS, 4 chains of ceg_stream, 7508 scan flops at this level, 2133 shift cycles
    scan_shift: PASS, 20 chains of pemba_ceg, 4493 scan flops at this level, 2133 shift cycles
    flat_timing: PASS, setup at SS and hold at SS, TT and FF in func and shift     (freeze: +56.9 ps, FF hold +1.6 ps)
    check_targets: 5 passed, 0 failed
    eco_touched: PASS, 507 touched, 1.45%
    scan_shift: PASS, 4 chains of ceg_stream, 7517 scan flops at this level, 2142 shift cycles
    scan_shift: PASS, 20 chains of pemba_ceg, 4493 scan flops at this level, 2142 shift cycles
    flat_timing: PASS, setup at SS and hold at SS, TT and FF in func and shift     (ECO: +55.4 ps, FF hold +3.3 ps)
    check_targets: 5 passed, 0 failed
    xcheck: PASS, no X on control outputs or transmit data after reset

Every sign-off run was a release run (``--release``), which runs every check
and allows nothing open, and each ``record`` check compared its figures with
runs/signoff.csv and passed. The databases equal those of the working build
byte for byte (the frozen partition's and top's final databases and the
ECO partition's routed database), so the figures are those of runs r6, r8,
r12 and r13. With the testbench of this session, the frozen partition's
mutant check now catches 28 of 30 and all 20 in control logic (9 by
``edges``, 102 by ``maps``).

Not done: one uninterrupted ``make signoff`` of the final commit. This run
was one make signoff that stopped once on the fault above and was carried on
in the same tree after its fix.
