# One corner of a level in sta, with the boundary conditions of its timing views. Sourced by
# write_view.tcl, which writes the view, and by view_timing.tcl, which times the same context.
#
# VIEW_CORNER       SS, TT or FF
# VIEW_LEVEL        pemba_ceg (flat, with the partition's netlist under u_stream0 to u_stream3)
#                   or ceg_stream (the partition alone)
# VIEW_NETLISTS     the level's netlist, and for pemba_ceg the partition's after it
# VIEW_SPEFS        pairs of SPEF file and instance path, {} for the level itself
# VIEW_LIBRARY      the platform's NLDM folder

set view_corner $::env(VIEW_CORNER)
set view_level $::env(VIEW_LEVEL)
if {$view_corner ni {SS TT FF}} {
    error "view_context.tcl: unknown corner $view_corner"
}
if {$view_level ni {pemba_ceg ceg_stream}} {
    error "view_context.tcl: unknown level $view_level"
}
set view_root [file dirname [file dirname [file normalize [info script]]]]
sta::suppress_msg_id 1212

# libraries of the corner, every threshold voltage of both levels, and the macros' only view
set library $::env(VIEW_LIBRARY)
foreach flavour {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $library/asap7sc7p5t_${group}_${flavour}VT_${view_corner}_nldm_$date.lib.gz
    }
    read_liberty $library/asap7sc7p5t_SEQ_${flavour}VT_${view_corner}_nldm_220123.lib
}
set view_macros {fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64}
foreach macro $view_macros {
    read_liberty $library/$macro.lib
}

foreach netlist $::env(VIEW_NETLISTS) {
    read_verilog $netlist
}
link_design $view_level
if {$view_level eq "pemba_ceg"} {
    set partitions [lsort [lmap cell [get_cells -filter "ref_name == ceg_stream" *] {get_full_name $cell}]]
    if {$partitions ne {u_stream0 u_stream1 u_stream2 u_stream3}} {
        error "view_context.tcl: partition instances are {$partitions}, not u_stream0 to u_stream3"
    }
}

# Constraints of func mode, without the port budgets, which each script sets for itself.
# write_timing_model counts a port's driving cell into every arc, and the level above drives the
# port itself, so the top's views keep no driving cell. The partition's views keep the data ports'
# BUFx2, which the top's own flow has read since the freeze, and leave out only the clock's.
rename set_driving_cell view_set_driving_cell
rename set_input_delay view_set_input_delay
rename set_output_delay view_set_output_delay
proc set_driving_cell {args} {
    global view_level
    if {$view_level eq "ceg_stream"} {
        set ports [lsearch -all -inline -not -exact [lindex $args end] [get_ports clk]]
        view_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
}
proc set_input_delay {args} {}
proc set_output_delay {args} {}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set here [pwd]
cd $view_root
source flow/$view_level/$view_level.sdc
cd $here
rename set_driving_cell {}
rename set_input_delay {}
rename set_output_delay {}
rename view_set_driving_cell set_driving_cell
rename view_set_input_delay set_input_delay
rename view_set_output_delay set_output_delay

# The macros have a typical view only. The partition's SDC derates them by 10%, and the top's
# flat context does the same.
if {$view_level eq "pemba_ceg"} {
    foreach macro $view_macros {
        set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
        set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
    }
}

# Parasitics after the SDC, since a load set after the SPEF is timed wrongly until it is read again.
foreach {file path} $::env(VIEW_SPEFS) {
    set divider [lindex [exec grep -m1 DIVIDER $file] 1]
    sta::set_path_divider $divider
    if {$path eq ""} {
        read_spef $file
    } else {
        read_spef -path $path $file
    }
    sta::set_path_divider /
}

# The views carry the trees' network latency and no source latency.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
