==================================================
r20: reference partition ``ceg_stream_lp``
==================================================

.. image:: images/ceg_stream_lp_r20.png
   :width: 600

Release 1.1 starts from a rebuild of the released function, since a rebuild
does not inherit the ECO's hand-placed cells. ``make ceg_stream_lp`` copies
the frozen sources with the PAM4 patches to ``build/lp/src`` and runs the
partition flow of the freeze unchanged (``flow/ceg_stream/config.mk``, four
threads, eight for detailed routing) into ``build/ceg_stream_lp``. Its
synthesized netlist equals the ECO's, the source paths in its attributes
aside. Then ``signoff run --record`` ran on ``signoff/ceg_stream_lp.toml``,
which includes the partition's limits and the ECO's five PAM4 faults,
followed by the flat timing of the reference in the released top's four
placed contexts and ``make power-analysis-lp``. ``make signoff-lp`` repeats
these three, without ``--record``. The sources were those of commit
75c13a1, with the histogram model's new preset.

The flow stopped once at its own floorplan check of the routed database::

    FAIL: utilization 50.2% within 40% to 50%

That band is the freeze's own, from before the specification's 48 to 52%
was a target. The reference is held to the specification's band, as the
ECO was (``check_floorplan.py --routed --eco``), and passed it with 82 of
82 checks. The route ended with 0 markers after 7 iterations, from 15,798
after the first (the freeze: 1,175 after the first, 0 after 5).

Sign-off gave::

    SIGNOFF PASS ceg_stream_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``make ceg_stream_lp-pins`` compares the reference's abstract with the
released partition's (outline, every pin's layer and shapes, obstruction
layers) and the pin order tables of both databases::

    compare_lef: PASS, ceg_stream 140.616 BY 95.04 um, 1094 pins with 1126 port shapes and 12 OBS layers agree

A copy of the reference's LEF and pin table with ``rx_in_data[0]`` moved
0.144 um east failed both comparisons (``compare_lef: FAIL, 2 differences``
and a one-line difference of the tables).

Reference against release
=========================

The release figures are those of the ECO partition (runs r12 and r19) and,
where the freeze differs, of the freeze (runs r6 and r19).

==============================  ===================  ===============================
figure                          ``ceg_stream_lp``    release 1.0.1
==============================  ===================  ===============================
power on the window, TT         52.51 mW             52.73 mW (freeze 52.55)
SS setup alone                  +42.7 ps             +44.1 ps
SS setup register to register   +50.4 ps             +55.4 ps (freeze +56.9)
FF hold alone                   +6.3 ps              +6.4 ps (freeze +4.6)
SS setup flat                   +50.1 ps             +55.4 ps (freeze +56.9)
FF hold flat                    -0.3 ps              +3.3 ps (freeze +1.6)
cells                           35,384               35,547 (freeze 35,040)
cell area                       5,618.6 um2          5,631.4 um2
utilization                     50.2%                50.3% (freeze 49.9%)
hold buffers                    2,501                2,338
IR drop                         1.44%                1.44%
mean ``clk`` arrival, SS        319.0 ps             322.9 ps
mean ``clk`` arrival, TT        231.9 ps             234.6 ps
mean ``clk`` arrival, FF        183.6 ps             185.5 ps
views' insertion, SS            237.1 to 302.5 ps    237.9 to 304.4 ps
views' insertion, TT            178.7 to 227.3 ps    178.1 to 228.9 ps
views' insertion, FF            145.3 to 185.0 ps    144.1 to 186.4 ps
mutants                         28 of 30, 19 of 20   28 of 30, 19 of 20
PAM4 faults                     5 of 5               5 of 5
==============================  ===================  ===============================

The setup figures alone start at the tied ``stream_id`` strap, as before.
The mean arrival is sign-off's ``clock_arrival_clk_func`` at each corner,
and the views' insertion is the rising ``clock_tree_path`` range of the
partition's Liberty views.

Flat timing
===========

The reference's netlist and parasitics stood in for the partition's in the
released top's netlist and parasitics (``pemba_ceg_eco`` of run r19)::

    flat: SS func setup worst 50.1 ps, total negative 0.0 ps, 0 endpoints below zero
    flat: TT func hold worst 10.9 ps, total negative 0.0 ps, 0 endpoints below zero
    flat: FF func hold worst -0.3 ps, total negative -0.3 ps, 1 endpoints below zero
    flat:   rx_in_data        -0.3 ps  rx_in_data[157] -> u_stream0/u_rx.rx_out_data[157]$_DFF_P_/D
    flat_timing: FAIL, 2 of 6 sessions (reports in /var/cache/pemba-ceg/build/checks/lp/flat_timing)

The two failing sessions are FF in ``func`` and ``shift``, on the same
receive input. So a rebuild from synthesis misses the flat hold floor of
+1.6 ps by 1.9 ps before any recovery step, as item P4 of the review
feared. The planned skew group that clocks the receive flops at the mean
arrival adds hold margin exactly there (*Power recovery for release 1.1*).

Hold buffers
============

2,118 in ``func`` mode, 338 in ``shift``, 42 in both and 3 on the
``scan_en`` tree. The receive inputs take 1,248 of them, the FIFO's inputs
252 and the histogram's 232, as in the release.

Power
=====

On the window the reference draws 52.51 mW: macros 24.69, flops 12.91,
clock tree 7.78 (1,440 cells), other logic 4.22, other buffers 2.18, hold
buffers 0.71 and clock gates 0.02 mW. Internal 35.53 mW, switching 9.41 mW,
leakage 0.56 mW. The rebuild is within 0.2 mW of the release in every class,
so the release's causes stand for the reference.

Other checks
============

Scan shift passed on the reference's four chains (1,879 to 1,880 flops,
2,136 shift cycles). With the new histogram model, the four released
configurations passed ``signoff run --only lock,design,bench,gatesim`` and
``--only mutants,coverage`` again, with the mutant counts of r18: 28 of 30
and 20 of 20 (freeze) or 19 of 20 (ECO) in the partition, 27 of 30 and 17
of 20 at both tops.

Not run here: the targets check on the reference, which needs a top, a top
built on its views, and its hand-off views beyond the partition's own.
