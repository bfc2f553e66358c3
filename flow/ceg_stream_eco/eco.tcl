# PAM4 value mode, patched into the routed ceg_stream database
#
# No tool computes a functional patch, so the new logic is built here cell by cell and found by
# register name. The D logic of the new mode registers is a copy of that of their rate-test twins,
# with the data and feedback inputs moved to the new registers. Every image register gets a NAND2
# and an AND2 in front of its D pin.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_eco_start.odb 5_3_eco_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set vt [string map {RVT R LVT L SLVT SL} [lindex $::env(ASAP7_USE_VT) 0]]

# start state, for the placement lock and the count of touched instances
set start_insts [$block getInsts]
set added {}
set rewired {}

proc eco_error {message} {
    error "eco.tcl: $message"
}

# registers by name, without the escapes and the cell-type suffix that synthesis appends
set registers [dict create]
foreach inst $start_insts {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set name [regsub {\$_[A-Z0-9_]+$} [string map {\\ {}} [$inst getName]] {}]
        dict set registers $name $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        eco_error "no register $name"
    }
    return [dict get $::registers $name]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                eco_error "[$inst getName] drives no net"
            }
            return $net
        }
    }
    eco_error "[$inst getName] has no output"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        eco_error "[$inst getName]/$pin is on no net"
    }
    return $net
}

# new cells and nets
set serial 0
proc new_net {} {
    return [odb::dbNet_create $::block "eco_pam4_net_[incr ::serial]"]
}

proc new_cell {master_name name location} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        eco_error "no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    return $inst
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend ::rewired [[$iterm getNet] getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::rewired [$net getName]
}

# A gate of the given function: a spare of that master from the list, else a new cell.
set spares [dict create]
foreach inst $start_insts {
    if {[regexp {^spare_(west|south)_\d+$} [$inst getName]]} {
        dict lappend spares [[$inst getMaster] getName] $inst
    }
}
set spares_used {}

set gates {
    inv   {INVx2   {A}}
    nand2 {NAND2x1 {A B}}
    nand3 {NAND3x1 {A B C}}
    and2  {AND2x2  {A B}}
    nor2  {NOR2x1  {A B}}
    or2   {OR2x2   {A B}}
    or3   {OR3x1   {A B C}}
    ao21  {AO21x1  {A1 A2 B}}
    ao22  {AO22x1  {A1 A2 B1 B2}}
    aoi22 {AOI22x1 {A1 A2 B1 B2}}
}

proc gate {function inputs location} {
    lassign [dict get $::gates $function] master_name pins
    set master_name ${master_name}_ASAP7_75t_$::vt
    set output Y
    if {[dict exists $::spares $master_name] && [llength [dict get $::spares $master_name]]} {
        set candidates [dict get $::spares $master_name]
        set best 0
        set best_distance {}
        foreach candidate $candidates index [lsearch -all $candidates *] {
            lassign [$candidate getLocation] x y
            set distance [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
            if {$best_distance eq {} || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        # a spare more than 12 um away costs more wire than a new cell
        if {$best_distance < 12 * $::dbu} {
            set inst [lindex $candidates $best]
            dict set ::spares $master_name [lreplace $candidates $best $best]
            $inst setDoNotTouch 0
            lappend ::spares_used $inst
        } else {
            set inst [new_cell $master_name "eco_pam4_[incr ::serial]" $location]
        }
    } else {
        set inst [new_cell $master_name "eco_pam4_[incr ::serial]" $location]
    }
    foreach pin $pins net $inputs {
        connect $inst $pin $net
    }
    set net [new_net]
    connect $inst $output $net
    return $net
}

# Copy of the D logic of register reference into register target. Cells that depend on a
# substituted net are copied, with those nets replaced; cells that don't are shared.
proc copy_d_logic {reference target substitutions} {
    set d_net [pin_net $reference D]
    set location [$target getLocation]

    # fan-in cone down to registers, macros and ports
    set cone {}
    set queue [list $d_net]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match SDFH* [$master getName]]} {
            continue
        }
        lappend cone $inst
        if {[llength $cone] > 400} {
            eco_error "D logic of [$reference getName] is over 400 cells"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }

    # cells that depend on a substituted net
    set replaced [dict create]
    foreach {old new} $substitutions {
        dict set replaced [$old getName] $new
    }
    set dependent [dict create]
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst $cone {
            if {[dict exists $dependent [$inst getName]]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isInputSignal] && $net ne "NULL"} {
                    set name [$net getName]
                    set driver [$net getFirstOutput]
                    if {[dict exists $replaced $name] ||
                        ($driver ne "NULL" && [dict exists $dependent [[$driver getInst] getName]])} {
                        dict set dependent [$inst getName] $inst
                        set changed 1
                        break
                    }
                }
            }
        }
    }

    # copies, outputs first so that inputs can find them
    set copies [dict create]
    dict for {name inst} $dependent {
        set copy [new_cell [[$inst getMaster] getName] "eco_pam4_[incr ::serial]" $location]
        dict set copies $name $copy
        set net [new_net]
        connect $copy [[[[output_net $inst] getFirstOutput] getMTerm] getName] $net
        dict set replaced [[output_net $inst] getName] $net
    }
    dict for {name inst} $dependent {
        set copy [dict get $copies $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL"} {
                set pin [[$iterm getMTerm] getName]
                if {[dict exists $replaced [$net getName]]} {
                    connect $copy $pin [dict get $replaced [$net getName]]
                } else {
                    connect $copy $pin $net
                }
            }
        }
    }

    if {![dict exists $replaced [$d_net getName]]} {
        eco_error "D of [$reference getName] does not depend on the substituted nets"
    }
    connect $target D [dict get $replaced [$d_net getName]]
    puts "eco.tcl: [$target getName] takes a copy of [dict size $dependent] cells of [$reference getName]"
}

# A new scan register beside its twin's clock and scan enable, at the given place.
proc new_register {name twin location} {
    set master_name SDFHx1_ASAP7_75t_$::vt
    set inst [new_cell $master_name $name $location]
    connect $inst CLK [pin_net $twin CLK]
    connect $inst SE [pin_net $twin SE]
    set net [new_net]
    connect $inst QN $net
    return $inst
}

# Hold at FF, from the frozen parasitics. Rerouting around the new cells moves clock wires too, and
# in a first ECO run that took up to 1.3 ps from the writer's capture of map_data, whose margin at
# the freeze was 4.6 ps. Register-to-register endpoints within 7 ps therefore get a delay buffer.
foreach scene {slow fast} {
    read_spef -corner $scene $::env(RESULTS_DIR)/5_3_eco_start.spef
}
set hold_ends {}
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max 7.0] {
    set end [get_property $path endpoint]
    if {![$end is_top_level_port] && ![[get_property $path startpoint] is_top_level_port]} {
        lappend hold_ends [list [sta::sta_to_db_inst [$end instance]] [get_property $end lib_pin_name]]
    }
}
puts "eco.tcl: [llength $hold_ends] endpoints within 7 ps of a hold miss at FF"

# Fill goes, to make room, and returns after placement. A filler that returns to an old one's place
# takes its name, so that only the fill around the new cells changes.
set old_fill [dict create]
foreach inst $start_insts {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        dict set old_fill [list [[$inst getMaster] getName] {*}[$inst getLocation]] [$inst getName]
    }
}
remove_fillers
set start_insts [$block getInsts]
global_route -start_incremental

# place of the mode registers: the reserved area west of the FIFO macro, which the west spares mark
set west_x {}
set west_y {}
foreach inst $start_insts {
    if {[regexp {^spare_west_\d+$} [$inst getName]]} {
        lappend west_x [lindex [$inst getLocation] 0]
        lappend west_y [lindex [$inst getLocation] 1]
    }
}
if {![llength $west_x]} {
    eco_error "no west spares"
}
set west [list [expr {int([tcl::mathfunc::min {*}$west_x])}] [expr {int([tcl::mathfunc::min {*}$west_y])}]]
proc west_place {index} {
    return [list [expr {[lindex $::west 0] + ($index % 4) * 2 * $::dbu}] \
        [expr {[lindex $::west 1] + ($index / 4) * 2 * $::dbu}]]
}

# mode registers
set ctrl_rate_test [register u_regs.ctrl_rate_test]
set rate_mode [register u_output.rate_mode]
# ctrl_pam4 and its write logic stand beside ctrl_rate_test, whose inputs they share
lassign [$ctrl_rate_test getLocation] ctrl_x ctrl_y
set ctrl_pam4 [new_register "u_regs.ctrl_pam4\$_SDFFE_PN0P_" $ctrl_rate_test [list $ctrl_x [expr {$ctrl_y + 1080}]]]
set history {}
for {set k 0} {$k < 5} {incr k} {
    lappend history [new_register "u_output.pam4_history\\\[$k\\\]\$_DFF_P_" \
        [register "u_output.rate_history\[$k\]"] [west_place [expr {$k + 1}]]]
}
set pam4_mode [new_register "u_output.pam4_mode\$_SDFFE_PN0P_" $rate_mode [west_place 6]]
set pam4_c [new_register "u_output.pam4_c\$_DFF_P_" $rate_mode [west_place 7]]

copy_d_logic $ctrl_rate_test $ctrl_pam4 [list \
    [pin_net [register "u_regs.request_data\[1\]"] QN] [pin_net [register "u_regs.request_data\[2\]"] QN] \
    [pin_net $ctrl_rate_test QN] [pin_net $ctrl_pam4 QN]]
copy_d_logic [register "u_output.rate_history\[0\]"] [lindex $history 0] [list \
    [pin_net $ctrl_rate_test QN] [pin_net $ctrl_pam4 QN]]
for {set k 1} {$k < 5} {incr k} {
    copy_d_logic [register "u_output.rate_history\[$k\]"] [lindex $history $k] [list \
        [pin_net [register "u_output.rate_history\[[expr {$k - 1}]\]"] QN] [pin_net [lindex $history [expr {$k - 1}]] QN]]
}
copy_d_logic $rate_mode $pam4_mode [list \
    [pin_net [register "u_output.rate_history\[0\]"] QN] [pin_net [lindex $history 0] QN] \
    [pin_net [register "u_output.rate_history\[4\]"] QN] [pin_net [lindex $history 4] QN] \
    [pin_net $rate_mode QN] [pin_net $pam4_mode QN]]

# pam4_c takes pam4_mode, one stage later
connect $pam4_c D [gate inv [list [pin_net $pam4_mode QN]] [west_place 8]]

# held beat mode, loaded with held_flags
set held_pam4 [new_register "u_output.held_pam4\$_DFFE_PP_" $rate_mode [west_place 9]]
set new_beat_low [pin_net [register u_output.new_beat_c] QN]
set new_beat_high [gate inv [list $new_beat_low] [west_place 10]]
set pam4_low [pin_net $pam4_c QN]
set held_low [pin_net $held_pam4 QN]
connect $held_pam4 D [gate aoi22 [list $new_beat_high $pam4_low $new_beat_low $held_low] [west_place 11]]

# Lanes 4g to 4g+3 of a word at offset 1 to 7 - g lie in the held beat. The select of group g is
# offset_c != 0 and offset_c <= 7 - g.
set offset_low {}
for {set k 0} {$k < 3} {incr k} {
    lappend offset_low [pin_net [register "u_output.offset_c\[$k\]"] QN]
}
lassign $offset_low offset0 offset1 offset2
set nonzero [gate nand3 $offset_low [west_place 12]]
set selects [list \
    $nonzero \
    [gate and2 [list $nonzero [gate or3 $offset_low [west_place 13]]] [west_place 13]] \
    [gate and2 [list $nonzero [gate or2 [list $offset2 $offset1] [west_place 14]]] [west_place 14]] \
    [gate and2 [list $nonzero [gate ao21 [list $offset1 $offset0 $offset2] [west_place 15]]] [west_place 15]] \
    [gate and2 [list $nonzero $offset2] [west_place 16]]]

# group modes in both polarities
set modes {}
set modes_low {}
foreach select $selects group {0 1 2 3 4} {
    set place [west_place [expr {17 + $group}]]
    set select_low [gate inv [list $select] $place]
    lappend modes [gate aoi22 [list $select $held_low $select_low $pam4_low] $place]
    lappend modes_low [gate ao22 [list $select $held_low $select_low $pam4_low] $place]
}

# lane masks: m1 keeps the high bit of a group 11 (r[0] = 1), m0 the low bit
set lanes 20
set patched 0
for {set lane 0} {$lane < $lanes} {incr lane} {
    set bit [expr {12 * $lane}]
    set draw [register "u_prng.g_value\[[expr {$bit / 64}]\].u_generator.state\[[expr {$bit % 64}]\]"]
    set draw_low [pin_net $draw QN]
    set first [register "u_output.img_data\[[expr {10 * $lane}]\]"]
    set lane_place [$first getLocation]
    set mode [lindex $modes [expr {$lane / 4}]]
    set mode_low [lindex $modes_low [expr {$lane / 4}]]
    set keep_high [gate nor2 [list $mode_low $draw_low] $lane_place]
    set keep_low [gate and2 [list $mode $draw_low] $lane_place]

    # groups
    for {set group 0} {$group < 5} {incr group} {
        set low [register "u_output.img_data\[[expr {10 * $lane + 2 * $group}]\]"]
        set high [register "u_output.img_data\[[expr {10 * $lane + 2 * $group + 1}]\]"]
        set low_d [pin_net $low D]
        set high_d [pin_net $high D]
        set low_new [gate and2 [list $low_d [gate nand2 [list $keep_high $high_d] [$low getLocation]]] [$low getLocation]]
        set high_new [gate and2 [list $high_d [gate nand2 [list $keep_low $low_d] [$high getLocation]]] [$high getLocation]]
        connect $low D $low_new
        connect $high D $high_new
        incr patched 2
    }
}
puts "eco.tcl: $patched image registers patched"

# CTRL read-back, bit 2 of word 0
# The select gate stands at decode_word[0], because local_data[2] is 76 um away and that much more
# wire on the decode net broke the slew limit.
set local_bit [register "u_regs.local_data\[2\]"]
set decode_word [register "u_regs.decode_word\[0\]"]
set select [gate nor2 [list [pin_net $decode_word QN] [pin_net $ctrl_pam4 QN]] [$decode_word getLocation]]
connect $local_bit D [gate or2 [list [pin_net $local_bit D] $select] [$local_bit getLocation]]

# Scan: the new registers go into the chain just ahead of rate_mode. They stand a few um apart, and
# at placement the shift path into pam4_mode missed hold at FF by 8 ps, so every link from a new
# register takes the delay of two of the buffers that hold repair used in the frozen flow.
set chain_net [pin_net $rate_mode SI]
set links 0
foreach flop [concat [list $ctrl_pam4] $history [list $pam4_mode $pam4_c $held_pam4]] {
    connect $flop SI $chain_net
    set chain_net [pin_net $flop QN]
    set place [$flop getLocation]
    for {set stage 0} {$stage < 2} {incr stage} {
        set buffer [new_cell BUFx2_ASAP7_75t_R "eco_pam4_hold_[incr links]" $place]
        connect $buffer A $chain_net
        set chain_net [new_net]
        connect $buffer Y $chain_net
    }
}
connect $rate_mode SI $chain_net

# delay buffers of the endpoints near a hold miss
foreach end $hold_ends {
    lassign $end flop pin
    set buffer [new_cell BUFx2_ASAP7_75t_R "eco_pam4_hold_[incr links]" [$flop getLocation]]
    connect $buffer A [pin_net $flop $pin]
    set net [new_net]
    connect $buffer Y $net
    connect $flop $pin $net
}

puts "eco.tcl: [llength $added] cells added, [llength $spares_used] spare gates used"

# placement: only the new cells move
set locked {}
foreach inst $start_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# timing of the new paths before routing
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -slack_max 15 -group_path_count 40 -format end
report_checks -path_delay max -slack_max 60 -group_path_count 40 -format end

# routing of every net whose pins changed
set nets [lsort -unique $rewired]
foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco.tcl: [llength $nets] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -verbose 1
check_antennas

filler_placement $::env(FILL_CELLS)
check_placement
set fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fill $inst
        $inst rename "eco_fill_[incr serial]"
    }
}
set fill_kept 0
set fill_new 0
foreach inst $fill {
    set key [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $old_fill $key]} {
        $inst rename [dict get $old_fill $key]
        dict unset old_fill $key
        incr fill_kept
    } else {
        incr fill_new
    }
}
puts "eco.tcl: $fill_kept fillers back in place, [dict size $old_fill] gone, $fill_new new"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
