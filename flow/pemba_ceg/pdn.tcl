# pemba_ceg power grid on M1 to M7, with the supply pins on the M7 straps

source $::env(TOP_FLOW_DIR)/load.tcl
load_stage 2_1_floorplan

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The M7 straps run over the partitions as well as the spine. The pin placement reads the M5 and
# M7 straps and keeps its pins off them.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps are cut over the partitions, so their pitch and offset put the outer pairs just
# inside the spine's rows at both edges. With a pitch of 10.752 um the west column was fed from
# 9 um away and dropped 13 mV under the transmit bands.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 11.28 -offset 6.54
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The M7 straps come in pairs, VSS west of VDD. Sign-off's grid model loads a partition at the
# middle of each of its M6 supply pins, and with the nearest strap 3 to 7 um away the M6 pin
# between them read 13.6 mV of drop. A pair therefore stands over the middle of every partition,
# at a pitch that divides the distance between the west and east copies' middles.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc middle_x {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set west_middle [middle_x u_stream0]
set east_middle [middle_x u_stream2]
set m7_width [expr {round(0.288 * $dbu)}]
set m7_pitch 0
foreach count {18 19 17 20 16} {
    if {($east_middle - $west_middle) % $count == 0} {
        set m7_pitch [expr {($east_middle - $west_middle) / $count}]
        break
    }
}
if {!$m7_pitch} {
    error "pdn.tcl: no M7 pitch near 11 um divides [expr {$east_middle - $west_middle}] DBU"
}
set core_x0 [[$block getCoreArea] xMin]
set m7_offset [expr {($west_middle - $core_x0 - 3 * $m7_width / 2) % $m7_pitch}]
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.288 -pitch [expr {$m7_pitch / double($dbu)}] \
    -offset [expr {$m7_offset / double($dbu)}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's stock V6 arrays put cuts 34 nm apart, under the deck's 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# partitions
# Each partition's supply pins are its M6 straps, which the M7 straps cross.
define_pdn_grid -name streams -voltage_domains CORE -macro -cells ceg_stream -orient {R0 MY} \
    -halo {0 0 0 0}
add_pdn_connect -grid streams -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Each partition's middle must lie between the two straps of a pair, give or take the snap to
# the manufacturing grid.
foreach name {u_stream0 u_stream1 u_stream2 u_stream3} {
    set middle [middle_x $name]
    foreach net_name {VDD VSS} {
        set nearest {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $middle)}]
                    if {$nearest eq "" || $distance < $nearest} {
                        set nearest $distance
                    }
                }
            }
        }
        if {$nearest eq "" || $nearest > 3 * $m7_width / 2} {
            error "pdn.tcl: the nearest M7 $net_name strap is [expr {$nearest eq "" ? "missing" : $nearest / double($dbu)}] um from the middle of $name"
        }
        puts [format "pdn.tcl: M7 %s strap %.3f um from the middle of %s" $net_name [expr {$nearest / double($dbu)}] $name]
    }
}
write_stage 2_2_pdn
