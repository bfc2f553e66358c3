# ceg_stream after the clock tree: macro clocks, port budgets, timing repair

set block [ord::get_db_block]

proc is_register {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# A leaf of the register tree is a net from a clock buffer to flops whose path up to the clock port
# passes buffers and inverters only, no clock gate.
proc on_register_tree {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return 1
            }
        }
        set driver [driver_inst $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    if {![is_register $inst]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
        continue
    }
    set driver [driver_inst $net]
    if {$driver ne "NULL" && [on_register_tree $net]} {
        dict set leaves [$net getName] [list $net {*}[$driver getLocation]]
    }
}
if {![dict size $leaves]} {
    error "cts_post.tcl: no leaf of the register tree found"
}

# Each macro gets a clock buffer of its own beside the leaf buffer nearest to it, on the same
# parent net. A macro clock pin takes 25 fF, and two of them on a leaf slowed its flops' clock edge
# past the 60 ps limit at TT.
set dbu [$block getDbUnitsPerMicron]
set pins_by_macro {}
foreach entry $::macro_clock_pins {
    lassign $entry iterm old_net
    dict lappend pins_by_macro [[$iterm getInst] getName] $iterm
}
set index 0
dict for {macro_name iterms} $pins_by_macro {
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    set best {}
    set best_distance Inf
    dict for {name leaf} $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf_buffer [driver_inst $best]
    set parent [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }

    # Outside the macro's pin edge, for detailed placement to put into the first row after repair.
    set macro_box [[[lindex $iterms 0] getInst] getBBox]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set x [expr {[$macro_box xMin] - [[$buffer getMaster] getWidth]}]
    } else {
        set x [$macro_box xMax]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "cts_post.tcl: %s on clkbuf_macro_%d, beside %s %.1f um away" $macro_name $index \
        [$leaf_buffer getName] [expr {$best_distance / double($dbu)}]]
    incr index
}
estimate_parasitics -placement

# The SDC is read again with the tree in place, so that the port budgets count from the mean clock
# arrival of the registers. The flow mode leaves scan_en free, so that shift paths get their hold
# repair too.
set ::clock_tree_built 1
source $::env(STREAM_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc hold_buffer_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        incr count [regexp {^hold\d+$} [$inst getName]]
    }
    return $count
}

set hold_before [hold_buffer_count]
repair_timing_helper
set hold_after [hold_buffer_count]

set result [catch {detailed_placement} message]
if {$result} {
    error "cts_post.tcl: detailed placement after repair failed: $message"
}
check_placement -verbose
estimate_parasitics -placement

# records
set records $::env(WORK_HOME)/records
file mkdir $records
set record [open $records/4_cts_clock.txt w]
puts $record "clock tree of ceg_stream after repair, placement parasitics, clock wires at M5 RC"
puts $record "hold buffers added by repair: [expr {$hold_after - $hold_before}]"
foreach scene {slow fast} {
    set corner [sta::find_scene $scene]
    puts $record [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $scene \
        [sta::time_sta_ui [sta::worst_slack_scene $corner max]] [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
}
source $::env(STREAM_FLOW_DIR)/clock_spread.tcl
foreach line [register_clock_spread clk] {
    puts $record $line
}
close $record
foreach scene {slow fast} {
    report_clock_skew -scenes $scene -digits 1 >> $records/4_cts_clock.txt
    report_clock_latency -scenes $scene -digits 1 >> $records/4_cts_clock.txt
}
