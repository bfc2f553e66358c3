# pemba_ceg hand-off abstract, netlist, SPEF and SDC from the final database (HANDOFF_DIR). The
# Liberty views come from the flat context of the hand-off (scripts/views.sh).

source $::env(TOP_FLOW_DIR)/load.tcl
load_stage 6_final SS
set spef $::env(BUILD_DIR)/6_final.spef
read_spef $spef

# functional mode, with the SDC's port drivers and loads
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
write_abstract_lef -bloat_occupied_layers $handoff/pemba_ceg.lef
file copy -force $::env(BUILD_DIR)/6_final.v $handoff/pemba_ceg.v
file copy -force $spef $handoff/pemba_ceg.spef
write_sdc -no_timestamp $handoff/pemba_ceg.sdc
puts "handoff.tcl: abstract, netlist, SPEF and SDC in $handoff"
