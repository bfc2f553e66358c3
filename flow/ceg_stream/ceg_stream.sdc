# ceg_stream timing constraints (ps, fF)

# The flow leaves scan_en free, so that functional and shift paths both get repaired at the core period.
set mode [expr {[info exists ::SIGNOFF_MODE] ? $::SIGNOFF_MODE : "flow"}]
if {$mode ni {flow func shift}} {
    error "ceg_stream.sdc: unknown mode $mode"
}

# clock
set period [expr {$mode eq "shift" ? 10000 : 941}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a single typical Liberty view, so their arcs get 10% in place of 5%.
# An empty list would derate every cell, so a missing macro stops the script.
foreach macro {fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64} {
    set macro_cells [get_lib_cells -quiet */$macro]
    if {![llength $macro_cells]} {
        error "ceg_stream.sdc: no Liberty cell $macro"
    }
    set_timing_derate -early -cell_delay 0.90 $macro_cells
    set_timing_derate -late -cell_delay 1.10 $macro_cells
}

# scan enable
if {$mode eq "func"} {
    # Functional mode never shifts.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode holds every scan flop on its scan input.
    set_case_analysis 1 [get_ports scan_en]
}

# ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# receive feedthrough, whose budgets and the channel between stacked copies add up to a period
set_input_delay {*}$outside -max 540 [get_ports rx_in_data*]
set_input_delay {*}$outside -min 0 [get_ports rx_in_data*]
set_output_delay {*}$outside -max 440 [get_ports rx_out_data*]
set_output_delay {*}$outside -min 0 [get_ports rx_out_data*]

# spine ports, registered on both sides, with 60% of the period outside (565 ps in func)
set spine_budget [expr {round(0.6 * $period)}]
set spine_inputs [get_ports {rst_n line_sync cfg_valid cfg_write cfg_addr* cfg_wdata* stream_id* scan_en scan_in*}]
set spine_outputs [get_ports {img_data* cfg_rdata* cfg_done cfg_error scan_out*}]
set_input_delay {*}$outside -max $spine_budget $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max $spine_budget $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# The flow times shift paths at the core period, but scan_en only switches in shift mode (10 ns),
# where sign-off times it. Its setup is left out of the flow, so that repair builds no fast enable
# tree; hold on the enable stays.
if {$mode eq "flow"} {
    set_false_path -setup -from [get_ports scan_en]
}
