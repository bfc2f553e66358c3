===================================
r1: ceg_stream trial placement
===================================

The first full-size synthesis of the partition, with four codewords in
flight, gave 32,177 cells and 4,575 um2 of cells (5,229 um2 with the macros'
Liberty area), of which 7,507 are flops. The plan's core of 123 by 82 um
would have been 52% full before scan and repair, so the outline was set from
this area instead (design review case R7)::

    core = (1.15 x (4,575 + 547 scan swap) + 691 macros + 50 taps) / 0.5
         = 13,262 um2, 139.5 x 95.0 um

Three codewords in flight would not save area, because the ring has four
stages whatever the number of slots: the same synthesis with
``CODEWORDS_IN_FLIGHT`` = 3 gave 32,223 cells and 5,236 um2, against 32,177
and 5,229 with four. Both are about 29% over the plan's 25,000 cells, and
four is the nearer. We keep four, which gives 20.0 cycles a worst-case
codeword against 21.4 with three (``scripts/check_slots.sh``).

The placed database met timing at SS with ideal clocks. All of the 40 worst
paths are one stall path from the writer's ``map_ready`` through the ring's
hand-off control to the load enables of the two-map queue::

    u_writer.map_ready/QN (SDFHx1)             117.3
    ... five levels of ring control            554.0
    place2988/Y (BUFx10, fanout 22)            604.9
    place2985/Y (BUFx5, fanout 42)             739.5
    place2984/Y (BUFx2, fanout 17)             817.1
    u_ring.map_data[508]/D                     848.8   required 890.0   slack +41.1

Hold was +12.0 ps at SS, on the register request data. One scan input
(``u_ring.load_map[200]/SI``) had a slew of 322 ps against 320, which the
clock-tree stage repairs.

=================  ===========
figure             r1
=================  ===========
cells              32,104
flops              7,507
buffers/inverters  4,860
utilization        44.0%
Vt mix             RVT 54.7%, LVT 32.0%, SLVT 13.3%
setup WNS / TNS    +41.1 ps / 0
hold WNS           +12.0 ps
=================  ===========

``signoff run --early`` on this database gave SIGNOFF PARTIAL with lock,
placement, sdc, constrained and exceptions passed, and
``scripts/check_floorplan.py`` passed its 78 items. Not run here: clock tree,
routing and every check after them.

.. image:: images/ceg_stream_place_r1.png
   :width: 600
