===========================================================
r10: the freeze under the outline limits, with path classes
===========================================================

From the RTL freeze on, the specification's limits bound the die area at
13,364.2 um2 for ``ceg_stream`` and 69,836.6 um2 for ``pemba_ceg``. We ran
``signoff run --record`` on the frozen databases of runs r6 (partition) and
r8 (top), which r9 had rebuilt bit for bit from a clean checkout, first on
the partition and then on the top, whose ``levels`` check reads the
partition's run::

    SIGNOFF PASS ceg_stream: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pemba_ceg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  goals        1 of 1 items passed          (ceg_stream, die_area_um2 = 13,364.1)
    PASS  goals        2 of 2 items passed          (pemba_ceg, die_area_um2 = 69,836.6)

Every figure equals the one in runs/signoff.csv, so the file did not change.

The worst setup path of the partition in r6 starts at ``stream_id[1]``, a
strap that the top ties, so its +45.2 ps says little about the logic inside.
``scripts/timing_classes.py`` reads the endpoint slacks that the sign-off
run wrote (``timing/func/SS/sta.tsv`` for setup, ``timing/func/FF/sta.tsv``
for hold) and gives the worst path of each class:

======================  =========  ======================================================================
class                   slack ps   worst path
======================  =========  ======================================================================
ceg_stream setup, SS
register to register    +56.9      ``u_ring.window_start[9]`` to ``u_ring.search_start_index[0]``
input port              +45.2      ``stream_id[1]`` to ``u_regs.g_seed[6].seed[53]``
output port             +68.0      ``u_writer.buffer[532]`` to ``scan_out[1]``
macro pin               +334.8     a histogram read address, to ``u_histogram.u_ram/raddr_in[1]``
ceg_stream hold, FF
register to register    +4.6       ``u_ring.map_data[530]`` to ``u_writer.buffer[530]``
input port              +7.4       ``cfg_wdata[27]`` to ``u_regs.request_data[27]``
output port             +42.7      ``u_output.img_data[86]`` to ``img_data[86]``
macro pin               +7.7       ``u_hist_ctrl.request_pending`` to ``u_histogram.u_ram/wen_in``
pemba_ceg setup, SS
register to register    +182.3     ``u_cfg_master.window[1]`` to ``u_cfg_master.answer_rdata[27]``
input port              +88.7      ``tx_in_sync`` to ``u_line_phase.missed_event``
output port             +220.2     ``u_tx_path.tx_out_data[31]`` to ``tx_out_data[31]``
partition pin           +100.7     ``rx_in_data[497]`` to ``u_stream2/rx_in_data[302]``
pemba_ceg hold, FF
register to register    +10.5      ``u_tx_path.r3_data[631]`` to ``u_tx_path.r3_data[632]`` (scan in)
input port              +17.3      ``ahb_haddr[13]`` to ``u_ahb_slave.request_addr[13]``
output port             +52.7      ``u_tx_path.tx_out_data[331]`` to ``tx_out_data[331]``
partition pin           +13.7      ``rx_in_data[630]`` to ``u_stream2/rx_in_data[169]``
======================  =========  ======================================================================

The partition's logic therefore has +56.9 ps of setup margin, 11.7 ps more
than its headline figure. Inside the top, paths through a partition are
timed by its Liberty view, so the top's classes leave them out; flat timing
covers them (r8: setup +56.9 ps at SS, hold +1.6 ps at FF on
``u_ring.map_data[530]`` to ``u_writer.buffer[530]``).

Not run here: the own checks (scan shift, flat timing, targets), which take
the same databases as r9 and passed there.
