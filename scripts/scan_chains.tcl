# Scan chains of one level traced through its database, with its netlist and port list for the
# shift simulation. A chain that breaks or forks is written as broken and stops nothing here, so
# that the simulation still shows what the chain does.

set block [ord::get_db_block]
set top [$block getName]

# netlist
set ::env(NETLIST_FILE) $::env(SCAN_NETLIST)
source [file join [file dirname [info script]] write_netlist.tcl]

# ports
set ports [open $::env(SCAN_PORTS) w]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        puts $ports "[string tolower [$bterm getIoType]] [$bterm getName]"
    }
}
close $ports

# chains of the partition, when this level instantiates it
set block_chains {}
if {[info exists ::env(SCAN_BLOCK_CHAINS)] && $::env(SCAN_BLOCK_CHAINS) ne ""} {
    set lines [open $::env(SCAN_BLOCK_CHAINS)]
    while {[gets $lines line] >= 0} {
        if {[lindex $line 0] eq "chain" && [lindex $line 2] eq "flops"} {
            dict set block_chains [lindex $line 1] [list [lindex $line 3] [lindex $line 5]]
        } elseif {[lindex $line 0] eq "design"} {
            set block_master [lindex $line 1]
        }
    }
    close $lines
}

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# Loads that continue a chain, reached from a net through buffers and inverters, as
# {kind inversions object index}: a scan flop's SI, a partition's scan_in pin or a scan_out port.
proc chain_loads {net} {
    global block_master
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry current inversions
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst]} {
                if {$pin eq "SI"} {
                    lappend found [list flop $inversions $inst {}]
                }
            } elseif {[regexp {^(BUF|HB)} $master] || [regexp {^INV} $master]} {
                set output [$inst findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$inversions + [string match INV* $master]}]]
                }
            } elseif {[info exists block_master] && $master eq $block_master} {
                if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                    lappend found [list block $inversions $inst $index]
                }
            }
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
                lappend found [list port $inversions $bterm $index]
            }
        }
    }
    return $found
}

proc chain_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        return NULL
    }
    return [$bterm getNet]
}

# trace
set chains [open $::env(SCAN_CHAINS) w]
puts $chains "design $top"
set on_chains {}
set index 0
while {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {
    set net [chain_port "scan_in\[$index\]"]
    set flops 0
    set inversions 0
    set first ""
    set last "scan_in\[$index\]"
    set broken ""
    while {$broken eq ""} {
        if {$net eq "NULL"} {
            set broken "no net after $last"
            break
        }
        set loads [chain_loads $net]
        if {[llength $loads] == 0} {
            set broken "after $last, no scan input on net [$net getName] or behind its buffers"
            break
        }
        if {[llength $loads] > 1} {
            set broken "after $last, [llength $loads] scan inputs on net [$net getName] and behind its buffers"
            break
        }
        lassign [lindex $loads 0] kind through object pin_index
        incr inversions $through
        if {$kind eq "port"} {
            if {$pin_index != $index} {
                set broken "ends at scan_out\[$pin_index\]"
            }
            break
        } elseif {$kind eq "flop"} {
            set name [$object getName]
            if {[dict exists $on_chains $name]} {
                set broken "reaches $name a second time"
                break
            }
            dict set on_chains $name $index
            incr flops
            # QN
            incr inversions
            if {$first eq ""} {
                set first $name
            }
            set last $name
            set net [[$object findITerm QN] getNet]
        } else {
            if {![dict exists $block_chains $pin_index]} {
                set broken "no chain $pin_index in [$object getName]"
                break
            }
            lassign [dict get $block_chains $pin_index] block_flops block_inversions
            incr flops $block_flops
            incr inversions $block_inversions
            set name "[$object getName]/scan_in\[$pin_index\]"
            if {[dict exists $on_chains $name]} {
                set broken "reaches $name a second time"
                break
            }
            dict set on_chains $name $index
            if {$first eq ""} {
                set first $name
            }
            set last "[$object getName]/scan_out\[$pin_index\]"
            set net [[$object findITerm "scan_out\[$pin_index\]"] getNet]
        }
    }
    if {$broken eq ""} {
        puts $chains "chain $index flops $flops inversions $inversions first $first last $last"
    } else {
        puts $chains "chain $index broken {$broken} flops $flops"
    }
    incr index
}

# flops left off every chain
set scan_flops 0
set off_chains {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst]} {
        incr scan_flops
        if {![dict exists $on_chains [$inst getName]]} {
            lappend off_chains [$inst getName]
        }
    } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
        lappend plain_flops "[$inst getName] ($master)"
    }
}
puts $chains "scan_flops $scan_flops"
puts $chains "off_chains [llength $off_chains] {[lrange $off_chains 0 9]}"
puts $chains "plain_flops [llength $plain_flops] {[lrange $plain_flops 0 9]}"
close $chains
puts "scan_chains.tcl: $index chains, $scan_flops scan flops in $top"
