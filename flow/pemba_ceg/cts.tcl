# pemba_ceg clock trees, partition taps and timing repair at SS and FF

source $::env(TOP_FLOW_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/clock_taps.tcl
load_stage 3_place both
read_constraints
set_flow_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set records $::env(BUILD_DIR)/records
file mkdir $records

# clock trees
# The tree builder reads the partition's insertion delay from its view and puts the four clock
# pins on a tree of their own, ahead of the registers' tree.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
    set errors [tap_errors $name]
    puts "cts.tcl: $name tap errors before: $errors"
    for {set count 1} {$count <= 12} {incr count} {
        set early 1
        foreach {corner error} $errors {
            if {$error <= 0} {
                set early 0
            }
        }
        if {!$early} {
            break
        }
        set buffer ${name}_clk_tap$count
        insert_buffer -buffer_cell $tap_cell -load_pins [get_pins $name/clk] -location [list $tap_x $pin_y] \
            -buffer_name $buffer -net_name ${name}_clk_tap_net$count
        estimate_parasitics -placement
        set after [tap_errors $name]
        if {[worst_error $after] >= [worst_error $errors]} {
            remove_buffers [get_cells $buffer]
            estimate_parasitics -placement
            break
        }
        incr tap_buffers
        set errors $after
    }
    puts "cts.tcl: $name tap errors after: $errors"
}
puts "cts.tcl: $tap_buffers tap buffers"
detailed_placement
estimate_parasitics -placement

set record [open $records/4_cts_clock.txt w]
puts $record "pemba_ceg clock tree before repair, placement parasitics, clock wires at M5 RC"
puts $record "tap buffers ($tap_cell) in front of the partition clock pins: $tap_buffers"
report_clock_taps $record
close $record

# The SDC is read again with the tree in place, so that the port budgets count from the mean clock
# arrival of the registers. The flow mode leaves scan_en free, so that shift paths get their hold
# repair too.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair
# The partition's timing view asks about 7 ps less hold at its receive inputs than flat timing
# does, and routing takes a few ps more. With a margin of 8 ps flat timing missed hold at FF by
# 0.8 ps on three receive bits, hence 16 ps. Every port path needs hold buffers,
# because its budget counts from the mean register with derates on the whole tree, so the buffer
# limit is raised.
set hold_before [llength [get_cells -quiet hold*]]
repair_timing -setup_margin 0 -hold_margin 16 -max_buffer_percent 60 -verbose
set hold_after [llength [get_cells -quiet hold*]]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# records
set record [open $records/4_cts_clock.txt a]
puts $record "\npemba_ceg after repair"
puts $record "hold buffers added by repair: [expr {$hold_after - $hold_before}]"
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $record [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_clock_taps $record
close $record
foreach corner {slow fast} {
    report_clock_latency -clocks hclk -scenes $corner -digits 1 >> $records/4_cts_clock.txt
}

write_stage 4_cts
