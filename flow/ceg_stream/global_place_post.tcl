# ceg_stream after global placement, with the scan chains and the spare gates

source $::env(COMMON_FLOW_DIR)/scan_stitch.tcl
source $::env(COMMON_FLOW_DIR)/spares.tcl

# The receive flops stood fixed through global placement. Repair may now size them, and detailed
# placement then moves them no further than the neighbouring sites.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
puts "global_place_post.tcl: $released receive flops released"

# The output stage's partial blockages are the only ones with a density limit. Global placement has
# honoured them, and detailed placement would take them for full blockages and empty the area, so
# they go once the spare gates stand in them.
set output_area {}
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        lappend output_area $blockage
    }
}
if {[llength $output_area] != 2} {
    error "global_place_post.tcl: [llength $output_area] partial blockages, expected the output stage's two"
}
set spare_suffix [string map {RVT R LVT L SLVT SL} [lindex $::env(ASAP7_USE_VT) 0]]
set spare_masters [lmap name {NAND2x1 NOR2x1 INVx2 BUFx2 AO22x1 OAI21x1 XOR2x1 AND2x2} {
    string cat $name _ASAP7_75t_ $spare_suffix
}]
foreach blockage $output_area prefix {spare_west spare_south} {
    set box [$blockage getBBox]
    spares::add $prefix $spare_masters 2 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}
