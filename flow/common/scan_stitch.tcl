# Scan stitch by location after global placement, into the chains scan_in[i] to scan_out[i].
# SDFH has only QN, so each stage takes the inverted state of the one before it.

source $::env(COMMON_FLOW_DIR)/scan_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {$chain_count == 0} {
    error "scan_stitch.tcl: no scan_in ports"
}

# flops by clock root, since no chain mixes clocks
set roots {}
foreach inst [$block getInsts] {
    if {[scan::is_scan_flop $inst]} {
        dict lappend roots [scan::clock_root $inst] $inst
    }
}
if {![dict size $roots]} {
    error "scan_stitch.tcl: no scan flops"
}
foreach root [dict keys $roots] {
    if {[string match unknown* $root]} {
        error "scan_stitch.tcl: [llength [dict get $roots $root]] flops on an unknown clock ($root)"
    }
}
if {[dict size $roots] > $chain_count} {
    error "scan_stitch.tcl: [dict size $roots] clocks for $chain_count chains"
}

# chains per clock, in proportion to its flops and at least one each
set total 0
dict for {root flops} $roots {
    incr total [llength $flops]
}
set shares {}
set left $chain_count
set roots_left [dict size $roots]
dict for {root flops} $roots {
    incr roots_left -1
    set share [expr {max(1, min($left - $roots_left, int(round(double($chain_count) * [llength $flops] / $total))))}]
    if {$roots_left == 0} {
        set share $left
    }
    dict set shares $root $share
    incr left -$share
}

# location order
# Strips of equal count from south to north, each read as a serpentine of bands 2.7 um tall that
# starts at the east (spine) edge.
proc band_order {flops} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set band [expr {round(2.7 * $dbu)}]
    set low [lindex [lsort -integer [lmap flop $flops {lindex [$flop getLocation] 1}]] 0]
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {($y - $low) / $band}]
        lappend keyed [list $row [expr {$row % 2 ? $x : -$x}] [$flop getName] $flop]
    }
    return [lmap entry [lsort -index 2 [lsort -integer -index 1 [lsort -integer -index 0 $keyed]]] {lindex $entry 3}]
}

set chains {}
dict for {root flops} $roots {
    set share [dict get $shares $root]
    set by_height [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
    }}} $flops]
    set size [llength $by_height]
    for {set part 0} {$part < $share} {incr part} {
        set first [expr {$part * $size / $share}]
        set last [expr {($part + 1) * $size / $share - 1}]
        lappend chains [band_order [lrange $by_height $first $last]]
    }
}

# A chain must not end on a synchronizer's first stage, so such a flop moves ahead of the last
# ordinary one.
set ordered {}
foreach chain $chains {
    set end [expr {[llength $chain] - 1}]
    while {$end >= 0 && [scan::is_synchronizer_first_stage [lindex $chain $end]]} {
        incr end -1
    }
    if {$end < 0} {
        error "scan_stitch.tcl: a chain holds only synchronizer first stages"
    }
    set tail [lrange $chain [expr {$end + 1}] end]
    lappend ordered [concat [lrange $chain 0 [expr {$end - 1}]] $tail [list [lindex $chain $end]]]
}

# stitch
set chain_index 0
foreach chain $ordered {
    set previous [scan::input_net "scan_in\[$chain_index\]"]
    foreach flop $chain {
        set scan_input [$flop findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $previous
        set previous [scan::output_net $flop]
    }
    scan::drive_output "scan_out\[$chain_index\]" $previous
    puts [format "scan_stitch.tcl: chain %d has %d flops, %s to %s" $chain_index [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr chain_index
}
