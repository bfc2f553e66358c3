# Netlist queries and edits shared by the scan passes

namespace eval scan {
    proc is_scan_flop {inst} {
        return [string match SDFH* [[$inst getMaster] getName]]
    }

    proc is_flop {inst} {
        return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
    }

    proc driver {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
        return NULL
    }

    # The input port behind a clock pin, through buffers, inverters and clock gates.
    proc clock_root {inst} {
        set net [[$inst findITerm CLK] getNet]
        for {set depth 0} {$depth < 64} {incr depth} {
            if {$net eq "NULL"} {
                return "unknown: [$inst getName] has an open clock"
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [$bterm getName]
                }
            }
            set source [driver $net]
            if {$source eq "NULL"} {
                return "unknown: [$net getName] has no driver"
            }
            set cell [$source getInst]
            set master_name [[$cell getMaster] getName]
            if {[regexp {^(BUF|INV)} $master_name]} {
                set net [[$cell findITerm A] getNet]
            } elseif {[string match ICG* $master_name]} {
                set net [[$cell findITerm CLK] getNet]
            } else {
                return "unknown: $master_name drives [$net getName]"
            }
        }
        return "unknown: clock path too deep at [$inst getName]"
    }

    # Loads of a net through buffers and inverters, as {pin name} for cells and {port name} for ports.
    proc loads_through_buffers {net} {
        set loads {}
        set queue [list $net]
        while {[llength $queue]} {
            set queue [lassign $queue current]
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set cell [$iterm getInst]
                if {[regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
                    set next [[$cell findITerm Y] getNet]
                    if {$next ne "NULL"} {
                        lappend queue $next
                    }
                } else {
                    lappend loads [list [[$iterm getMTerm] getName] [$cell getName]]
                }
            }
            foreach bterm [$current getBTerms] {
                lappend loads [list port [$bterm getName]]
            }
        }
        return $loads
    }

    # The source of a net behind buffers and inverters: a port name, a flop, or another cell.
    proc source_through_buffers {net} {
        for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [list port [$bterm getName]]
                }
            }
            set source [driver $net]
            if {$source eq "NULL"} {
                return [list none {}]
            }
            set cell [$source getInst]
            if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
                return [list cell $cell]
            }
            set net [[$cell findITerm A] getNet]
        }
        return [list none {}]
    }

    # First stage of a synchronizer: named in SCAN_SYNCHRONIZERS, or a flop fed by an input port or
    # by a flop on another clock whose output feeds one flop's D and nothing else.
    proc is_synchronizer_first_stage {inst} {
        if {[info exists ::env(SCAN_SYNCHRONIZERS)]} {
            foreach pattern $::env(SCAN_SYNCHRONIZERS) {
                if {[string match $pattern [$inst getName]]} {
                    return 1
                }
            }
        }
        set data [[$inst findITerm D] getNet]
        if {$data eq "NULL"} {
            return 0
        }
        lassign [source_through_buffers $data] kind source
        if {$kind eq "cell"} {
            if {![is_flop $source] || [clock_root $source] eq [clock_root $inst]} {
                return 0
            }
        } elseif {$kind ne "port"} {
            return 0
        }
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} {
            return 0
        }
        set data_loads 0
        set other_loads 0
        foreach load [loads_through_buffers $output] {
            switch [lindex $load 0] {
                D {incr data_loads}
                SI {}
                default {incr other_loads}
            }
        }
        return [expr {$data_loads == 1 && $other_loads == 0}]
    }

    proc net_name {name} {
        return [string map {[ _ ] {}} $name]
    }

    proc buffer_master {} {
        set name BUFx2_ASAP7_75t_R
        if {[info exists ::env(SCAN_BUFFER_CELL)]} {
            set name $::env(SCAN_BUFFER_CELL)
        }
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "scan_util.tcl: no buffer $name"
        }
        return $master
    }

    proc place_at_port {inst bterm} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set core [[ord::get_db_block] getCoreArea]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }

    # The net that a chain starts from: the output of the port's input buffer, which is added
    # where the port has none.
    proc input_net {port} {
        set block [ord::get_db_block]
        set bterm [$block findBTerm $port]
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $port]
            $bterm connect $net
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            set buffer [[lindex $loads 0] getInst]
            set output [[$buffer findITerm Y] getNet]
            if {$output eq "NULL"} {
                set output [odb::dbNet_create $block [net_name ${port}_scan]]
                [$buffer findITerm Y] connect $output
            }
            return $output
        }
        if {[llength $loads]} {
            error "scan_util.tcl: $port already drives [llength $loads] pins"
        }
        set buffer [odb::dbInst_create $block [buffer_master] [net_name ${port}_scan_buffer]]
        place_at_port $buffer $bterm
        [$buffer findITerm A] connect $net
        set output [odb::dbNet_create $block [net_name ${port}_scan]]
        [$buffer findITerm Y] connect $output
        return $output
    }

    proc output_net {flop} {
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
            $output connect $net
        }
        return $net
    }

    proc remove_if_unloaded {cell} {
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                return
            }
        }
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $cell
    }

    # Drive a chain's output port from the last flop, through the port's output buffer. The RTL
    # ties the port low, and the tie cell goes once nothing else uses it.
    proc drive_output {port net} {
        set block [ord::get_db_block]
        set bterm [$block findBTerm $port]
        set old [$bterm getNet]
        set source [expr {$old eq "NULL" ? "NULL" : [driver $old]}]
        if {$source ne "NULL" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
            set buffer [$source getInst]
            set input [$buffer findITerm A]
            set tied [$input getNet]
            $input disconnect
            $input connect $net
            if {$tied ne "NULL"} {
                set tie [driver $tied]
                if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
                    remove_if_unloaded [$tie getInst]
                }
            }
            return
        }
        if {$source ne "NULL" && ![string match TIE* [[[$source getInst] getMaster] getName]]} {
            error "scan_util.tcl: $port is driven by [[$source getInst] getName], not a tie cell"
        }
        if {$old ne "NULL"} {
            $bterm disconnect
            if {$source ne "NULL"} {
                remove_if_unloaded [$source getInst]
            }
        }
        set buffer [odb::dbInst_create $block [buffer_master] [net_name ${port}_scan_buffer]]
        place_at_port $buffer $bterm
        [$buffer findITerm A] connect $net
        set port_net [odb::dbNet_create $block [net_name ${port}_scan]]
        [$buffer findITerm Y] connect $port_net
        $bterm connect $port_net
    }
}
