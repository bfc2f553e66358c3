# Timing of one level and corner in the context of its views, in the terms of a Liberty view:
# each port group's worst setup and hold constraint and clock-to-output delay, and each clock's
# insertion delay. Writes VIEW_FIGURES for check_views.py.

source [file join [file dirname [info script]] view_context.tcl]

proc ps {seconds} {
    return [format %.3f [expr {$seconds * 1e12}]]
}

# port groups and their clocks
if {$view_level eq "pemba_ceg"} {
    set groups {
        tx_in {tx_in_data* tx_in_sync}
        tx_out {tx_out_data* tx_out_sync}
        rx_in {rx_in_data*}
        rx_out {rx_out_data*}
        ahb {ahb_*}
        scan {scan_in* scan_out*}
    }
    set fabric_ports [get_ports {ahb_* scan_in[19] scan_out[19]}]
} else {
    set groups {
        rx_in {rx_in_data*}
        rx_out {rx_out_data*}
        spine_in {rst_n line_sync cfg_valid cfg_write cfg_addr* cfg_wdata* stream_id*}
        spine_out {img_data* cfg_rdata* cfg_done cfg_error}
        scan {scan_in* scan_out*}
    }
    set fabric_ports {}
}

# A view's arcs start from an input that switches at the clock edge and end at an output, both
# against the clock at its pin, so every port gets a delay of 0 on its own clock.
set grouped {}
foreach {group patterns} $groups {
    set ports [get_ports $patterns]
    if {![llength $ports]} {
        error "view_timing.tcl: no port matches $patterns"
    }
    dict set grouped $group $ports
    foreach port $ports {
        set clock [expr {[lsearch -exact $fabric_ports $port] >= 0 ? "hclk" : "clk"}]
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0 -clock $clock $port
        } else {
            set_output_delay 0 -clock $clock $port
        }
    }
}

set figures [open $::env(VIEW_FIGURES) w]
puts $figures "level $view_level corner $view_corner"

# A setup constraint is the data arrival less the capture clock's latency plus the register's
# setup time, a hold constraint the latency less the arrival plus the hold time, and a
# clock-to-output delay the latest and the earliest data arrival at the output.
proc port_figures {figures grouped label} {
    foreach {group ports} $grouped {
        set inputs [get_ports -quiet -filter "direction == input" $ports]
        set outputs [get_ports -quiet -filter "direction == output" $ports]
        foreach side {max min} {
            set kind [dict get {max setup min hold} $side]
            set worst ""
            if {[llength $inputs]} {
                foreach path [find_timing_paths -from $inputs -path_delay $side -group_path_count 1] {
                    set arrival [$path data_arrival_time]
                    set latency [$path target_clk_delay]
                    set constraint [expr {($side eq "max" ? $arrival - $latency : $latency - $arrival) + [$path margin]}]
                    if {$worst eq "" || $constraint > $worst} {
                        set worst $constraint
                    }
                }
            }
            puts $figures "$label$group $kind [expr {$worst eq "" ? "none" : [ps $worst]}]"
        }
        foreach side {max min} {
            set kind [dict get {max output min output_min} $side]
            set worst ""
            if {[llength $outputs]} {
                foreach path [find_timing_paths -to $outputs -path_delay $side -group_path_count 1] {
                    set arrival [$path data_arrival_time]
                    if {$worst eq "" || ($side eq "max" ? $arrival > $worst : $arrival < $worst)} {
                        set worst $arrival
                    }
                }
            }
            puts $figures "$label$group $kind [expr {$worst eq "" ? "none" : [ps $worst]}]"
        }
    }
}

# write_timing_model sets the SDC's derates aside and writes nominal arcs, so the figures to
# compare are those without on-chip variation. The figures with it go first, for the notes.
port_figures $figures $grouped "ocv "
unset_timing_derate
port_figures $figures $grouped ""

# insertion delay of each clock
foreach clock [all_clocks] {
    sta::redirect_string_begin
    report_clock_latency -clock $clock -digits 3
    set text [sta::redirect_string_end]
    set transition ""
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
            set transition $from
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
            dict set found $transition "$early $late"
        }
    }
    if {[lsort [dict keys $found]] ne {fall rise}} {
        error "view_timing.tcl: cannot read the latency of [get_name $clock] in:\n$text"
    }
    foreach transition {rise fall} {
        puts $figures "clock [get_name $clock] $transition [dict get $found $transition]"
    }
}
close $figures
puts "view_timing: $::env(VIEW_FIGURES)"
