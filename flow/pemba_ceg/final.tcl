# pemba_ceg final stage: filler cells, final database, DEF and netlist, extracted parasitics

source $::env(TOP_FLOW_DIR)/load.tcl
load_stage 5_route

# filler cells
# Placement blockages only kept legalization out of some rows. Every row is filled, or its wells
# would reach no tap.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# Plain fillers only: decap cells added after routing can break spacing to the wires.
set fillers {}
foreach flavour $flavours {
    lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
filler_placement $fillers
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# The database and the DEF are written before extraction, which drops the router's patches.
set build $::env(BUILD_DIR)
write_db $build/6_final.odb
write_def $build/6_final.def
set taps {}
foreach flavour $flavours {
    lappend taps TAPCELL_ASAP7_75t_$flavour
}
write_verilog -remove_cells [concat $fillers $taps] $build/6_final.v

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
puts "stage 6_final written"
