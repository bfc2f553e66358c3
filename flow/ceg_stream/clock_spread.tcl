# Clock arrival at the registers for each corner, macros and clock gates aside, as lines of text

source /opt/signoff/sdc.tcl

proc register_clock_spread {clock} {
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        dict for {corner time} $corners {
            dict lappend times $corner [sta::time_sta_ui $time]
        }
    }
    set lines {}
    dict for {corner values} $times {
        set values [lsort -real $values]
        lappend lines [format "%s: %d registers, clock arrival %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
            $corner [llength $values] [lindex $values 0] [lindex $values end] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {[lindex $values end] - [lindex $values 0]}]]
    }
    return $lines
}
