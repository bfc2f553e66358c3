=========================================
r24: first pemba_ceg_lp on ceg_stream_lp
=========================================

The release 1.1 top was built from synthesis by ``make pemba_ceg_lp`` with
``LP_TOP_BUILD=build/pemba_ceg_lp_r24``, on the views and GDS of r23's
partition, at commit 0f7799d's flow. Its clock trees use ``BUFx8`` and
``BUFx12`` without dummy loads (272 clock buffers, 38 ``BUFx12``, 232
``BUFx8`` and 2 ``BUFx4``, in place of 678 clock cells),
800 ``tx_in`` port buffers are ``HB4xp67`` delay cells, and repair at the
tree added 1,079 hold buffers. Global route had no overflow, and detailed
route ended with 0 violations.

``signoff run signoff/pemba_ceg_lp.toml -j 6 -D top=build/pemba_ceg_lp_r24``
passed every check except ``record``, since the top has no recorded row
yet::

    PASS  frozen       4 of 4 items passed, 37 s
    PASS  power        4 of 4 items passed, 286 s
            note: each ceg_stream counts with the 37.26 mW of its own run
    PASS  ir           2 of 2 items passed, 430 s
    PASS  mutants      2 of 2 items passed, 1513 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL pemba_ceg_lp (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults
    figures: ... power_mw=168.66 ... setup_slack_ns=0.095253 hold_slack_ns=0.000366 ... spine_power_mw=19.639

=========================  =====================  =====================  ========
figure                     release 1.0.1 (r19)    release 1.1 (r24)      goal
=========================  =====================  =====================  ========
power on the window        233.00 mW              168.66 mW              209.70
spine share                22.10 mW               19.64 mW               19.89
IR drop                    1.05%                  1.07%                  1.5%
setup at SS (views)        +88.7 ps               +95.3 ps
hold at FF (views)         +10.5 ps               +0.4 ps
mutants (all, control)     27/30, 17/20           28/30, 17/20
=========================  =====================  =====================  ========

The spine meets its goal by 0.25 mW only.

The clock insertion that the chip sees misses. ``make handoff-lp`` wrote the
release 1.1 views from these databases, and ``make insertion-check``
compared them with release 1.0.1's::

    SS  rise mean 404.12 -> 390.89 ps (-13.23), spread 85.36 -> 97.18 ps  fall mean 443.61 -> 420.45 ps (-23.16), spread 86.96 -> 113.58 ps  FAIL
    TT  rise mean 311.68 -> 295.27 ps (-16.41), spread 69.92 -> 68.79 ps  fall mean 335.01 -> 311.13 ps (-23.88), spread 71.44 -> 74.74 ps  FAIL
    FF  rise mean 256.99 -> 240.30 ps (-16.68), spread 64.51 -> 56.04 ps  FAIL
    check_insertion: FAIL, 3 of 3 corners

The flow sized the trunk from the partition views (11.8 to 13.0 ps to add)
but placed no trunk buffer, and the south partitions' clock pins came
27 ps before the spine's mean at SS while the north pair came 18 ps after
it. Both are the next work on the top's tree.

Flat timing of both levels with the sign-off parasitics and the floors
(``scripts/flat_timing.sh`` with ``FLAT_SETUP_FLOOR_PS=20`` and
``FLAT_HOLD_FLOOR_PS=1.6``) passed setup (+52.8 ps at SS) and hold at SS and
TT, and missed the hold floor at FF by 0.3 ps in a spine path::

    flat: SS func setup worst 52.8 ps, total negative 0.0 ps, 0 endpoints below zero
    flat: FF func hold worst 1.3 ps, total negative 0.0 ps, 0 endpoints below zero
    flat: FAIL hold slack 1.3 ps, below 1.6 ps
    flat:   rx_in_data        14.2 ps  rx_in_data[610] -> u_stream2/u_rx.rx_out_data[189]$_DFF_P_/D

The worst path runs from ``tx_in_data[324]`` into ``u_tx_path.r1_data[324]``,
the spine's first transmit register, through its ``HB4xp67`` port buffer.
Every partition port keeps more than 12 ps at FF, and the receive input
that read -0.3 ps with the reference partition (run r20) now reads +14.2 ps.

Not run in r24: the ``--record`` run, the views' check against their
context, a second hand-off, scan shift and the targets.
