# pemba_ceg_lp clock trees, trunk, partition taps and timing repair at SS and FF

source $::env(TOP_FLOW_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/clock_taps.tcl
source $::env(LP_FLOW_DIR)/lp_util.tcl
load_stage 3_place both
read_lp_constraints
set_flow_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set records $::env(BUILD_DIR)/records
file mkdir $records

# clock trees
# The released trees were BUFx12 throughout, with a mean leaf fan-out of 13.8 and 300 dummy loads.
# Leaves of up to 20 sinks within 40 um on BUFx4 to BUFx8 take a third off the tree's power. The
# root stays BUFx12, so that the partition pins' branch is built as released. The buffers are LVT,
# as in the partition's own tree. With RVT leaves the spine's registers moved 47 ps against the
# partitions' between SS and FF, with LVT 28 ps.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L \
    -dont_use_dummy_load -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# trunk
# The chip's tree is balanced to release 1.0.1's insertion. A partition with a shorter tree than
# the released one leaves the whole block early by the difference of their views' insertion, so
# buffers between the clk pin and the tree's root make it up, one at a time while the worst error
# over both corners falls.
set trunk_cell BUFx4_ASAP7_75t_L
set wanted [trunk_wanted]
set clock_port [[$block findBTerm clk] getBPins]
set port_box [[lindex $clock_port 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$port_box yMax] / double($dbu)}]
set start [pin_arrivals]
proc trunk_errors {} {
    global wanted start view_codes
    set now [pin_arrivals]
    set errors {}
    foreach {corner code} $view_codes {
        lappend errors $corner [expr {[dict get $wanted $code] - ([dict get $now $corner] - [dict get $start $corner])}]
    }
    return $errors
}
set errors [trunk_errors]
puts "cts.tcl: trunk wanted $wanted, errors before: $errors"
set trunk_buffers 0
for {set count 1} {$count <= 12} {incr count} {
    set buffer [insert_named_buffer lp_clk_trunk_${count}_ -net [get_nets [[[$block findBTerm clk] getNet] getName]] \
        -buffer_cell $trunk_cell -location [list $port_x [expr {$port_y + 1.5 * $count}]] -net_name lp_clk_trunk_net_${count}_]
    estimate_parasitics -placement
    set after [trunk_errors]
    if {[worst_error $after] >= [worst_error $errors]} {
        remove_buffers $buffer
        estimate_parasitics -placement
        break
    }
    incr trunk_buffers
    set errors $after
}
puts "cts.tcl: $trunk_buffers trunk buffers, errors after: $errors"

# partition taps
# The tree builder balances a partition pin against the view's longest clock tree path, which
# leaves the partition's registers early. Buffers next to the pin delay it until the error is
# least over both corners, one buffer at a time.
set tap_cell BUFx4_ASAP7_75t_L
set tap_buffers 0
foreach name $stream_instances {
    set box [[$block findInst $name] getBBox]
    set pin_y [expr {[lindex [[[$block findInst $name] findITerm clk] getAvgXY] 2] / double($dbu)}]
    if {[[$block findInst $name] getOrient] eq "R0"} {
        set tap_x [expr {[$box xMax] / double($dbu) + 2.0}]
    } else {
        set tap_x [expr {[$box xMin] / double($dbu) - 2.0}]
    }
    set tap [tap_errors $name]
    puts "cts.tcl: $name tap errors before: $tap"
    for {set count 1} {$count <= 12} {incr count} {
        set early 1
        foreach {corner error} $tap {
            if {$error <= 0} {
                set early 0
            }
        }
        if {!$early} {
            break
        }
        set buffer [insert_named_buffer ${name}_clk_tap_${count}_ -buffer_cell $tap_cell -load_pins [get_pins $name/clk] \
            -location [list $tap_x $pin_y] -net_name ${name}_clk_tap_net_${count}_]
        estimate_parasitics -placement
        set after [tap_errors $name]
        if {[worst_error $after] >= [worst_error $tap]} {
            remove_buffers $buffer
            estimate_parasitics -placement
            break
        }
        incr tap_buffers
        set tap $after
    }
    puts "cts.tcl: $name tap errors after: $tap"
}
puts "cts.tcl: $tap_buffers tap buffers"

# long leaves
set split_leaves [split_long_leaves 60]
puts "cts.tcl: [llength $split_leaves] long leaves split: $split_leaves"
detailed_placement
estimate_parasitics -placement

set clock_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf|clkload|delaybuf|lp_clk_trunk)|_clk_tap} [$inst getName]]} {
        dict incr clock_cells [[$inst getMaster] getName]
    }
}
set record [open $records/4_cts_clock.txt w]
puts $record "pemba_ceg_lp clock tree before repair, placement parasitics, clock wires at M5 resistance and 0.12 fF/um"
puts $record "clock tree cells: $clock_cells"
puts $record "trunk delay wanted from the partition views (release 1.0.1 less this top's), ps: $wanted"
puts $record "trunk buffers ($trunk_cell) after the clk pin: $trunk_buffers, remaining error at the partition pins, ps: $errors"
puts $record "tap buffers ($tap_cell) in front of the partition clock pins: $tap_buffers"
puts $record "long leaves split: [llength $split_leaves]"
report_clock_taps $record
close $record

# The SDC is read again with the tree in place, so that the port budgets count from the mean clock
# arrival of the registers. The flow mode leaves scan_en free, so that shift paths get their hold
# repair too.
set ::clock_tree_built 1
read_lp_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair
# Hold is repaired here only: the global-route estimate reads the spine's tree about 10 ps later
# against the north partitions' pins than extraction does, and its repair on that estimate placed
# 136 of release 1.0.1's buffers. From this estimate to extraction the tx_in paths lost 5 ps, so
# the margin is 10 ps. Across a partition edge it is 24 ps: with the reference partition the
# receive inputs of u_stream0 lost 16 to 19 ps to flat timing at FF, at margins of 16 and 20 ps.
set hold_margin 10
set boundary_pins [set_boundary_hold_margin 14]
puts "cts.tcl: hold margin raised at $boundary_pins clock pins across partition edges"

# transmit input delay
# The tx_in bits need about 20 ps of hold delay into R1 at FF. Their budget counts from the mean
# register, R1 is clocked late at the north edge, and the 5% derates apply to the whole clock path
# of both ends, since a port path has no common clock. So the port buffer of each bit short of
# the margin becomes a delay cell, in place of the cell that repair would add after it.
set delay_cell HB4xp67_ASAP7_75t_R
set delay_ports 0
foreach bterm [$block getBTerms] {
    if {![string match tx_in_data* [$bterm getName]]} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_R"} {
            continue
        }
        if {[get_property [get_pins [$inst getName]/Y] slack_min] < $hold_margin} {
            replace_cell [get_cells [$inst getName]] $delay_cell
            incr delay_ports
        }
    }
}
puts "cts.tcl: $delay_ports tx_in port buffers made $delay_cell"
estimate_parasitics -placement
set hold_before [llength [get_cells -quiet hold*]]
repair_timing -setup_margin 0 -hold_margin $hold_margin -max_buffer_percent 60 -verbose
set hold_after [llength [get_cells -quiet hold*]]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# records
set record [open $records/4_cts_clock.txt a]
puts $record "\npemba_ceg_lp after repair, hold margin $hold_margin ps, [expr {$hold_margin + 14}] ps across partition edges"
puts $record "tx_in port buffers made $delay_cell: $delay_ports"
puts $record "hold buffers added by repair: [expr {$hold_after - $hold_before}]"
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $record [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
set worst 0
foreach pin [get_pins -hierarchical */CLK] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
}
puts $record [format "worst slew at register clock pins over both corners: %.1f ps" $worst]
report_clock_taps $record
close $record
foreach corner {slow fast} {
    report_clock_latency -clocks hclk -scenes $corner -digits 1 >> $records/4_cts_clock.txt
}

write_stage 4_cts
