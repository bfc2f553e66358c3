===========================================================
r15: release 1.0, one make signoff from a clean checkout
===========================================================

``make signoff`` ran on a clean clone of commit d8ca2dc with an empty build
folder, from 05:11 to 07:39 (2 h 28 min), without a stop and without any
change to its checkout. Placement and the trees used 4 threads, routing and
the sign-off runs 8, and the machine was otherwise shared only with short
testbench and CI runs.

=======================================  ========  =============================
step                                     ended     took
=======================================  ========  =============================
frozen partition to GDS, views           06:10     59 min
frozen top to GDS, beside the ECO        06:30     20 min
partition ECO to GDS, views              06:39     29 min (side by side)
ECO top, ``make handoff``                06:42     3 min
``signoff run --release``, partitions    06:54     12 min (side by side)
``signoff run --release``, tops          07:15     21 min (side by side)
own checks of freeze and ECO             07:39     24 min
=======================================  ========  =============================

Every configuration gave SIGNOFF PASS as a release run, which runs every
check and allows nothing open, and each ``record`` check compared its figures
with runs/signoff.csv and passed::

    SIGNOFF PASS ceg_stream: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ceg_stream_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS pemba_ceg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pemba_ceg_eco: 31 passed; not applicable: antenna, rebuilt, faults

The project's own checks passed on both, freeze first and ECO second::

    scan_shift: PASS, 4 chains of ceg_stream, 7508 scan flops at this level, 2133 shift cycles
    scan_shift: PASS, 20 chains of pemba_ceg, 4493 scan flops at this level, 2133 shift cycles
    check_targets: 5 passed, 0 failed
    flat: SS func setup worst 56.9 ps, total negative 0.0 ps, 0 endpoints below zero
    flat: FF func hold worst 1.6 ps, total negative 0.0 ps, 0 endpoints below zero
    eco_touched: PASS, 507 touched, 1.45%
    scan_shift: PASS, 4 chains of ceg_stream, 7517 scan flops at this level, 2142 shift cycles
    scan_shift: PASS, 20 chains of pemba_ceg, 4493 scan flops at this level, 2142 shift cycles
    check_targets: 5 passed, 0 failed
    flat: SS func setup worst 55.4 ps, total negative 0.0 ps, 0 endpoints below zero
    flat: FF func hold worst 3.3 ps, total negative 0.0 ps, 0 endpoints below zero
    xcheck: PASS, no X on control outputs or transmit data after reset

================  ==========  =======  ========  ===================
configuration     setup ps    hold ps  mutants   mutants in control
================  ==========  =======  ========  ===================
ceg_stream        +45.2       +4.6     28 of 30  20 of 20
ceg_stream_eco    +44.1       +6.4     28 of 30  19 of 20
pemba_ceg         +88.7       +10.5    27 of 30  17 of 20
pemba_ceg_eco     +88.7       +10.5    27 of 30  17 of 20
================  ==========  =======  ========  ===================

The four final databases equal those of the working build byte for byte
(frozen partition and top, ECO partition and top), so every figure is that
of runs r6, r8, r12 and r13, and the layout pictures of those runs stand.
The hand-off views of both levels equal the working build's, except three
partition files that carry a date or an unordered list: the GDS differs only
in its library and structure timestamps (compared record by record), the
SPEF in its ``*DATE`` line, and the SDC in the order of two
``set_timing_derate`` lines of the 64x28 macro.

Before this run the partition views were compared with the corrected advice
on timing views. They are already written one corner a session, and the
clock port has no driving cell. The data ports keep the SDC's BUFx2. An FF
view written without it gives setup constraints 3 to 6 ps larger and hold
constraints 4 to 6 ps smaller at the first receive pins. The views as
released are therefore the more pessimistic for hold, and flat timing, which
reads no view, decides both.

Not run here: anything committed after d8ca2dc. The commits that follow add
cycle-exact PAM4 sweeps to the ECO testbench, the proof of ECO mutant 92
and documents. They change no RTL, flow script or sign-off configuration,
but the ECO configurations' bench now runs the longer ``pam4`` run. Its
bench, mutant, fault and gate-level checks were run on their own (see the
verification notes), not as part of a make signoff.
