# Spine scan chains by location after global placement: scan_in[16] to [18] on clk, [19] on hclk.
# The partitions' chains 0 to 15 are wired in the RTL. SDFH has only QN, so each stage takes the
# inverted state of the one before it.

source $::env(COMMON_FLOW_DIR)/scan_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_plan {clk {16 17 18} hclk {19}}

# flops by clock root
set roots {}
foreach inst [$block getInsts] {
    if {[scan::is_scan_flop $inst]} {
        dict lappend roots [scan::clock_root $inst] $inst
    }
}
foreach root [dict keys $roots] {
    if {![dict exists $chain_plan $root]} {
        error "scan_stitch.tcl: [llength [dict get $roots $root]] flops on $root, which has no chain"
    }
}

# Each clock's flops are cut into strips of equal count from west to east, one a chain, and each
# strip is read as a serpentine of bands 2.7 um tall from the south edge, where the ports are.
proc band_order {flops} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set band [expr {round(2.7 * $dbu)}]
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [$flop getName] $flop]
    }
    return [lmap entry [lsort -index 2 [lsort -integer -index 1 [lsort -integer -index 0 $keyed]]] {lindex $entry 3}]
}

set chains {}
dict for {root ports} $chain_plan {
    if {![dict exists $roots $root]} {
        error "scan_stitch.tcl: no scan flops on $root"
    }
    set by_x [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} [dict get $roots $root]]
    set size [llength $by_x]
    set share [llength $ports]
    for {set part 0} {$part < $share} {incr part} {
        set first [expr {$part * $size / $share}]
        set last [expr {($part + 1) * $size / $share - 1}]
        lappend chains [lindex $ports $part] [band_order [lrange $by_x $first $last]]
    }
}

# A chain must not end on a synchronizer's first stage: such flops move ahead of the last ordinary one.
dict for {port chain} $chains {
    set end [expr {[llength $chain] - 1}]
    while {$end >= 0 && [scan::is_synchronizer_first_stage [lindex $chain $end]]} {
        incr end -1
    }
    if {$end < 0} {
        error "scan_stitch.tcl: chain $port holds only synchronizer first stages"
    }
    set tail [lrange $chain [expr {$end + 1}] end]
    dict set chains $port [concat [lrange $chain 0 [expr {$end - 1}]] $tail [list [lindex $chain $end]]]
}

# stitch
dict for {port chain} $chains {
    set previous [scan::input_net "scan_in\[$port\]"]
    foreach flop $chain {
        set scan_input [$flop findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $previous
        set previous [scan::output_net $flop]
    }
    scan::drive_output "scan_out\[$port\]" $previous
    puts [format "scan_stitch.tcl: chain %d has %d flops, %s to %s" $port [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
