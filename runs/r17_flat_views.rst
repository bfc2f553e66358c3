=====================================================
r17: the top's views from the flat context, checked
=====================================================

Run r17 wrote the hand-off views of both levels anew, with ``make handoff``
and then ``make handoff-again`` of commit ac615f5, from the working build's
final databases, which equal those of runs r15 and r16 byte for byte. It
then ran ``make views-check`` of the commit that adds this record, which
also shows the earliest clock-to-output. No database changed.

Cause
=====

The top's Liberty views of release 1.0 were written in a session of the
top's own database, with each partition as a cell of its Liberty view.
``write_timing_model`` measures insertion to the registers of the session
and takes a partition's clock pin for one, so the top's ``clock_tree_path``
arcs ended at the partitions' clock pins. Its arcs for the receive and scan
ports, which run into and out of the partitions, came from the partitions'
views rather than from their paths. Release 1.0's top view at TT, against
the flat timing of the same databases::

    clk        min_rise      87.42     276.72    -189.30  FAIL, beyond 2 ps
    clk        max_fall     102.84     370.73    -267.89  FAIL, beyond 2 ps
    rx_in      setup       -114.89    -132.88     +17.99  FAIL, beyond 2 ps
    rx_in      hold         215.47     235.79     -20.32  FAIL, beyond 2 ps
    rx_out     output       544.97     561.23     -16.27  FAIL, beyond 2 ps
    check_views: pemba_ceg TT FAIL, 11 of 20 within bounds

The same check failed at SS and FF, 11 of 20 items each, with the insertion
77.6 to 122.7 ps against 224.7 to 487.1 ps and the receive and scan arcs
12 to 28 ps off. The partition's views passed it at all three corners.

Fix
===

``scripts/views.sh write`` runs ``write_timing_model`` in ``sta``, one
corner a session, on the flat context of the hand-off: the top's netlist
with the partition's netlist under each of ``u_stream0`` to ``u_stream3``,
each with its SPEF, the top's SDC in func mode without port delays and
driving cells, and no source latency (``scripts/view_context.tcl``). The
netlists and SPEF files of the hand-off are those that sign-off reads: the
netlists equal sign-off's ``layout/final.v`` of each ECO configuration, and
the SPEF files its ``parasitics/TT.spef`` apart from the date line.

``scripts/views.sh check`` times the same context at each corner with a
delay of 0 on every port and 4 fF on every output (``view_timing.tcl``) and
compares it with the views (``check_views.py``). Three things came out of
reading the first comparisons:

* The views are nominal. ``write_timing_model`` sets the SDC's derates
  aside, so the partition's view at TT was 13 to 23 ps from the timing with
  5% on-chip variation and exact without it (``rx_in`` setup -78.08 ps in
  both). The check therefore compares nominal figures, and prints the
  figures with variation beside them for the notes.
* An output's tables run over the whole net's capacitance, with the wire
  inside the block given as the pin's capacitance. Read at 4 fF alone, the
  top's ``tx_out`` delays were 20.6 ps short. Read at 4 fF plus the pin's
  capacitance they agree. A session that timed the view as a cell, with
  4 fF on ``tx_out_data[31]``, gave 457.90 ps for the 18.95 fF net, and the
  flat timing 459.57 ps.
* The view has one clock-to-output arc for each output, from its latest
  path. The earliest nominal arrival of a group is 3.8 to 18.6 ps earlier.
  The check shows it and does not judge it, and the notes give it.

The ``tx_out`` pins hang on wires of up to 17 fF behind the R4 flops'
buffers, whose resistance a view can't carry, and their delays read 1.94,
1.67 and 2.93 ps early at SS, TT and FF. That group's bound is 4 ps, and
every other one 2 ps.

Results
=======

Both hand-offs (release and freeze) passed at every corner::

    check_views: ceg_stream SS PASS, 13 of 13 within bounds
    check_views: ceg_stream TT PASS, 13 of 13 within bounds
    check_views: ceg_stream FF PASS, 13 of 13 within bounds
    check_views: pemba_ceg SS PASS, 20 of 20 within bounds
    check_views: pemba_ceg TT PASS, 20 of 20 within bounds
    check_views: pemba_ceg FF PASS, 20 of 20 within bounds
    views: PASS, both levels' views agree with their timing at SS, TT and FF

Release views at TT, top level (view, nominal timing, difference, and the
timing with 5% variation)::

    tx_in      setup          -51.34     -51.34      +0.00  ok                          -26.64
    tx_in      hold           219.83     219.83      +0.00  ok                          238.34
    tx_out     output         457.90     459.57      -1.67  ok                          482.55
    tx_out     output_min     383.95     372.18     +11.77  not judged, one arc         353.57
    rx_in      setup         -132.88    -132.88      -0.00  ok                         -108.65
    rx_in      hold           235.79     235.79      -0.00  ok                          256.31
    rx_out     output         560.98     561.23      -0.25  ok                          589.29
    clk        min_rise       276.72     276.72      +0.00  ok
    clk        max_fall       370.73     370.73      -0.00  ok

=====================================  ==================  ==================
top view, clk insertion (rise)         release 1.0         release 1.0.1
=====================================  ==================  ==================
SS                                     104.9 to 116.2 ps   361.4 to 446.8 ps
TT                                     87.4 to 98.9 ps     276.7 to 346.6 ps
FF                                     77.6 to 88.9 ps     224.7 to 289.2 ps
=====================================  ==================  ==================

The insertion of every clock agreed within 0.01 ps, and every setup and hold
constraint within 0.01 ps. The partition's views are unchanged: written anew
by ``make handoff``, they equal byte for byte those that the top was built
on, which the hand-off now checks.

Reproducible views
==================

``make handoff`` clears the GDS's library and structure dates, sets the
SPEF's ``*DATE`` to an empty string and sorts each run of
``set_timing_derate`` lines of the SDC (``scripts/reproducible_view.py``).
Applied to the hand-off files of run r15 and of the working build, which
had differed in those three places, it gave equal files. ``make
handoff-again`` wrote a second hand-off from the same databases, into
``build/handoff_again``, and both ``SHA256SUMS`` files were equal, for
``release/`` and ``freeze/``.

The top's SDC in the hand-off no longer holds the two ``set_clock_latency
-source 0`` lines, which were the default, because its session no longer
writes a timing model. Everything else in it is as in release 1.0.

Not checked
===========

The views are of func mode only. The check compares the worst figure of
each port group, not each pin. It runs in the context that the views were
written from, so it checks the model against its own netlists and SPEF,
not the extraction. The earliest clock-to-output and the variation inside
the block are left to the chip, with the figures in the integration notes.
