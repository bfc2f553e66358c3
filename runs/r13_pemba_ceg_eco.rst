========================================
r13: the top on the ECO partition (PASS)
========================================

The top keeps the routed database of r8. ``make pemba_ceg_eco`` checked that
the ECO partition's LEF equals the frozen one (``scripts/compare_lef.py``:
1,094 pins, 1,126 port shapes and 12 obstruction layers agree), moved the
four partitions onto that abstract, merged the ECO partition's GDS into the
top's and wrote the reports and hand-off views with its Liberty at SS, TT
and FF. Nothing was placed or routed.

Two attempts came first. A byte copy of the frozen database stopped the
frozen check, because signoff refuses a start equal to the final layout::

    ERROR frozen       error run: frozen.start is the final layout itself

The database is now the frozen one with its partitions swapped onto the ECO
abstract, read as a library of its own. The renamed copy of the LEF, left
beside the DEF, then stopped the GDS merge (KLayout reads every LEF in the
DEF's folder: ``Duplicate MACRO name: ceg_stream``), so it lives in a folder
below.

Sign-off with ``--record``::

    SIGNOFF PASS pemba_ceg_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  frozen       7 of 7 items passed   (ports, netlist, clock_tree, placement, pins, pin_order, outline: 0 changes)
    PASS  levels       build/signoff/ceg_stream_eco/report.json says PASS

==========================================  ============  ============
figure                                      r8 (freeze)   r13 (ECO)
==========================================  ============  ============
setup at SS, worst                          +88.7 ps      +88.7 ps
setup at SS, partition receive pins         +100.7 ps     +102.0 ps
hold at FF, worst                           +10.5 ps      +10.5 ps
hold at FF, partition receive pins          +13.7 ps      +12.8 ps
static IR drop, worst rail                  1.01%         1.01%
power at TT, workload                       239.98 mW     240.23 mW
mutants, all and control                    27/30, 17/20  27/30, 17/20
flat setup at SS                            +56.9 ps      +55.4 ps
flat hold at FF, worst                      +1.6 ps       +3.3 ps
flat hold at FF, ``rx_in_data``             +5.4 ps       +5.1 ps
==========================================  ============  ============

The flat check (``make flat-timing`` on the ECO sign-off folders) passed at
SS, TT and FF in both modes. Its worst FF hold path is now inside a
partition, ``u_stream0/u_ring.map_data[484]`` to ``u_writer.buffer[484]``,
which the ECO did not buffer (+6.4 ps alone). The receive inputs lost 0.3 ps
at FF, as the partition's view of the receive pins moved with its clock
tree. Scan shift passed through all 20 chains (4,493 flops at the top and
7,517 in each partition) and the targets check passed 5 of 5.

.. image:: images/pemba_ceg_eco_r13.png
   :width: 600
