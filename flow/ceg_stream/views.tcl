# ceg_stream hand-off views from the final database, one corner a session

# With several corners loaded, every view gets the slow clock-to-output, which hides hold at the
# top. This session therefore reads the one corner that it writes.
set corner $::env(VIEW_CORNER)
if {$corner ni {SS TT FF}} {
    error "views.tcl: unknown corner $corner"
}
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set views $::env(STREAM_VIEWS)
set suffix [string tolower $corner]

# libraries of the corner, every threshold voltage the partition uses
source $::env(SCRIPTS_DIR)/util.tcl
source $platform/liberty_suppressions.tcl
foreach flavour {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$date.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
}
foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty $lib
}

read_db $results/6_final.odb
read_spef $results/6_final.spef

# write_timing_model would count the clock port's driving cell into every arc, and the top's own
# clock tree drives that pin, so the clock keeps no driving cell here. The data ports keep theirs.
rename set_driving_cell set_driving_cell_stock
proc set_driving_cell {args} {
    set ports [lsearch -all -inline -not -exact [lindex $args end] [get_ports clk]]
    set_driving_cell_stock {*}[lrange $args 0 end-1] $ports
}
set ::clock_tree_built 1
source $::env(STREAM_SDC)
rename set_driving_cell {}
rename set_driving_cell_stock set_driving_cell


# The SDC picks its reference register from the extracted tree, and a load set after the SPEF
# is timed wrongly until the SPEF is read again.
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]

# The model carries the network latency of the partition's own tree and no source latency.
set_clock_latency -source 0 [all_clocks]

file mkdir $views
write_timing_model -library_name ceg_stream_$suffix -cell_name ceg_stream $views/ceg_stream_$suffix.lib
puts "views.tcl: $views/ceg_stream_$suffix.lib"

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/ceg_stream.lef
    write_verilog -remove_cells [find_physical_only_masters] $views/ceg_stream.v
    write_sdc -no_timestamp $views/ceg_stream.sdc
    file copy -force $results/6_final.spef $views/ceg_stream.spef
    puts "views.tcl: abstract, netlist, SDC and SPEF in $views"
}
