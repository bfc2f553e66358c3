# Clock arrivals at the spine's registers and at the partitions' clock pins, per corner

set stream_instances {u_stream0 u_stream1 u_stream2 u_stream3}
set view_codes {slow ss fast ff}

# Early and late arrival of the rising clock at a pin, in ps, at one corner
proc clock_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        set found {}
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]
                    && $scene eq $corner && $clock eq "clk"} {
                set time [sta::time_sta_ui [$path arrival]]
                set found [expr {$found eq "" ? $time : ($side eq "min" ? min($found, $time) : max($found, $time))}]
            }
        }
        $paths finish
        if {$found eq ""} {
            error "clock_taps.tcl: no clk arrival at [get_full_name $pin] at $corner"
        }
        lappend times $found
    }
    return $times
}

# Earliest and latest arrival at the spine's clk registers, the mean of each register's midpoint
# between early and late, their count, and the spread of the midpoints (the skew)
proc spine_arrivals {corner} {
    sta::worst_slack_cmd max
    set early {}
    set late {}
    set middles {}
    foreach pin [get_pins -hierarchical */CLK] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            continue
        }
        if {[catch {clock_arrival $pin $corner} times]} {
            continue
        }
        lassign $times low high
        lappend early $low
        lappend late $high
        lappend middles [expr {($low + $high) / 2.0}]
    }
    if {![llength $middles]} {
        error "clock_taps.tcl: no spine register on clk"
    }
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
        [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] [llength $middles] \
        [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]]
}

# The partition's insertion delay at its clock pin, the midpoint of its view's shortest and
# longest rising clock tree path
proc stream_insertion {code} {
    set file [open $::env(VIEWS_DIR)/ceg_stream_$code.lib]
    set text [read $file]
    close $file
    set found {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern "timing_type : $type;\\s*cell_rise\\(\[^)\]*\\) \[\{\]\\s*values\\(\"(\[-0-9.eE\]+)\"\\)"
        if {![regexp $pattern $text -> value]} {
            error "clock_taps.tcl: no $type in ceg_stream_$code.lib"
        }
        lappend found $value
    }
    return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}

# How much later each partition pin should see the clock, per corner, so that the partition's
# registers see it with the spine's: {corner error ...}
proc tap_errors {name} {
    global view_codes
    set errors {}
    set pin [get_pins $name/clk]
    foreach {corner code} $view_codes {
        set spine_mean [lindex [spine_arrivals $corner] 2]
        lassign [clock_arrival $pin $corner] low high
        lappend errors $corner [expr {$spine_mean - [stream_insertion $code] - ($low + $high) / 2.0}]
    }
    return $errors
}

proc worst_error {errors} {
    set worst 0
    foreach {corner error} $errors {
        set worst [expr {max($worst, abs($error))}]
    }
    return $worst
}

# Skew and insertion at the spine's registers and at the partitions' pins
proc report_clock_taps {channel} {
    global stream_instances view_codes
    foreach {corner code} $view_codes {
        lassign [spine_arrivals $corner] early late mean count skew
        puts $channel [format "%s: spine registers on clk %d, arrival %.1f (early) to %.1f ps (late), mean %.1f ps, skew %.1f ps" \
            $corner $count $early $late $mean $skew]
        set insertion [stream_insertion $code]
        foreach name $stream_instances {
            lassign [clock_arrival [get_pins $name/clk] $corner] low high
            puts $channel [format "%s: %s/clk arrival %.1f to %.1f ps, plus insertion %.1f ps gives %.1f ps, %+.1f ps from the spine mean" \
                $corner $name $low $high $insertion [expr {($low + $high) / 2.0 + $insertion}] \
                [expr {($low + $high) / 2.0 + $insertion - $mean}]]
        }
    }
}
