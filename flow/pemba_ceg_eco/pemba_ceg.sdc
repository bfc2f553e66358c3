# pemba_ceg constraints of the release, in ps and fF, for the modes func and shift and for the flow

# The flow leaves scan_en free, so that functional and shift paths both get repaired at the core period.
set mode [expr {[info exists ::SIGNOFF_MODE] ? $::SIGNOFF_MODE : "flow"}]
if {$mode ni {flow func shift}} {
    error "pemba_ceg.sdc: unknown mode $mode"
}

# clocks
set core_period [expr {$mode eq "shift" ? 10000 : 941}]
set fabric_period [expr {$mode eq "shift" ? 10000 : 2500}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan enable
if {$mode eq "func"} {
    # Functional mode never shifts.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode holds every scan flop on its scan input.
    set_case_analysis 1 [get_ports scan_en]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# transmit line
set tx_inputs [get_ports {tx_in_data* tx_in_sync}]
set tx_outputs [get_ports {tx_out_data* tx_out_sync}]
set_input_delay {*}$core_outside -max 376 $tx_inputs
set_input_delay {*}$core_outside -min 0 $tx_inputs
set_output_delay {*}$core_outside -max 423 $tx_outputs
set_output_delay {*}$core_outside -min 0 $tx_outputs

# receive bus
set_input_delay {*}$core_outside -max 471 [get_ports rx_in_data*]
set_input_delay {*}$core_outside -min 0 [get_ports rx_in_data*]
set_output_delay {*}$core_outside -max 376 [get_ports rx_out_data*]
set_output_delay {*}$core_outside -min 0 [get_ports rx_out_data*]

# AHB-Lite slave
# hresetn rises just after an hclk edge, as AHB-Lite requires of HRESETn, and the slave registers it
# once, so it is timed with the bus.
set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric_outside -max 1375 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1375 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# scan ports
# Chains 0 to 18 shift on clk and chain 19 on hclk. The ports carry scan data only in shift mode,
# where 40% of the period lies outside. The other modes keep 10%, so that no endpoint is left
# unconstrained.
set scan_share [expr {$mode eq "shift" ? 0.4 : 0.1}]
set core_scan_budget [expr {round($scan_share * $core_period)}]
set fabric_scan_budget [expr {round($scan_share * $fabric_period)}]
set fabric_scan_inputs [get_ports {scan_in[19]}]
set fabric_scan_outputs [get_ports {scan_out[19]}]
set core_scan_inputs [delete_from_list [get_ports scan_in*] $fabric_scan_inputs]
set core_scan_outputs [delete_from_list [get_ports scan_out*] $fabric_scan_outputs]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max $fabric_scan_budget $fabric_scan_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric_outside -max $fabric_scan_budget $fabric_scan_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_outputs
if {$mode eq "flow"} {
    # Both sign-off modes hold scan_en by case analysis, so the flow repairs its load and
    # leaves its timing alone.
    set_false_path -from [get_ports scan_en]
}

# core reset
# rst_n is asynchronous at its pin and enters a two-flop synchronizer, so it has no input delay.
# It is bounded to one core period from the pin and has no hold check.
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clock domain crossings
# The configuration bridge passes req, ack and busy through two-flop synchronizers and the held
# address, data and answer as qualified data, so every path between clk and hclk is bounded to
# one core period and has no hold check.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 941 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
