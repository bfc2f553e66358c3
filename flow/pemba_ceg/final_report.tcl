# pemba_ceg final report at one corner (REPORT_CORNER, SS or FF) and in one mode (REPORT_MODE,
# func or shift), on the extracted parasitics

source $::env(TOP_FLOW_DIR)/load.tcl
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
if {$corner ni {SS FF} || $mode ni {func shift}} {
    error "final_report.tcl: no report for $corner in $mode mode"
}
load_stage 6_final $corner

# The SDC picks its reference register from the extracted tree, and a load set after the SPEF is
# timed wrongly until the SPEF is read again.
set spef $::env(BUILD_DIR)/6_final.spef
read_spef $spef
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(TOP_SDC)
set sdc_messages [sta::redirect_string_end]
set sdc_warnings [regexp -all -line {^.*(Warning|WARNING).*$} $sdc_messages]
set_propagated_clock [all_clocks]
read_spef $spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

puts "== pemba_ceg at $corner, $mode mode, extracted parasitics"
puts "warnings while reading the constraints: $sdc_warnings"
if {$sdc_warnings} {
    puts $sdc_messages
}

puts "\n== timing"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

puts "\n== clocks"
report_clock_latency -digits 1
report_clock_skew -digits 1

puts "\n== electrical"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# utilization
# The spine is the column between the partitions, and its rows are counted whole, as at placement.
# Taps count as cells, filler cells do not.
puts "\n== utilization"
report_design_area
set spine_x0 [[[$block findInst u_stream0] getBBox] xMax]
set spine_x1 [[[$block findInst u_stream2] getBBox] xMin]
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {max([$box xMin], $spine_x0)}]
    set x1 [expr {min([$box xMax], $spine_x1)}]
    if {$x1 > $x0} {
        set row_area [expr {$row_area + double($x1 - $x0) * [$box dy]}]
    }
}
set cells 0
set cell_area 0
set spine_cells 0
set spine_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    set box [$inst getBBox]
    if {[$box xMin] >= $spine_x0 && [$box xMax] <= $spine_x1} {
        incr spine_cells
        set spine_area [expr {$spine_area + $area}]
    }
}
puts [format "standard cells and taps: %d, %.1f um2" $cells [expr {$cell_area / $dbu / $dbu}]]
puts [format "spine: %d cells, %.1f um2 on %.1f um2 of rows, %.1f%%" $spine_cells \
    [expr {$spine_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] [expr {100 * $spine_area / $row_area}]]

if {$sdc_warnings} {
    error "final_report.tcl: $sdc_warnings warnings while reading the constraints"
}
