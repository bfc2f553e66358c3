# Clock wire estimate, insertion targets and hold margins of the release 1.1 top

# Release 1.0.1's routed trees extract with less capacitance than the M5 estimate that
# read_constraints sets (0.172 fF/um). At M5's resistance and 0.12 fF/um, the placement estimate of
# the released tree came within 4 ps of its extraction at SS and FF, at the spine registers and at
# the south partitions' pins, where the M5 estimate read 17 to 38 ps late.
set clock_wire_rc {-resistance 0.0193 -capacitance 0.12}

proc read_lp_constraints {} {
    global clock_wire_rc
    read_constraints
    set_wire_rc -clock {*}$clock_wire_rc
}

# The rising clk insertion of a partition view, {min max} of its clock_tree_path arcs in ps
proc view_insertion {folder code} {
    set file [open $folder/ceg_stream_$code.lib]
    set text [read $file]
    close $file
    set found {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern "timing_type : $type;\\s*cell_rise\\(\[^)\]*\\) \[\{\]\\s*values\\(\"(\[-0-9.eE\]+)\"\\)"
        if {![regexp $pattern $text -> value]} {
            error "lp_util.tcl: no $type in $folder/ceg_stream_$code.lib"
        }
        lappend found $value
    }
    return $found
}

proc insertion_mid {folder code} {
    lassign [view_insertion $folder $code] low high
    return [expr {($low + $high) / 2.0}]
}

# The delay that the top's trunk adds at each corner: release 1.0.1's partition insertion less that
# of the partition the top is built on, so that the chip sees the released insertion. {code ps ...}
proc trunk_wanted {} {
    set wanted {}
    foreach code {ss tt ff} {
        dict set wanted $code [expr {[insertion_mid $::env(RELEASE_VIEWS_DIR) $code] - [insertion_mid $::env(VIEWS_DIR) $code]}]
    }
    return $wanted
}

# Mean midpoint of the rising clk arrival at the four partition pins, per corner {corner ps ...}
proc pin_arrivals {} {
    global stream_instances view_codes
    sta::worst_slack_cmd max
    set found {}
    foreach {corner code} $view_codes {
        set sum 0.0
        foreach name $stream_instances {
            lassign [clock_arrival [get_pins $name/clk] $corner] low high
            set sum [expr {$sum + ($low + $high) / 2.0}]
        }
        dict set found $corner [expr {$sum / [llength $stream_instances]}]
    }
    return $found
}

# Clock pins of the spine registers that capture partition outputs, through buffers and logic
proc boundary_capture_clocks {} {
    global stream_instances
    set block [ord::get_db_block]
    set seen {}
    set front {}
    foreach name $stream_instances {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend front [$iterm getNet]
            }
        }
    }
    set clocks {}
    for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {![$iterm isInputSignal] || [$master isBlock] || [dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                if {[$master isSequential]} {
                    if {[$inst findITerm CLK] ne "NULL"} {
                        lappend clocks [get_pins [$inst getName]/CLK]
                    }
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set front $next
    }
    return $clocks
}

# Hold margin on the paths across a partition edge, on top of repair's own margin. The partition's
# view asks about 7 ps less hold at its inputs than flat timing does, and gives each output one
# clock-to-output arc, its latest. The clock uncertainty of the SDC (8 ps) is raised at the
# partition pins and at the capture registers only.
proc set_boundary_hold_margin {extra} {
    global stream_instances
    set pins [concat [get_pins [lmap name $stream_instances {string cat $name /clk}]] [boundary_capture_clocks]]
    set_clock_uncertainty -hold [expr {8 + $extra}] $pins
    return [llength $pins]
}

# insert_buffer makes each name unique by appending a number, and remove_buffers with an empty list
# strips every buffer of the design, the clock trees too. So the new cell is found by its prefix,
# which must match it alone.
proc insert_named_buffer {prefix args} {
    insert_buffer {*}$args -buffer_name $prefix
    set cells [get_cells -quiet ${prefix}*]
    if {[llength $cells] != 1} {
        error "lp_util.tcl: [llength $cells] cells named ${prefix}*"
    }
    return $cells
}

# A leaf net of the tree whose sinks span more than the given length (um, width plus height) gets
# a second copy of its buffer, on the same input net, at the centroid of the half of its sinks
# farther from the first. The tree builder left one leaf of the reference run over 89 um of the
# spine's height, whose far sinks saw 80 ps of slew at SS. Returns the copies' names.
proc split_long_leaves {limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set copies {}
    foreach net [$block getNets] {
        if {![string match clknet_leaf_* [$net getName]]} {
            continue
        }
        set span [$net getTermBBox]
        if {[$span dx] + [$span dy] <= $limit * $dbu} {
            continue
        }
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lassign [$iterm getAvgXY] found x y
                lappend sinks [list $iterm $x $y]
            }
        }
        if {$driver eq "" || [llength $sinks] < 2} {
            continue
        }
        set buffer [$driver getInst]
        lassign [$buffer getLocation] buffer_x buffer_y
        set axis [expr {[$span dy] > [$span dx] ? 2 : 1}]
        set sinks [lsort -integer -index $axis $sinks]
        set half [expr {[llength $sinks] / 2}]
        set low [lrange $sinks 0 [expr {$half - 1}]]
        set high [lrange $sinks $half end]
        set far [expr {abs([lindex $low 0 $axis] - [lindex [list 0 $buffer_x $buffer_y] $axis]) > \
            abs([lindex $high end $axis] - [lindex [list 0 $buffer_x $buffer_y] $axis]) ? $low : $high}]
        set sum_x 0
        set sum_y 0
        foreach sink $far {
            incr sum_x [lindex $sink 1]
            incr sum_y [lindex $sink 2]
        }
        set input ""
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        set name [$buffer getName]_split
        set copy [odb::dbInst_create $block [$buffer getMaster] $name]
        $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
        $copy setPlacementStatus PLACED
        set leaf [odb::dbNet_create $block [$net getName]_split]
        $leaf setSigType CLOCK
        foreach iterm [$copy getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $input
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $leaf
            }
        }
        foreach sink $far {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $leaf
        }
        lappend copies $name
    }
    return $copies
}
