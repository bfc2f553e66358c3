# pemba_ceg hand-off views from the final database, one corner (HANDOFF_CORNER) a session

# With several corners loaded, every view gets the slow clock-to-output, which hides hold in the
# level above. This session therefore reads the one corner that it writes.
source $::env(TOP_FLOW_DIR)/load.tcl
set corner $::env(HANDOFF_CORNER)
if {$corner ni {SS TT FF}} {
    error "handoff.tcl: unknown corner $corner"
}
load_stage 6_final $corner
set spef $::env(BUILD_DIR)/6_final.spef
read_spef $spef

# Functional mode, with the driving cells held back: write_timing_model would count a port's
# driver into every arc, and the level above drives the ports itself. The SDC of the hand-off
# gets them back.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set held_drivers {}
rename set_driving_cell set_driving_cell_stock
proc set_driving_cell {args} {
    lappend ::held_drivers $args
}
read_sdc $::env(TOP_FLOW_DIR)/pemba_ceg.sdc
rename set_driving_cell {}
rename set_driving_cell_stock set_driving_cell
set_propagated_clock [all_clocks]
read_spef $spef

# The model carries the network latency of the trees and no source latency.
set_clock_latency -source 0 [all_clocks]

set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
set suffix [string tolower $corner]
write_timing_model -library_name pemba_ceg_$suffix -cell_name pemba_ceg $handoff/pemba_ceg_$suffix.lib
puts "handoff.tcl: $handoff/pemba_ceg_$suffix.lib"

if {$corner eq "SS"} {
    foreach arguments $held_drivers {
        set_driving_cell {*}$arguments
    }
    write_abstract_lef -bloat_occupied_layers $handoff/pemba_ceg.lef
    file copy -force $::env(BUILD_DIR)/6_final.v $handoff/pemba_ceg.v
    file copy -force $spef $handoff/pemba_ceg.spef
    write_sdc -no_timestamp $handoff/pemba_ceg.sdc
    puts "handoff.tcl: abstract, netlist, SPEF and SDC in $handoff"
}
