# ceg_stream_lp before the clock tree

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M4 to M6, and M5
# (19 ohm/um) is the closer estimate.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# macro clock gates
# The tree builder would put the gates of the macro clocks on the tree of the other clock gates,
# clocked well before the flops, and hold repair would then buffer every macro input. Their clock
# pins stay open through the tree and join the register tree afterwards, one level up.
set ::macro_gate_pins {}
foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set macro_loads 0
    foreach iterm [$gated getITerms] {
        incr macro_loads [[[$iterm getInst] getMaster] isBlock]
    }
    if {!$macro_loads} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    lappend ::macro_gate_pins [list $clock_pin [[$clock_pin getNet] getName]]
    $clock_pin disconnect
}
if {[llength $::macro_gate_pins] != 6} {
    error "cts_pre.tcl: [llength $::macro_gate_pins] macro clock gates, expected 6"
}
puts "cts_pre.tcl: [llength $::macro_gate_pins] macro clock gates set aside"

# receive flops
# The 400 receive flops get leaf buffers of their own after the tree is built, so that their
# clock arrival can be set apart from the rest (the receive skew group). STREAM_RX_TAP_LEVELS of 0
# leaves them on the tree.
set ::receive_clock_pins {}
foreach inst [expr {$::env(STREAM_RX_TAP_LEVELS) > 0 ? [$block getInsts] : {}}] {
    if {![regexp {^u_rx\.rx_out_data} [$inst getName]] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    lappend ::receive_clock_pins [list $clock_pin [[$clock_pin getNet] getName]]
    $clock_pin disconnect
}
if {$::env(STREAM_RX_TAP_LEVELS) > 0 && [llength $::receive_clock_pins] != 400} {
    error "cts_pre.tcl: [llength $::receive_clock_pins] receive flops, expected 400"
}
puts "cts_pre.tcl: [llength $::receive_clock_pins] receive flops set aside"
