# Release top: every port buffer stands in the rows at its pin

# A timing view carries the wire between a port and its buffer only as the pin's capacitance, so a
# buffer that stands away from its pin drives wire that the view can't time. Each port's buffer
# is therefore placed next to its pin before global placement and held there as FIRM, and its
# port net is dont_touch, so that no repair puts a cell between the pin and the buffer. The
# clock ports have no port buffer and start their trees.

namespace eval port_buffers {
    # gap left after each buffer, in sites, for pin access
    variable gap_sites 1

    # farthest that a buffer may stand from its pin, in um
    variable bound 5.0

    # most cells next to a buffer that join its region
    variable neighbour_limit 3

    # how far the blockages beside the spine reach under the partitions, in um
    variable corner_width 10.0

    proc clock_ports {} {
        set ports {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                lappend ports [get_full_name $source]
            }
        }
        return $ports
    }

    proc is_buffer {inst} {
        return [string match BUF* [[$inst getMaster] getName]]
    }

    # The port's buffer: the one load of an input's net, or the driver of an output's.
    proc buffer_of {bterm} {
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            return NULL
        }
        set cells {}
        foreach iterm [$net getITerms] {
            lappend cells [$iterm getInst]
        }
        if {![llength $cells]} {
            return NULL
        }
        if {[llength $cells] != 1 || ![is_buffer [lindex $cells 0]]} {
            set names [lmap inst $cells {$inst getName}]
            error "port_buffers.tcl: port [$bterm getName] reaches [join $names {, }], not one buffer"
        }
        return [lindex $cells 0]
    }

    # An input's buffer is dont_touch, so that a resize can't make it overlap its neighbours. An
    # output's buffer is not, because repair stops on a dont_touch load that it wants to buffer
    # (RSZ-3006); it drives only its pin, and the gap after it leaves room for a larger size.
    # global_connect passes over a dont_touch cell, so its supply pins are connected here.
    proc hold_buffer {bterm buffer} {
        $buffer setPlacementStatus FIRM
        [$bterm getNet] setDoNotTouch 1
        if {[$bterm getIoType] eq "INPUT" && ![$buffer isDoNotTouch]} {
            set block [ord::get_db_block]
            foreach {pin supply} {VDD VDD VSS VSS} {
                [$buffer findITerm $pin] connect [$block findNet $supply]
            }
            $buffer setDoNotTouch 1
        }
    }

    proc pin_center {bterm} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    # The x range that a port's buffer may take: a receive port's column, or the spine's rows
    # between the partitions for every other port.
    proc x_range {name} {
        set block [ord::get_db_block]
        set die [$block getDieArea]
        if {[string match rx_* $name]} {
            set west [[[$block findInst u_stream0] getBBox] xMax]
            set east [[[$block findInst u_stream2] getBBox] xMin]
            regexp {\[([0-9]+)\]} $name -> bit
            return [expr {$bit < 400 ? [list [$die xMin] $west] : [list $east [$die xMax]]}]
        }
        return [spine_rows]
    }

    # The x range of the rows between the partitions, which stop short of them.
    proc spine_rows {} {
        set block [ord::get_db_block]
        set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
        set low [[$block getDieArea] xMin]
        set high [[$block getDieArea] xMax]
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMin] > $low && [$box xMin] < $middle} {
                set low [$box xMin]
            }
            if {[$box xMax] < $high && [$box xMax] > $middle} {
                set high [$box xMax]
            }
        }
        return [list $low $high]
    }

    # Free intervals of each row, after the cells already placed (taps, end caps and partitions),
    # and the rows' names from south to north.
    proc free_rows {} {
        set block [ord::get_db_block]
        set rows {}
        set by_y {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            dict set rows [$row getName] [dict create y [$box yMin] height [$box dy] \
                orient [$row getOrient] origin [lindex [$row getOrigin] 0] site [[$row getSite] getWidth] \
                free [list [list [$box xMin] [$box xMax]]]]
            dict lappend by_y [$box yMin] [$row getName]
        }
        set heights [lsort -unique [lmap {name row} $rows {dict get $row height}]]
        if {[llength $heights] != 1} {
            error "port_buffers.tcl: rows of several heights $heights"
        }
        set height [lindex $heights 0]
        set bottom [lindex [lsort -integer [dict keys $by_y]] 0]
        foreach inst [$block getInsts] {
            if {![$inst isPlaced]} {
                continue
            }
            set box [$inst getBBox]
            set first [expr {$bottom + max(0, ([$box yMin] - $bottom) / $height) * $height}]
            for {set y $first} {$y < [$box yMax]} {incr y $height} {
                if {![dict exists $by_y $y]} {
                    continue
                }
                foreach name [dict get $by_y $y] {
                    dict set rows $name free [cut [dict get $rows $name free] [$box xMin] [$box xMax]]
                }
            }
        }
        set order {}
        foreach y [lsort -integer [dict keys $by_y]] {
            lappend order {*}[dict get $by_y $y]
        }
        return [list $rows $order]
    }

    proc cut {intervals low high} {
        set result {}
        foreach interval $intervals {
            lassign $interval a b
            if {$high <= $a || $low >= $b} {
                lappend result $interval
                continue
            }
            if {$a < $low} {
                lappend result [list $a $low]
            }
            if {$high < $b} {
                lappend result [list $high $b]
            }
        }
        return $result
    }

    # The free spot nearest the pin, as {cost row x}. The rows are searched outward from the pin's
    # edge, and the search ends once a row lies farther from the pin than the best spot.
    proc nearest {rows order width target_x target_y low high} {
        set best {}
        foreach name $order {
            set row [dict get $rows $name]
            set y [dict get $row y]
            set dy [expr {abs($y + [dict get $row height] / 2 - $target_y)}]
            if {[llength $best] && $dy >= [lindex $best 0]} {
                break
            }
            set origin [dict get $row origin]
            set site [dict get $row site]
            foreach interval [dict get $row free] {
                lassign $interval a b
                set a [expr {max($a, $low)}]
                set b [expr {min($b, $high)}]
                # first and last site-aligned origins in the interval
                set first [expr {$origin + (($a - $origin + $site - 1) / $site) * $site}]
                set last [expr {$origin + (($b - $width - $origin) / $site) * $site}]
                if {$last < $first} {
                    continue
                }
                set x [expr {$origin + round(double($target_x - $width / 2 - $origin) / $site) * $site}]
                set x [expr {min(max($x, $first), $last)}]
                set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $name $x]
                }
            }
        }
        return $best
    }

    # Before global placement: every port buffer that buffer_ports made goes to the nearest free
    # spot at its pin, in the order of the pins along each edge.
    proc place {} {
        variable gap_sites
        set block [ord::get_db_block]
        set clocks [clock_ports]
        lassign [free_rows] rows south_first
        set north_first [lreverse $south_first]
        set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
        set ports {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clocks} {
                continue
            }
            set buffer [buffer_of $bterm]
            if {$buffer ne "NULL"} {
                lassign [pin_center $bterm] x y
                lappend ports [list $x $y $bterm $buffer]
            }
        }
        set placed 0
        foreach port [lsort -integer -index 0 $ports] {
            lassign $port x y bterm buffer
            set master [$buffer getMaster]
            set width [$master getWidth]
            lassign [x_range [$bterm getName]] low high
            set order [expr {$y > $middle ? $north_first : $south_first}]
            set spot [nearest $rows $order $width $x $y $low $high]
            if {![llength $spot]} {
                error "port_buffers.tcl: no free row for the buffer of [$bterm getName]"
            }
            lassign $spot cost name spot_x
            set row [dict get $rows $name]
            $buffer setOrient [dict get $row orient]
            $buffer setLocation $spot_x [dict get $row y]
            hold_buffer $bterm $buffer
            set taken [expr {$spot_x + $width + $gap_sites * [dict get $row site]}]
            dict set rows $name free [cut [dict get $row free] $spot_x $taken]
            incr placed
            take_place $bterm $buffer
        }
        puts "port_buffers.tcl: $placed port buffers placed at their pins"

        # A region that holds only port buffers is not kept, since the placer diverges on one
        # without movable cells.
        foreach group [$block getGroups] {
            if {![llength [$group getInsts]]} {
                set region [$group getRegion]
                puts "port_buffers.tcl: region [$group getName] removed, its buffers are at their pins"
                odb::dbGroup_destroy $group
                if {$region ne "NULL"} {
                    odb::dbRegion_destroy $region
                }
            }
        }
    }

    # A placed buffer leaves its placement region, and the cells next to it on the inner side take
    # its place there. Otherwise the placer spreads them out of the band, which the fixed buffers
    # now fill at the edge.
    proc take_place {bterm buffer} {
        variable neighbour_limit
        set group [$buffer getGroup]
        if {$group eq "NULL"} {
            return
        }
        $group removeInst $buffer
        set inner [expr {[$bterm getIoType] eq "OUTPUT" ? "A" : "Y"}]
        set net [[$buffer findITerm $inner] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > $neighbour_limit + 1} {
            return
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$inst ne $buffer && ![[$inst getMaster] isBlock] && ![$inst isFixed] && [$inst getGroup] eq "NULL"} {
                $group addInst $inst
            }
        }
    }

    # After global placement: the rows between a partition and the die edge are for the receive
    # cells. With the spine's edge rows full of port buffers, legalization would move the cells
    # that crowd the spine's corners, flops and hold buffers, sideways into those rows, and their
    # wires would then run over the partitions. Blockages beside the spine keep them in it until
    # the fill. They reach 10 um under the partitions, so that a receive cell there moves at most
    # that far. Global placement can't have them, since it counts a blockage in every region.
    proc guard {} {
        variable corner_width
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set die [$block getDieArea]
        set core [$block getCoreArea]
        set width [expr {round($corner_width * $dbu)}]
        lassign [spine_rows] spine_x0 spine_x1
        set corners {}
        foreach name {u_stream0 u_stream1 u_stream2 u_stream3} {
            set inst [$block findInst $name]
            set box [$inst getBBox]
            if {[$inst getOrient] eq "R0"} {
                set x0 [expr {[$box xMax] - $width}]
                set x1 $spine_x0
            } else {
                set x0 $spine_x1
                set x1 [expr {[$box xMin] + $width}]
            }
            if {[$box yMin] < ([$die yMin] + [$die yMax]) / 2} {
                lappend corners [list $x0 [$core yMin] $x1 [$box yMin]]
            } else {
                lappend corners [list $x0 [$box yMax] $x1 [$core yMax]]
            }
        }

        # Each row's part of a corner gets a blockage of its own around the fixed cells there, the
        # receive buffers and taps, because a fixed cell under a blockage counts as out of its row.
        set blockages 0
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            foreach corner $corners {
                lassign $corner x0 y0 x1 y1
                if {[$row_box yMin] < $y0 || [$row_box yMax] > $y1} {
                    continue
                }
                set free [list [list $x0 $x1]]
                foreach inst [fixed_in $row_box $x0 $x1] {
                    set box [$inst getBBox]
                    set free [cut $free [$box xMin] [$box xMax]]
                }
                foreach interval $free {
                    lassign $interval a b
                    odb::dbBlockage_create $block $a [$row_box yMin] $b [$row_box yMax]
                    incr blockages
                }
            }
        }
        puts "port_buffers.tcl: $blockages blockages beside the spine"
    }

    proc fixed_in {row_box x0 x1} {
        set found {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
                lappend found $inst
            }
        }
        return $found
    }

    # After legalization: the buffers that the scan pass added are held too, and every buffer must
    # stand within the bound of its pin.
    proc hold {} {
        variable bound
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set clocks [clock_ports]
        set held 0
        set farthest 0.0
        set far {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clocks} {
                continue
            }
            set buffer [buffer_of $bterm]
            if {$buffer eq "NULL"} {
                continue
            }
            lassign [pin_center $bterm] x y
            set box [$buffer getBBox]
            set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
            set farthest [expr {max($farthest, $distance)}]
            if {$distance > $bound} {
                lappend far [format "%s %.1f um" [$bterm getName] $distance]
            }
            hold_buffer $bterm $buffer
            incr held
        }
        if {[llength $far]} {
            error "port_buffers.tcl: [llength $far] port buffers stand beyond $bound um: [join [lrange $far 0 9] {, }]"
        }
        puts [format "port_buffers.tcl: %d port buffers held, the farthest %.2f um from its pin" $held $farthest]
    }
}
