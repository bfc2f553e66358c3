# pemba_ceg_lp global route, setup repair on its parasitics, antenna check

source $::env(TOP_FLOW_DIR)/load.tcl
load_stage 4_cts both
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_flow_dont_use

set reports $::env(BUILD_DIR)/reports
set records $::env(BUILD_DIR)/records
file mkdir $reports $records

# partition outputs
# repair_design does not mend the slew of a net that a partition pin drives, and the partitions'
# scan outputs run 125 um to the south edge. Each partition output whose net spans more than
# 40 um gets a buffer next to its pin. The buffer and its net get distinct names, because the
# tool makes each name unique on its own and a net named like a cell stops Verilog readers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output_buffers 0
foreach name {u_stream0 u_stream1 u_stream2 u_stream3} {
    set inst [$block findInst $name]
    set side [expr {[$inst getOrient] eq "R0" ? 2.0 : -2.0}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set span [$net getTermBBox]
        if {[$span dx] + [$span dy] <= 40 * $dbu} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        incr output_buffers
        insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
            -location [list [expr {$x / double($dbu) + $side}] [expr {$y / double($dbu)}]] \
            -buffer_name stream_output_buffer$output_buffers -net_name stream_output_net$output_buffers
    }
}
puts "grt.tcl: $output_buffers partition outputs buffered"
detailed_placement

# routing layers
# The partitions' abstracts block M1 to M6, so over them only M7 is left to the top. Clock nets
# start at M4, as in the partitions.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

pin_access
global_route -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose

# repair on global-route parasitics
# Extraction reads about half as much again of wire capacitance as the global-route estimate on
# the long nets between the transmit bands, so slew and capacitance get a margin.
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repair_design.rpt

# Setup only: hold was repaired after the tree, since this estimate reads the spine's tree about
# 24 ps late at FF against extraction, and the north partitions' pins only 14 ps late.
estimate_parasitics -global_routing
set hold_before [llength [get_cells -quiet hold*]]
repair_timing -setup -setup_margin 0 -max_buffer_percent 60 -verbose
set hold_after [llength [get_cells -quiet hold*]]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repair_timing.rpt
check_placement -verbose

# The kit's technology LEF has no antenna rules and the platform no diode cell, so the check is
# run for the record and must find nothing.
set antenna_nets [check_antennas -report_file $reports/5_1_grt_antenna.rpt]
if {$antenna_nets} {
    error "grt.tcl: $antenna_nets nets break antenna rules"
}

# records
estimate_parasitics -global_routing
set record [open $records/5_1_grt_timing.txt w]
puts $record "pemba_ceg_lp after global route and setup repair, global-route parasitics"
puts $record "hold buffers added at global route: [expr {$hold_after - $hold_before}]"
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $record [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
close $record

write_guides $::env(BUILD_DIR)/5_1_grt.guide
write_stage 5_1_grt
