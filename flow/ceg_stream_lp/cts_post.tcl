# ceg_stream_lp after the clock tree: macro clock gates, the receive group, port budgets, repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

proc nearest_leaf {leaves x y} {
    set best {}
    set best_distance Inf
    dict for {name leaf} $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# the net that feeds a leaf buffer, levels up the tree from the leaf
proc tap_net {leaf levels} {
    set net $leaf
    for {set level 0} {$level < $levels} {incr level} {
        set driver [driver_inst $net]
        if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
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

# macro clock gates
# Each gate stands in for a leaf buffer and is clocked from the tree, one to three levels above its
# nearest leaf, at the level that brings its macro pin closest to the flops' mean arrival at SS.
# ICGx1 on a 25 fF macro pin gives a slow edge, so the gate takes a stronger size of the clock
# buffers' flavour.
source /opt/signoff/sdc.tcl

proc slow_arrival {pin_name} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]]
}

proc register_mean {corner} {
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        lappend times [sta::time_sta_ui [dict get $corners $corner]]
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach entry $::macro_gate_pins {
    lassign $entry clock_pin old_net
    [$clock_pin getInst] swapMaster $gate_master
}
foreach entry $::macro_gate_pins {
    lassign $entry clock_pin old_net
    set gate [$clock_pin getInst]
    lassign [$gate getLocation] gate_x gate_y
    lassign [nearest_leaf $leaves $gate_x $gate_y] leaf distance
    [$gate findITerm CLK] connect [tap_net $leaf 1]
}
estimate_parasitics -placement
set target [register_mean slow]
foreach entry $::macro_gate_pins {
    lassign $entry clock_pin old_net
    set gate [$clock_pin getInst]
    set macro_pin {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set macro_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    lassign [$gate getLocation] gate_x gate_y
    lassign [nearest_leaf $leaves $gate_x $gate_y] leaf distance
    set best_level 1
    set best_error Inf
    for {set level 1} {$level <= 3} {incr level} {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect [tap_net $leaf $level]
        estimate_parasitics -placement
        set arrival [slow_arrival $macro_pin]
        if {abs($arrival - $target) < $best_error} {
            set best_level $level
            set best_error [expr {abs($arrival - $target)}]
            set best_arrival $arrival
        }
    }
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [tap_net $leaf $best_level]
    puts [format "cts_post.tcl: %s clocked %d levels above %s, %s at %.1f ps against a mean of %.1f ps at SS" \
        [$gate getName] $best_level [$leaf getName] $macro_pin $best_arrival $target]
}
estimate_parasitics -placement

# receive group
# The receive flops sit in one band across the partition. Runs of 16 along the band get a leaf
# buffer each, fed from STREAM_RX_TAP_LEVELS above the nearest leaf, so that each further level
# clocks them earlier by about a buffer delay.
set rx_levels $::env(STREAM_RX_TAP_LEVELS)
if {$rx_levels > 0} {
    set rx_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set receive {}
    foreach entry $::receive_clock_pins {
        lassign $entry clock_pin old_net
        lassign [[$clock_pin getInst] getLocation] x y
        lappend receive [list $x $y $clock_pin]
    }
    set receive [lsort -integer -index 0 $receive]
    set group_size 16
    for {set first 0} {$first < [llength $receive]} {incr first $group_size} {
        set group [lrange $receive $first [expr {$first + $group_size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach member $group {
            incr sum_x [lindex $member 0]
            incr sum_y [lindex $member 1]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        lassign [nearest_leaf $leaves $x $y] leaf distance
        set index [expr {$first / $group_size}]
        set buffer [odb::dbInst_create $block $rx_master clkbuf_receive_$index]
        set net [odb::dbNet_create $block clknet_receive_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [tap_net $leaf $rx_levels]
        [$buffer findITerm Y] connect $net
        foreach member $group {
            [lindex $member 2] connect $net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    puts "cts_post.tcl: [expr {$index + 1}] receive leaf buffers, $rx_levels levels above the nearest leaf"
}
estimate_parasitics -placement

# The SDC is read again with the tree in place, so that the port budgets count from the mean clock
# arrival of the registers. The flow mode leaves scan_en free, so that shift paths get their hold
# repair too.
set ::clock_tree_built 1
source $::env(STREAM_SDC)
set_propagated_clock [all_clocks]

# The receive inputs are repaired with STREAM_RX_HOLD_EXTRA_PS more hold margin than the rest. With
# the common margin they routed at +3.7 ps at FF (run r22), below the floor of +4.6 ps, because
# routing clocked the receive flops 8 ps later than this estimate. A 16 ps margin everywhere took
# 4,206 hold buffers in place of 1,614. The SDC is read again after repair.
set_input_delay {*}$outside -min [expr {-$::env(STREAM_RX_HOLD_EXTRA_PS)}] [get_ports rx_in_data*]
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
source $::env(STREAM_SDC)
set_propagated_clock [all_clocks]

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
puts $record "clock tree of ceg_stream_lp after repair, placement parasitics, clock wires at M5 RC"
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
set receive_times {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    if {[regexp {^u_rx\.rx_out_data} [get_full_name $pin]]} {
        dict for {corner time} $corners {
            dict lappend receive_times $corner [sta::time_sta_ui $time]
        }
    }
}
dict for {corner times} $receive_times {
    puts $record [format "%s: %d receive flops, mean clock arrival %.1f ps" $corner [llength $times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}
close $record
foreach scene {slow fast} {
    report_clock_skew -scenes $scene -digits 1 >> $records/4_cts_clock.txt
    report_clock_latency -scenes $scene -digits 1 >> $records/4_cts_clock.txt
}
