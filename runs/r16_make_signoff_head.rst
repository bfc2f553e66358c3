========================================================
r16: make signoff after release 1.0, with the new checks
========================================================

``make signoff`` ran on a clean clone of commit ec2906b, from 07:42 to 10:08
(2 h 26 min), without a stop. The commit adds to release 1.0 (d8ca2dc, run
r15) the cycle-exact sweeps of the ECO testbench's ``pam4`` run, the proof of
ECO mutant 92 and documents. The ECO configurations' bench, gate-level
simulation, mutant and fault checks therefore ran with the sweeps. The proof
(``make prove-eco``) is a CI step and is not part of make signoff. Three
``signoff run --only drc --seed`` runs on the working build shared the
machine during its first hour.

All four configurations gave SIGNOFF PASS as release runs, and every own
check passed::

    SIGNOFF PASS ceg_stream: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ceg_stream_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS pemba_ceg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pemba_ceg_eco: 31 passed; not applicable: antenna, rebuilt, faults
    eco_touched: PASS, 507 touched, 1.45%
    flat: SS func setup worst 55.4 ps, total negative 0.0 ps, 0 endpoints below zero
    flat: FF func hold worst 3.3 ps, total negative 0.0 ps, 0 endpoints below zero
    xcheck: PASS, no X on control outputs or transmit data after reset

Scan shift passed on all 24 chains of each level, and the targets check
passed 5 of 5 on each. The final databases equal those of r15 byte for byte,
and the mutant counts are unchanged: partitions 28 of 30 (20 of 20 in control
at the freeze, 19 of 20 in the ECO), tops 27 of 30 and 17 of 20. The sweeps
kill no further mutant, since the one ECO survivor in control logic
(mutant 92) is equivalent, as the proof shows.
