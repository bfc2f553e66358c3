# ceg_stream before the clock tree

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M4 to M6, and M5
# (19 ohm/um) is the closer estimate.
set_wire_rc -clock -layer M5

# The tree builder would put the macros on a tree of their own, clocked well before the flops, and
# hold repair would then buffer every macro input. Their clock pins stay open through the tree and
# join the register tree afterwards.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        if {[sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} {
            lappend ::macro_clock_pins [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}
if {[llength $::macro_clock_pins] != 6} {
    error "cts_pre.tcl: [llength $::macro_clock_pins] macro clock pins, expected 6"
}
puts "cts_pre.tcl: [llength $::macro_clock_pins] macro clock pins set aside"
