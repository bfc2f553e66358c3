# ceg_stream receive stage. Its 400 flops are placed in a band of six rows across the full width,
# just above the histogram macro in the south half, each below its own pair of pins, and held
# there through global placement. The wires then run straight on M5, over the macros where they
# must.

source $::env(COMMON_FLOW_DIR)/scan_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_rows 6

# Each rx_in_data bit drives exactly one flop.
set flops {}
foreach bterm [$block getBTerms] {
    if {![regexp {^rx_in_data\[(\d+)\]$} [$bterm getName] -> bit]} {
        continue
    }
    set targets {}
    foreach load [scan::loads_through_buffers [$bterm getNet]] {
        lassign $load pin name
        set inst [$block findInst $name]
        if {$pin eq "D" && [scan::is_flop $inst]} {
            lappend targets $inst
        }
    }
    if {[llength $targets] != 1} {
        error "rx_band.tcl: [$bterm getName] drives [llength $targets] flops"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend flops [list $bit [expr {([$box xMin] + [$box xMax]) / 2}] [lindex $targets 0]]
}
if {[llength $flops] != 400} {
    error "rx_band.tcl: [llength $flops] receive flops"
}

# The band starts in the first whole row above the histogram's halo.
set histogram_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        set histogram_top [[$inst getBBox] yMax]
    }
}
set core [$block getCoreArea]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $histogram_top + round($::env(MACRO_ROWS_HALO_Y) * $dbu)
            && [$box xMin] == [$core xMin] && [$box xMax] == [$core xMax]} {
        lappend rows [list [$box yMin] $row]
    }
}
set rows [lrange [lsort -integer -index 0 $rows] 0 [expr {$band_rows - 1}]]
if {[llength $rows] != $band_rows || [lindex $rows end 0] > ([$core yMin] + [$core yMax]) / 2} {
    error "rx_band.tcl: no band of $band_rows whole rows in the south half"
}

# Bits go to the rows in turn. In each row the flops take the sites nearest their pins, pushed east
# past each other and the tap cells already there, then back west where the row ends.
proc clear_of {x width taken site x0 direction} {
    foreach span [expr {$direction > 0 ? $taken : [lreverse $taken]}] {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
            if {$direction > 0} {
                set x [expr {$x0 + ($high - $x0 + $site - 1) / $site * $site}]
            } else {
                set x [expr {$x0 + ($low - $width - $x0) / $site * $site}]
            }
        }
    }
    return $x
}

for {set index 0} {$index < $band_rows} {incr index} {
    lassign [lindex $rows $index] y row
    set site [[$row getSite] getWidth]
    set x0 [[$row getBBox] xMin]
    set taken {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$inst isPlaced] && [$box yMin] == $y} {
            lappend taken [list [$box xMin] [$box xMax]]
        }
    }
    set taken [lsort -integer -index 0 $taken]
    set members {}
    foreach entry $flops {
        if {[lindex $entry 0] % $band_rows == $index} {
            lappend members $entry
        }
    }
    set members [lsort -integer -index 1 $members]

    set places {}
    set next $x0
    foreach entry $members {
        lassign $entry bit pin_x flop
        set width [[$flop getMaster] getWidth]
        set x [expr {max($next, $x0 + ($pin_x - $width / 2 - $x0) / $site * $site)}]
        set x [clear_of $x $width $taken $site $x0 1]
        lappend places $x
        set next [expr {$x + $width}]
    }
    set limit [[$row getBBox] xMax]
    for {set member [expr {[llength $members] - 1}]} {$member >= 0} {incr member -1} {
        set flop [lindex $members $member 2]
        set width [[$flop getMaster] getWidth]
        set x [lindex $places $member]
        if {$x + $width > $limit} {
            set x [clear_of [expr {$x0 + ($limit - $width - $x0) / $site * $site}] $width $taken $site $x0 -1]
            lset places $member $x
        }
        set limit $x
    }
    if {[lindex $places 0] < $x0} {
        error "rx_band.tcl: row [$row getName] cannot hold [llength $members] flops"
    }

    foreach entry $members x $places {
        set flop [lindex $entry 2]
        $flop setOrient [$row getOrient]
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
    }
}
puts "rx_band.tcl: 400 receive flops in rows [[lindex $rows 0 1] getName] to [[lindex $rows end 1] getName]"
