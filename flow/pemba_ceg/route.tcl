# pemba_ceg detailed route

source $::env(TOP_FLOW_DIR)/load.tcl
load_stage 5_1_grt

set reports $::env(BUILD_DIR)/reports
file mkdir $reports

if {![grt::have_routes]} {
    error "route.tcl: 5_1_grt holds no global routes"
}

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/5_2_route_drc.rpt -output_maze $reports/5_2_route_maze.log \
    -save_guide_updates -drc_report_iter_step 5 -verbose 1

set antenna_nets [check_antennas -report_file $reports/5_2_route_antenna.rpt]
if {$antenna_nets} {
    error "route.tcl: $antenna_nets nets break antenna rules"
}
if {![design_is_routed]} {
    error "route.tcl: nets left unrouted"
}

write_stage 5_route
