# Each DFFHQN becomes the SDFH of its drive and threshold voltage, with SE on scan_en.
# ORFS's scan_replace fails on asap7, hence this pass on the database. SDFH gives QN = !D while SE
# is low, as DFFHQN does, so the functional netlist keeps its polarity. SI stays open until the
# chains are stitched after global placement.

source $::env(COMMON_FLOW_DIR)/scan_util.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_swap.tcl: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set scan_enable [port_net scan_en]
set swapped 0
set kept {}

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
        if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} {
            lappend kept "[$inst getName] ($master_name)"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan_swap.tcl: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
    }

    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}

if {[llength $kept]} {
    error "scan_swap.tcl: flip-flops without a scan twin: [join [lrange $kept 0 9] {, }]"
}
puts "scan_swap.tcl: $swapped flip-flops swapped to SDFH"

# Clock gates must pass the clock while shifting, so a test enable tied low joins scan_en.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net ne "NULL" && [scan::source_through_buffers $net] eq [list port scan_en]} {
        continue
    }
    set tie [expr {$net eq "NULL" ? "NULL" : [scan::driver $net]}]
    if {$tie eq "NULL" || ![string match TIELO* [[[$tie getInst] getMaster] getName]]} {
        error "scan_swap.tcl: clock gate [$inst getName] has SE on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    scan::remove_if_unloaded [$tie getInst]
    incr gates
}
puts "scan_swap.tcl: $gates clock gates take scan_en on SE"
