# ceg_stream placement report at SS with the derates: sizes, slack, worst paths and checks

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/3_ceg_stream.rpt w]
proc say {text} {
    global report
    puts $text
    puts $report $text
}

# cell counts
set counts [dict create total 0 flops 0 macros 0 taps 0 spares 0 buffers 0]
set flavours [dict create R 0 L 0 SL 0]
set modules {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    if {[$master isBlock]} {
        dict incr counts macros
        continue
    }
    dict incr counts total
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(DFF|SDF)} $name]} {
        dict incr counts flops
    }
    if {[regexp {^(BUF|INV)} $name]} {
        dict incr counts buffers
    }
    if {[regexp {^spare_\w+_\d+$} [$inst getName]]} {
        dict incr counts spares
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        dict incr flavours $flavour
    }
    set path [string map {\\ {}} [$inst getName]]
    set module [expr {[regexp {^([^/.]+)[/.]} $path -> top] ? $top : "(top)"}]
    dict incr modules $module
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
    }
}
say [format "cells %d (flops %d, buffers and inverters %d, spares %d), taps %d, macros %d" \
    [dict get $counts total] [dict get $counts flops] [dict get $counts buffers] [dict get $counts spares] \
    [dict get $counts taps] [dict get $counts macros]]
say [format "cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.1f%%" \
    $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
set total [dict get $counts total]
say [format "threshold voltage: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" \
    [expr {100.0 * [dict get $flavours R] / $total}] [expr {100.0 * [dict get $flavours L] / $total}] \
    [expr {100.0 * [dict get $flavours SL] / $total}]]
say "cells by top-level instance:"
foreach {module count} [lsort -stride 2 -index 1 -integer -decreasing $modules] {
    say [format "  %-32s %6d" $module $count]
}

# slack
say [format "setup WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
say [format "hold WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $report

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
    > $::env(REPORTS_DIR)/3_ceg_stream_setup.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 1 \
    >> $::env(REPORTS_DIR)/3_ceg_stream_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $::env(REPORTS_DIR)/3_ceg_stream_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/3_ceg_stream_electrical.rpt
check_setup -verbose > $::env(REPORTS_DIR)/3_ceg_stream_check_setup.rpt
report_checks -unconstrained -group_path_count 5 -format end > $::env(REPORTS_DIR)/3_ceg_stream_unconstrained.rpt
