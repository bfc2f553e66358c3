# pemba_ceg placement report: outline, pins, utilization and timing at the slow corner, in the
# mode that REPORT_MODE names (flow, func or shift)

source $::env(TOP_FLOW_DIR)/load.tcl
load_stage 3_place

set mode $::env(REPORT_MODE)
if {$mode ne "flow"} {
    set ::SIGNOFF_MODE $mode
}

# Unmatched names in the constraints only warn, so the warnings are collected and counted.
sta::redirect_string_begin
read_constraints
set sdc_messages [sta::redirect_string_end]
set sdc_warnings [regexp -all -line {^.*(Warning|WARNING).*$} $sdc_messages]
puts "== constraints ($mode mode)"
puts "warnings while reading: $sdc_warnings"
if {$sdc_warnings} {
    puts $sdc_messages
}
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
    return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# outline
puts "\n== outline"
puts "die [um [$die dx]] x [um [$die dy]] um"
foreach name {u_stream0 u_stream1 u_stream2 u_stream3} {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts "$name [$inst getOrient] [um [$box xMin]] [um [$box yMin]] to [um [$box xMax]] [um [$box yMax]]"
}
set south_west [[$block findInst u_stream0] getBBox]
set north_west [[$block findInst u_stream1] getBBox]
set south_east [[$block findInst u_stream2] getBBox]
set north_east [[$block findInst u_stream3] getBBox]
puts "spine [um [expr {[$south_east xMin] - [$south_west xMax]}]] um wide"
puts "channel west [um [expr {[$north_west yMin] - [$south_west yMax]}]] um, east [um [expr {[$north_east yMin] - [$south_east yMax]}]] um"
puts "north edge rows [um [expr {[$die yMax] - [$north_west yMax]}]] um, south edge rows [um [expr {[$south_west yMin] - [$die yMin]}]] um"

# pins
puts "\n== pins"
set counts {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    set edge [expr {[$box yMax] == [$die yMax] ? "north" : ([$box yMin] == [$die yMin] ? "south" : "other")}]
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    dict incr counts "$edge $layer"
    dict incr counts "$edge all"
}
foreach key [lsort [dict keys $counts]] {
    puts "$key [dict get $counts $key]"
}

# utilization
# The spine is the column between the partitions. Its rows are counted whole, taps included.
puts "\n== utilization"
set spine_x0 [$south_west xMax]
set spine_x1 [$south_east xMin]
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {max([$box xMin], $spine_x0)}]
    set x1 [expr {min([$box xMax], $spine_x1)}]
    if {$x1 > $x0} {
        set row_area [expr {$row_area + double($x1 - $x0) * [$box dy]}]
    }
}
set cell_area 0
set cells 0
set outside 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= $spine_x0 && [$box xMax] <= $spine_x1} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
        incr cells
    } else {
        incr outside
    }
}
puts "spine: $cells cells, [format %.1f [expr {$cell_area / $dbu / $dbu}]] um2 on [format %.1f [expr {$row_area / $dbu / $dbu}]] um2 of rows, [format %.1f [expr {100 * $cell_area / $row_area}]]%"
puts "over the partitions: $outside cells (receive port buffers, taps and end caps)"

# timing
puts "\n== timing at SS, derated"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -format end

puts "\n== constraint checks"
check_setup -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators

# A name in the constraints that matches nothing fails the report once it is written.
if {$sdc_warnings} {
    error "report.tcl: $sdc_warnings warnings while reading the constraints"
}
