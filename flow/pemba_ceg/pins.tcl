# pemba_ceg pin placement: north and south edges in bit order, off the supply straps

source $::env(TOP_FLOW_DIR)/load.tcl
load_stage 2_2_pdn

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pin_length [expr {round(0.24 * $dbu)}]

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

# Track centres of a vertical layer between two x coordinates, every step-th track of the grid,
# less those that a pin could not take beside a supply strap of that layer.
proc free_tracks {layer_name low high step} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set half_width [expr {[$layer getWidth] / 2}]
    # wide-metal spacing from the layer's table (0.072 um on M5 and M7)
    set spacing [$layer getSpacing [expr {[$layer getWidth] * 4}]]
    set straps {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
                    lappend straps [list [expr {[$wire xMin] - $spacing - $half_width}] \
                        [expr {[$wire xMax] + $spacing + $half_width}]]
                }
            }
        }
    }
    set free {}
    set index 0
    foreach x [$grid getGridX] {
        if {$index % $step == 0 && $x >= $low && $x <= $high} {
            set clear 1
            foreach strap $straps {
                if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                lappend free $x
            }
        }
        incr index
    }
    return $free
}

proc put_pin {name layer x edge} {
    global die pin_length
    set width [[[ord::get_db_tech] findLayer $layer] getWidth]
    set y [expr {$edge eq "north" ? [$die yMax] - $pin_length / 2 : [$die yMin] + $pin_length / 2}]
    place_pin -pin_name $name -layer $layer -location [list [um $x] [um $y]] \
        -pin_size [list [um $width] [um $pin_length]] -force_to_die_boundary
}

# spine slots
# Pins take every third M5 track and every second M7 track (0.144 and 0.128 um), merged by x.
# Over the 70 um spine, less the straps, that gives 958 slots for the 916 north pins and two
# free slots beside the clock.
set stream_west [[[$block findInst u_stream0] getBBox] xMax]
set stream_east [[[$block findInst u_stream2] getBBox] xMin]
set spine_low [expr {$stream_west + round(0.5 * $dbu)}]
set spine_high [expr {$stream_east - round(0.5 * $dbu)}]
set slots {}
foreach x [free_tracks M5 $spine_low $spine_high 3] {
    lappend slots [list $x M5]
}
foreach x [free_tracks M7 $spine_low $spine_high 2] {
    lappend slots [list $x M7]
}
set slots [lsort -integer -index 0 $slots]

# The transmit bits take the same slot on both edges, so that bit k runs straight down the spine
# through R1 to R4. The slots of the middle hold the north's AHB-Lite and the south's test ports.
set north_middle [concat tx_in_sync hresetn ahb_hsel [bus_bits ahb_haddr] [bus_bits ahb_htrans] ahb_hwrite \
    [bus_bits ahb_hsize] [bus_bits ahb_hburst] [bus_bits ahb_hprot] [bus_bits ahb_hwdata] ahb_hready \
    ahb_hreadyout ahb_hresp [bus_bits ahb_hrdata]]
set south_middle [concat tx_out_sync rst_n scan_en [bus_bits scan_in] [bus_bits scan_out]]
# one more place for the clock, and one free slot on each side of it
set middle_count [expr {max([llength $north_middle], [llength $south_middle]) + 3}]
set tx_in [bus_bits tx_in_data]
set tx_out [bus_bits tx_out_data]
set half [expr {[llength $tx_in] / 2}]
set places [expr {[llength $tx_in] + $middle_count}]
if {[llength $slots] < $places} {
    error "pins.tcl: [llength $slots] spine slots for $places places"
}
puts "pins.tcl: $places places on [llength $slots] spine slots"

proc slot_of {place} {
    global slots places
    return [lindex $slots [expr {int(($place + 0.5) * [llength $slots] / $places)}]]
}

for {set bit 0} {$bit < [llength $tx_in]} {incr bit} {
    set place [expr {$bit < $half ? $bit : $bit + $middle_count}]
    lassign [slot_of $place] x layer
    put_pin [lindex $tx_in $bit] $layer $x north
    put_pin [lindex $tx_out $bit] $layer $x south
}

# The clock takes the M7 slot nearest the middle, between two free slots.
set middle_slots {}
for {set place $half} {$place < $half + $middle_count} {incr place} {
    lappend middle_slots [slot_of $place]
}
set centre [lindex [lindex $middle_slots [expr {[llength $middle_slots] / 2}]] 0]
set clock_index -1
for {set index 1} {$index < [llength $middle_slots] - 1} {incr index} {
    lassign [lindex $middle_slots $index] x layer
    if {$layer ne "M7"} {
        continue
    }
    if {$clock_index < 0 || abs($x - $centre) < abs([lindex [lindex $middle_slots $clock_index] 0] - $centre)} {
        set clock_index $index
    }
}
if {$clock_index < 0} {
    error "pins.tcl: no M7 slot for the clocks"
}
lassign [lindex $middle_slots $clock_index] clock_x clock_layer
put_pin hclk $clock_layer $clock_x north
put_pin clk $clock_layer $clock_x south
set open_slots [concat [lrange $middle_slots 0 [expr {$clock_index - 2}]] \
    [lrange $middle_slots [expr {$clock_index + 2}] end]]

proc spread {names slots edge} {
    set count [llength $names]
    if {$count > [llength $slots]} {
        error "pins.tcl: $count pins on [llength $slots] slots"
    }
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $slots [expr {int(($index + 0.5) * [llength $slots] / $count)}]] x layer
        put_pin [lindex $names $index] $layer $x $edge
    }
}
spread $north_middle $open_slots north
spread $south_middle $open_slots south

# receive bus
# Each top pin stands over the partition pin that it feeds or is fed by, on the nearest free M7
# track, at least two tracks from the previous pin. The partition spreads its 400 receive pins
# over its 123 um at about 0.31 um, so a pin rarely moves more than a track.
set m7_tracks [free_tracks M7 [$die xMin] [$die xMax] 1]
set m7_pitch [[$tech findLayer M7] getPitch]
set largest_offset 0

proc partition_pin_x {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "ceg_stream"} {
            set box [$iterm getBBox]
            return [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    error "pins.tcl: port $port reaches no partition pin"
}

foreach {bus edge} {rx_out_data north rx_in_data south} {
    set previous -1
    set previous_target -1
    set track 0
    foreach port [bus_bits $bus] {
        set target [partition_pin_x $port]
        if {$target <= $previous_target} {
            error "pins.tcl: the partition pin of $port lies west of the one before it"
        }
        set previous_target $target
        while {$track < [llength $m7_tracks] - 1 && ([lindex $m7_tracks $track] < $previous + 2 * $m7_pitch
                || abs([lindex $m7_tracks [expr {$track + 1}]] - $target) < abs([lindex $m7_tracks $track] - $target))} {
            incr track
        }
        set x [lindex $m7_tracks $track]
        if {$x < $previous + 2 * $m7_pitch} {
            error "pins.tcl: no M7 track left for $port"
        }
        put_pin $port M7 $x $edge
        set previous $x
        set largest_offset [expr {max($largest_offset, abs($x - $target))}]
    }
}
puts "pins.tcl: receive pins stand at most [um $largest_offset] um beside their partition pins"

# Every signal port must have a place by now, and only north and south edges are used.
set counts {north 0 south 0}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        error "pins.tcl: port [$bterm getName] has no place"
    }
    set box [[lindex $pins 0] getBBox]
    if {[$box yMax] == [$die yMax]} {
        dict incr counts north
    } elseif {[$box yMin] == [$die yMin]} {
        dict incr counts south
    } else {
        error "pins.tcl: port [$bterm getName] is off the north and south edges"
    }
}
puts "pins.tcl: [dict get $counts north] pins on the north edge, [dict get $counts south] on the south edge"

write_stage 2_3_pins
