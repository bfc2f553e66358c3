# ceg_stream_lp before detailed placement

# The receive flops are packed into their band again at the sizes that repair gave them, and fixed,
# so that legalization places the other cells around them. Left to the legalizer, the 24 flops that
# repair had sized up pushed their neighbours over 13 rows (3.5 um), where the band allows 3.0 um.
set block [ord::get_db_block]
set others {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {![regexp {^u_rx\.rx_out_data} [$inst getName]]} {
        lappend others $inst
    }
    $inst setPlacementStatus UNPLACED
}
# The stage drops the floorplan's halo setting, which the band placement reads.
set ::env(MACRO_ROWS_HALO_Y) $::env(STREAM_MACRO_ROWS_HALO_Y)
source $::env(STREAM_FLOW_DIR)/rx_band.tcl
foreach inst $others {
    $inst setPlacementStatus PLACED
}
