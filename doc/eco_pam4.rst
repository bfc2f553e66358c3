=========================
PAM4 value mode as an ECO
=========================

The PAM4 value mode (*pemba-ceg codeword error generator*, section *PAM4
value mode*) was asked for after the RTL freeze. We add it as an ECO on the
routed partition, so that the outline, the pins and their order and the
macro placement stay as frozen. One ECO database serves all four copies, and
the top takes its views and GDS. The frozen RTL, scripts and databases stay
as they are, and ``make`` still rebuilds them.

RTL change
==========

The change is a patch in ``eco/`` that ``make eco-src`` applies to a copy of
the sources in ``build/eco/src``, together with the patches of the reference
model and the testbench. The RTL patch touches three files.

``ceg_regs`` gains ``ctrl_pam4``, written and reset with ``ctrl_rate_test``
and read back as bit 2 of word 0. ``ceg_stream`` carries it to the output
stage. ``ceg_output_stage`` gains these registers:

================  ===========================================================
register          function
================  ===========================================================
``pam4_history``  five stages of ``ctrl_pam4``, as ``rate_history``
``pam4_mode``     set as ``rate_mode``: at the start from ``pam4_history[0]``,
                  at a boundary that is not a stop from ``pam4_history[4]``,
                  reset to 0
``pam4_c``        ``pam4_mode`` one cycle later, in stage C
``held_pam4``     the mode of the held beat, loaded with ``held_flags``
================  ===========================================================

``pam4_mode`` is written in the cycle in which the boundary's first word is in
stage A, so it holds that word's mode when the word is in stage B, and
``pam4_c`` holds it in stage C, where the values are made. A word at a
boundary with a nonzero offset takes its first ``32 - 4 * offset_c`` lanes
from the held beat, which belongs to the codeword before. Those lanes take
``held_pam4``, the others ``pam4_c``. In PAM4 mode a group 11 of a lane's
value keeps bit ``2k+1`` when ``r[0]`` is 1 and bit ``2k`` when it is 0.

Netlist change
==============

No tool computes a functional patch, so ``flow/ceg_stream_eco/eco.tcl`` edits
the routed database directly. Every edit is found by register name.

* **Image values.** The value of lane ``i`` reaches the image register as
  ``d = v & e``, where ``e`` is the lane's errored flag and the reset mask.
  Both bits of a group share ``e``, so the new value can be taken from the
  old D inputs alone. For group ``k`` with ``d0`` at bit ``2k`` and ``d1`` at
  bit ``2k+1``: ``d0' = d0 & ~(m1 & d1)`` and ``d1' = d1 & ~(m0 & d0)``, with
  ``m1 = mode & r[0]`` and ``m0 = mode & ~r[0]`` once for each lane. That is
  a NAND2 and an AND2 in front of each of the 200 image registers and two
  gates a lane.
* **Lane modes.** Lanes 4g to 4g+3 take the held beat for offsets 1 to 7 - g,
  so five select signals decoded from ``offset_c`` and five AOI22 and AO22
  pairs give each group of four lanes its mode in both polarities.
* **Mode registers.** ``pam4_history``, ``pam4_mode``, ``pam4_c``,
  ``held_pam4`` and ``ctrl_pam4`` are new scan flops. The D logic of
  ``ctrl_pam4``, of ``pam4_history`` and of ``pam4_mode`` is copied from that
  of ``ctrl_rate_test``, ``rate_history`` and ``rate_mode``, with the data and
  feedback inputs moved to the new nets. ``pam4_c`` takes an inverter and
  ``held_pam4`` an AOI22 on ``new_beat_c``.
* **Read-back.** A NOR2 and an OR2 in front of bit 2 of the local read
  register add ``decode_word[0] & ctrl_pam4``. Bit 2 of word 0 was a constant
  0, so no other path changes.
* **Scan.** The nine new flops are stitched, in order, into the chain just
  ahead of ``rate_mode``. Each link from a new flop has two buffers, because
  the flops stand a few um apart and the shift path missed hold at FF by
  8 ps at placement without them.
* **Hold.** The incremental route also moves clock wires. In a first ECO
  run this took 0.6 ps from the writer's capture of ``map_data`` (4.6 ps
  became 4.0 ps at FF). Every register endpoint within 7 ps of a hold miss
  at FF in the frozen database (14, all but one in the writer's map buffer)
  therefore gets a delay buffer in front of its D pin.

About 500 cells are added, 1.4% of the partition's 35,040 instances (cells
without fill, taps and macros). The ECO's own target is at most 1,751
instances added, removed, resized or moved, under 5%.

Placement and routing
=====================

The image registers lie in the output stage between the FIFO and histogram
macros (x 114.6 to 137.1 um, y 32.4 to 58.1 um), inside or beside the area
whose placement density the floorplan held lower for this ECO. The 32 spare
gates stand in that area. A spare of the right kind within 12 um takes a
function before a new cell does, and new cells go next to the register they
feed. The mode registers and the lane-mode logic go into the reserved area
west of the FIFO macro. Three groups stand elsewhere because their inputs
do: ``ctrl_pam4`` and its write logic beside ``ctrl_rate_test``, the
read-back select beside ``decode_word[0]`` and its OR2 beside
``local_data[2]``. In the first ECO run the select stood at
``local_data[2]``, 76 um from ``decode_word[0]``, and the extra wire broke
the slew limit on that net. Every unchanged cell is locked for detailed
placement, so that only new cells move, and placed again afterwards.

Fill has to make room, so every filler is removed before placement and
placed again afterwards. A new filler of the same master at the same place as
an old one takes the old one's name, so only the fill around the new cells
changes. Fill has no logic, and neither the frozen check nor the project's
count takes it for a touched instance.

Global and detailed routing run incrementally, with the wires of every net
whose pins changed destroyed first. The final database, the GDS and the
timing views follow as in the frozen flow.

Timing
======

In run r6 the image registers' worst setup slack at SS was +195.8 ps
(``u_prng.g_value[0].u_generator.state[9]`` to ``u_output.img_data[8]``).
The patch adds a NAND2 and an AND2 on the late input, about 40 ps at SS. The
mode registers drive 20 lanes through the lane masks and have a whole cycle.
On the existing paths into the image registers the new cells only add delay.
The new short paths are those from ``pam4_c``, ``held_pam4``, ``offset_c``
and ``r[0]`` through three or four gates, and the shift paths between the new
flops, so hold is checked on them after placement and again at sign-off.
Hold at FF must stay at or above the freeze's figures (+4.6 ps in the
partition, +1.6 ps flat).

Sign-off
========

``signoff/ceg_stream_eco.toml`` and ``signoff/pemba_ceg_eco.toml`` include the
same limits as the frozen levels. The partition's ``[frozen]`` table starts
from the frozen routed database and keeps the outline, the pins, the pin
order and every placed instance. A goal bounds the sum of ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` at 1,751. The
equivalence check compares the ECO netlist with the ECO RTL synthesized by
the frozen synthesis script.

The release's top is a new run of the frozen top's flow around the ECO
partition's Liberty at SS, TT and FF and its GDS, because its spine also
carries the configuration bridge's mend (``eco/bridge_rtl.patch``). Its
``[frozen]`` table keeps the frozen top's ports, pins, pin order and
outline. ``scripts/compare_lef.py`` checks that the ECO partition's LEF has
the frozen one's outline, pins and layers, which the top's floorplan is made
for, since no sign-off check compares two abstracts.
