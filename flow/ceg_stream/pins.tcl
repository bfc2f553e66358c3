# ceg_stream pin placement, for the west (R0) copy with its spine edge to the east

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set pin_length [expr {round(0.24 * $dbu)}]
lassign $::env(STREAM_PIN_LAYERS) spine_layer edge_layer

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc bus_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} {
            lappend bits [list 0 $port]
        } elseif {[regexp {^(.*)\[(\d+)\]$} $port -> base index] && $base eq $name} {
            lappend bits [list $index $port]
        }
    }
    if {![llength $bits]} {
        error "pins.tcl: no port $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Track centres of a layer between two coordinates, in DBU.
proc tracks {layer_name axis low high} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set positions [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set inside {}
    foreach position $positions {
        if {$position >= $low && $position <= $high} {
            lappend inside $position
        }
    }
    return $inside
}

# Spread names over the given tracks, first name on the lowest track.
proc spread {names positions} {
    set count [llength $names]
    set slots [llength $positions]
    if {$count > $slots} {
        error "pins.tcl: [llength $names] pins on $slots tracks"
    }
    set placed {}
    for {set index 0} {$index < $count} {incr index} {
        set slot [expr {int(($index + 0.5) * $slots / $count)}]
        lappend placed [lindex $names $index] [lindex $positions $slot]
    }
    return $placed
}

# receive feedthrough
# The M5 supply straps leave free tracks between them, where rx_in_data and rx_out_data take equal x
# positions in bit order west to east. On the 140.6 um edge, 400 pins on 2,712 free tracks give an
# average pitch of 0.35 um, about seven M5 tracks.
lassign $::env(STREAM_M5_STRAPS) strap_width strap_spacing strap_pitch strap_offset
set core_x0 [[$block getCoreArea] xMin]
set strap_span [expr {2 * $strap_width + $strap_spacing}]
set keepout [expr {0.024 + 0.012}]
set free_x {}
foreach x [tracks $edge_layer x [expr {$die_x0 + $pin_length}] [expr {$die_x1 - $pin_length}]] {
    # Offset to the centre of a pair's first strap, as the grid generator takes it.
    set phase [expr {fmod([um [expr {$x - $core_x0}]] - $strap_offset + $strap_width / 2, $strap_pitch)}]
    if {$phase < 0} {
        set phase [expr {$phase + $strap_pitch}]
    }
    if {$phase > $strap_span + $keepout && $phase < $strap_pitch - $keepout} {
        lappend free_x $x
    }
}
puts "pins.tcl: rx_in_data and rx_out_data on [llength $free_x] free $edge_layer tracks"
foreach {name x} [spread [bus_bits rx_in_data] $free_x] {
    place_pin -pin_name $name -layer $edge_layer -location [list [um $x] [um [expr {$die_y0 + $pin_length / 2}]]] \
        -pin_size [list 0.024 [um $pin_length]] -force_to_die_boundary
}
foreach {name x} [spread [bus_bits rx_out_data] $free_x] {
    place_pin -pin_name $name -layer $edge_layer -location [list [um $x] [um [expr {$die_y1 - $pin_length / 2}]]] \
        -pin_size [list 0.024 [um $pin_length]] -force_to_die_boundary
}

# spine edge
# The FIFO (north-east) and histogram (south-east) macros stand flush with the spine edge, so every
# other port goes into the gap between them. 292 pins on the 674 M4 tracks of its 32.3 um leave an
# average pitch of 0.11 um, so neighbours sit two or three tracks apart.
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set core [$block getCoreArea]
set gap_low [expr {[$core yMin] + [[[ord::get_db] findMaster fakeregfile_64x64] getHeight] + $halo_y}]
set gap_high [expr {[$core yMax] - [[[ord::get_db] findMaster fakeregfile_128x64] getHeight] - $halo_y}]
set spine_y [tracks $spine_layer y $gap_low $gap_high]

# The clock takes the track nearest mid-height, with two free tracks on either side.
set middle [expr {($die_y0 + $die_y1) / 2}]
set clock_slot 0
for {set slot 0} {$slot < [llength $spine_y]} {incr slot} {
    if {abs([lindex $spine_y $slot] - $middle) < abs([lindex $spine_y $clock_slot] - $middle)} {
        set clock_slot $slot
    }
}
if {$clock_slot < 3 || $clock_slot > [llength $spine_y] - 4} {
    error "pins.tcl: mid-height lies outside the spine gap"
}
set clock_y [lindex $spine_y $clock_slot]
place_pin -pin_name clk -layer $spine_layer -location [list [um [expr {$die_x1 - $pin_length / 2}]] [um $clock_y]] \
    -pin_size [list [um $pin_length] 0.024] -force_to_die_boundary

set below [lrange $spine_y 0 [expr {$clock_slot - 3}]]
set above [lrange $spine_y [expr {$clock_slot + 3}] end]

# Test, reset and configuration ports go south of the clock, the image north of it beside the
# output stage. line_sync and the low image bits fill the tracks left below the clock.
set south_pins [concat [bus_bits scan_in] scan_en [bus_bits scan_out] [bus_bits stream_id] rst_n \
    cfg_valid cfg_write [bus_bits cfg_addr] [bus_bits cfg_wdata] [bus_bits cfg_rdata] cfg_done cfg_error \
    line_sync]
set image [bus_bits img_data]
set total [expr {[llength $south_pins] + [llength $image]}]
set south_count [expr {min([llength $below], int(round(double($total) * [llength $below] / ([llength $below] + [llength $above]))))}]
set south_count [expr {max($south_count, [llength $south_pins])}]
set image_south [expr {$south_count - [llength $south_pins]}]
set south_pins [concat $south_pins [lrange $image 0 [expr {$image_south - 1}]]]
set north_pins [lrange $image $image_south end]

puts [format "pins.tcl: %d spine pins on %d %s tracks from %.2f to %.2f um, clock at %.2f um" \
    [expr {[llength $south_pins] + [llength $north_pins] + 1}] [llength $spine_y] $spine_layer \
    [um [lindex $spine_y 0]] [um [lindex $spine_y end]] [um $clock_y]]
foreach {name y} [concat [spread $south_pins $below] [spread $north_pins $above]] {
    place_pin -pin_name $name -layer $spine_layer -location [list [um [expr {$die_x1 - $pin_length / 2}]] [um $y]] \
        -pin_size [list [um $pin_length] 0.024] -force_to_die_boundary
}

# Every port must have a place by now.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![llength [$bterm getBPins]]} {
        error "pins.tcl: port [$bterm getName] has no place"
    }
}
