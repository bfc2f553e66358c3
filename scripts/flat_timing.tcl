# Flat timing of pemba_ceg with the partition's netlist under u_stream0 to u_stream3, in one mode and
# one corner (OpenSTA). Run by flat_timing.sh. Every result line starts with "flat:", and a line
# "flat: FAIL ..." marks each problem.

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set root $::env(FLAT_ROOT)
set out $::env(FLAT_OUT)
set library $::env(FLAT_LIBRARY)
set top_spef $::env(FLAT_TOP_SPEF)
set stream_spef $::env(FLAT_STREAM_SPEF)
set parasitics [expr {$top_spef ne ""}]
set problems 0

proc problem {text} {
    global problems
    incr problems
    puts "flat: FAIL $text"
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

proc captured {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        append text "\nError: $message"
    }
    return $text
}

# The clock gates' don't-care SE (see below) differs from the propagated 1, which is expected.
proc warnings {text} {
    set found {}
    foreach line [regexp -all -inline -line {^.*(?:Warning|Error).*$} $text] {
        if {![regexp {^Warning 1521: propagated logic value 1 differs from constraint value of X on pin \S+/SE\.$} $line]} {
            lappend found $line
        }
    }
    return $found
}

sta::suppress_msg_id 1212

# libraries of the corner, every threshold voltage of both levels, and the macros' only view
set libraries {}
foreach flavour {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend libraries $library/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$date.lib.gz
    }
    lappend libraries $library/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
}
set macros {fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64}
foreach macro $macros {
    lappend libraries $library/$macro.lib
}
foreach file $libraries {
    set text [captured {read_liberty $file}]
    if {[llength [warnings $text]]} {
        problem "cannot read $file: [lindex [warnings $text] 0]"
    }
}

# netlists
foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_STREAM_NETLIST)] {
    set text [captured {read_verilog $file}]
    if {[llength [warnings $text]]} {
        problem "cannot read $file: [lindex [warnings $text] 0]"
    }
}
set text [captured {link_design pemba_ceg}]
foreach line [warnings $text] {
    problem "link: $line"
}
if {$problems} {
    puts "flat: $corner $mode FAIL, $problems problems before timing"
    exit 1
}
set partitions [lsort [lmap cell [get_cells -filter "ref_name == ceg_stream" *] {get_full_name $cell}]]
if {$partitions ne {u_stream0 u_stream1 u_stream2 u_stream3}} {
    problem "partition instances are {$partitions}, not u_stream0 to u_stream3"
}
puts "flat: $corner $mode [llength [get_cells -hierarchical *]] cells, partitions $partitions"

# parasitics, the partition's once for each copy
proc read_parasitics {} {
    global top_spef stream_spef partitions
    foreach {file path} [concat [list $top_spef {}] [join [lmap partition $partitions {list $stream_spef $partition}]]] {
        set divider [lindex [exec grep -m1 DIVIDER $file] 1]
        sta::set_path_divider $divider
        if {$path eq ""} {
            set text [captured {read_spef $file}]
        } else {
            set text [captured {read_spef -path $path $file}]
        }
        sta::set_path_divider /
        if {[llength [warnings $text]]} {
            problem "SPEF $file [expr {$path eq "" ? "" : "under $path"}]: [lindex [warnings $text] 0]"
        }
    }
}
if {$parasitics} {
    read_parasitics
} else {
    puts "flat: $corner $mode development run without parasitics and with ideal clocks, which cannot pass"
    problem "no parasitics read"
}

# In shift mode the kit's clock gates, with SE held at 1, pass no rising edge in OpenSTA, which
# would leave every register behind them untimed. Their SE pins are set to don't-care instead,
# so that the clock passes the gate unconditionally, as it does while shifting.
set gate_enables {}
if {$mode eq "shift"} {
    set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
    set enables [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    set_logic_dc $enables
    foreach pin $enables {
        dict set gate_enables [get_full_name $pin] 1
    }
    puts "flat: $corner $mode SE of [llength $gates] clock gates set to don't-care"
}

# constraints, read from the project's root with the sign-off variables set
set role [dict get {SS slow TT typical FF fast} $corner]
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
    set ::$name $value
    set ::env($name) $value
}
if {$parasitics} {
    set ::clock_tree_built 1
}
cd $root
set top_sdc [expr {[info exists ::env(FLAT_TOP_SDC)] ? $::env(FLAT_TOP_SDC) : "flow/pemba_ceg/pemba_ceg.sdc"}]
set text [captured [list source $top_sdc]]
cd $out
foreach line [warnings $text] {
    problem "$top_sdc: $line"
}
if {$parasitics} {
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The macros have a typical view only, so they get the partition's 10% derate in every corner.
foreach macro $macros {
    set cells [get_lib_cells -quiet */$macro]
    if {![llength $cells]} {
        problem "no Liberty cell $macro"
        continue
    }
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late -cell_delay 1.10 $cells
}

# An arrival asked for in the SDC leaves reduced net models that the SDC's loads don't reach, so
# the parasitics are read again.
if {$parasitics} {
    read_parasitics
    set text [captured {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
            || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        problem "cannot read report_parasitic_annotation"
    } else {
        # A driver whose net reaches no load (dummy clock loads, spare gates, unread macro outputs
        # and unread input ports) has no wire to extract, so only the others count.
        set loaded {}
        set floating 0
        foreach name [split $text "\n"] {
            set name [string trim $name]
            if {$name eq "" || [string match "Found *" $name]} {
                continue
            }
            set pin [get_pins -quiet $name]
            set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
            set loads 0
            if {[llength $net]} {
                set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
            }
            if {$loads} {
                lappend loaded $name
            } else {
                incr floating
            }
        }
        if {$unannotated + $partial != [llength $loaded] + $floating} {
            problem "cannot read the list of $unannotated unannotated drivers"
        }
        puts "flat: $corner $mode $floating unannotated drivers reach no load"
        set file [open $out/unannotated.txt w]
        puts $file $text
        close $file
        if {[llength $loaded] + $partial} {
            problem "[llength $loaded] unannotated drivers with loads (first [lindex $loaded 0]) and $partial partially annotated"
        }
    }
}

# unconstrained endpoints and clocks
# The timer lists an endpoint that only a path exception bounds (the reset synchronizers' first
# stages, behind set_max_delay from an asynchronous port) as unconstrained, so each listed endpoint
# is searched once more for a timed path.
set text [captured {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}]
set file [open $out/check_setup.txt w]
puts $file $text
close $file
set listed {}
set kind ""
foreach line [split $text \n] {
    if {[regexp {^Warning 1521: } $line] && ![llength [warnings $line]]} {
        continue
    } elseif {[regexp {^Warning: There (is|are) (\d+) (.*)\.$} $line -> verb count what]} {
        set kind $what
        if {$kind ni {"unconstrained endpoint" "unconstrained endpoints"}} {
            problem "check_setup: $count $kind"
        }
    } elseif {[regexp {^\s+(\S.*)$} $line -> name]} {
        if {$kind in {"unconstrained endpoint" "unconstrained endpoints"} && ![dict exists $gate_enables $name]} {
            lappend listed $name
        }
    } elseif {[string trim $line] ne ""} {
        problem "check_setup: $line"
    }
}
if {[llength $listed] > 100} {
    problem "[llength $listed] unconstrained endpoints, first [lindex $listed 0]"
} else {
    foreach name $listed {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        set bounded 0
        foreach path [find_timing_paths -to $pin -path_delay min_max -group_path_count 2] {
            if {[$path slack] < 1e20} {
                set bounded 1
            }
        }
        if {$bounded} {
            puts "flat: $corner $mode $name is timed by a path exception alone"
        } else {
            problem "unconstrained endpoint $name"
        }
    }
}

# slack
# Setup is judged at the slow corner, hold at every corner.
set sides [expr {$corner eq "SS" ? {max min} : {min}}]
foreach side $sides {
    set check [dict get {max setup min hold} $side]
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set violating [sta::endpoint_violation_count $side]
    puts "flat: $corner $mode $check worst [ps $worst] ps, total negative [ps $total] ps, $violating endpoints below zero"
    # Release 1.1 keeps floors above zero in func mode (FLAT_SETUP_FLOOR_PS, FLAT_HOLD_FLOOR_PS).
    set floor 0.0
    if {$mode eq "func" && [info exists ::env(FLAT_[string toupper $check]_FLOOR_PS)]} {
        set floor [expr {$::env(FLAT_[string toupper $check]_FLOOR_PS) * 1e-12}]
    }
    if {$worst < $floor} {
        problem "$check slack [ps $worst] ps, below [ps $floor] ps"
    }
    report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 > $out/$check.rpt

    # worst path through each port of the partitions
    set boundary {}
    set buses {}
    foreach partition $partitions {
        foreach pin [get_pins $partition/*] {
            regexp {^[^/]+/([^\[]+)} [get_full_name $pin] -> bus
            if {$bus ne "clk"} {
                lappend boundary $pin
                dict lappend buses $bus $pin
            }
        }
    }
    puts "flat: $corner $mode $check across the partition boundary, worst path through each port"
    foreach bus [lsort [dict keys $buses]] {
        set paths [find_timing_paths -path_delay $side -through [dict get $buses $bus] -group_path_count 1]
        if {![llength $paths]} {
            puts [format "flat:   %-12s no timed path" $bus]
            continue
        }
        set path [lindex $paths 0]
        puts [format "flat:   %-12s %9s ps  %s -> %s" $bus [ps [$path slack]] \
            [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]]
    }
    report_checks -path_delay $side -through $boundary -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $out/${check}_boundary.rpt
}

if {$problems} {
    puts "flat: $corner $mode FAIL, $problems problems"
    exit 1
}
puts "flat: $corner $mode PASS"
exit 0
