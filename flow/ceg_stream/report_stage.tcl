# ceg_stream slack, clock and area records at global route or after the final stage, at SS and FF

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(STREAM_REPORT_STAGE)
if {$stage eq "grt"} {
    load_design 5_1_grt.odb 5_1_grt.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
} elseif {$stage eq "final"} {
    load_design 6_final.odb 6_final.sdc
    set_propagated_clock [all_clocks]
    # The stock final report reads the SPEF once, which leaves fast-corner hold a few ps off.
    foreach scene {slow fast} {
        read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
    }
    set parasitics "extracted, SPEF read for each corner"
} else {
    error "report_stage.tcl: unknown stage $stage"
}

set records $::env(WORK_HOME)/records
file mkdir $records
set prefix [expr {$stage eq "grt" ? "5_grt" : "6_final"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area and utilization, fill and taps aside
set cell_area 0.0
set macro_area 0.0
set cells 0
set hold_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[regexp {^hold\d+$} [$inst getName]]} {
            incr hold_buffers
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set summary [open $records/${prefix}_summary.txt w]
puts $summary "ceg_stream at $stage, parasitics: $parasitics"
puts $summary [format "cells %d (hold buffers %d), cell area %.1f um2, macros %.1f um2, utilization %.1f%% of %.1f um2" \
    $cells $hold_buffers $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $core_area]
foreach scene {slow fast} name {SS FF} {
    set corner [sta::find_scene $scene]
    puts $summary [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $name \
        [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $corner min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]]
}
if {$stage eq "final"} {
    set log [open $::env(LOG_DIR)/5_2_route.log]
    set counts [regexp -all -inline -line {Number of violations = (\d+)} [read $log]]
    close $log
    if {![llength $counts]} {
        error "report_stage.tcl: no violation count in the detailed route log"
    }
    puts $summary [format "detailed route: %d markers after the first iteration, %d after the last of %d" \
        [lindex $counts 1] [lindex $counts end] [expr {[llength $counts] / 2}]]
}
source $::env(STREAM_FLOW_DIR)/clock_spread.tcl
foreach line [register_clock_spread clk] {
    puts $summary $line
}
close $summary

# worst paths and clock
foreach scene {slow fast} name {ss ff} {
    report_checks -path_delay max -scenes $scene -group_path_count 1 -fields {slew cap fanout} -digits 1 \
        > $records/${prefix}_setup_$name.txt
    report_checks -path_delay max -scenes $scene -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 \
        >> $records/${prefix}_setup_$name.txt
    report_checks -path_delay min -scenes $scene -group_path_count 1 -fields {slew cap fanout} -digits 1 \
        > $records/${prefix}_hold_$name.txt
    report_checks -path_delay min -scenes $scene -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 \
        >> $records/${prefix}_hold_$name.txt
    report_clock_skew -scenes $scene -digits 1 > $records/${prefix}_clock_$name.txt
    report_clock_latency -scenes $scene -digits 1 >> $records/${prefix}_clock_$name.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $records/${prefix}_electrical.txt
puts "report_stage.tcl: records in $records"
