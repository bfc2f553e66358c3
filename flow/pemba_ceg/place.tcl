# pemba_ceg placement: port buffers, placement regions, global placement, scan stitch, repair and
# legalization

source $::env(TOP_FLOW_DIR)/load.tcl
load_stage 2_3_pins
read_constraints
set_flow_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set buffer_cell BUFx2_ASAP7_75t_R

buffer_ports -inputs -outputs -buffer_cell $buffer_cell

set west_box [[$block findInst u_stream1] getBBox]
set east_box [[$block findInst u_stream3] getBBox]
set south_box [[$block findInst u_stream0] getBBox]
set spine_x0 [expr {[$south_box xMax] + round(1.08 * $dbu)}]
set spine_x1 [expr {[[[$block findInst u_stream2] getBBox] xMin] - round(1.08 * $dbu)}]

# A region of one box for the given cells, each of which joins the first region that names it.
proc region {name box cells} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst $cells {
        if {[$inst getGroup] eq "NULL"} {
            $group addInst $inst
            incr members
        }
    }
    return $members
}

# receive port buffers
# Each stands in the rows between its pin and the partition edge under it, so that the bus never
# runs across the spine. The placer takes a region as the box around its rectangles, so each
# column and edge gets a region of its own.
proc receive_buffer {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $::buffer_cell} {
            return $inst
        }
    }
    error "place.tcl: port $port has no buffer"
}

foreach {name bus low high box} [list \
    receive_north_west rx_out_data 0 399 [list [$die xMin] [$west_box yMax] [$west_box xMax] [$die yMax]] \
    receive_north_east rx_out_data 400 799 [list [$east_box xMin] [$east_box yMax] [$die xMax] [$die yMax]] \
    receive_south_west rx_in_data 0 399 [list [$die xMin] [$die yMin] [$south_box xMax] [$south_box yMin]] \
    receive_south_east rx_in_data 400 799 [list [$east_box xMin] [$die yMin] [$die xMax] [$south_box yMin]]] {
    set buffers {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend buffers [receive_buffer "$bus\[$bit\]"]
    }
    region $name $box $buffers
}

# transmit bands
# R1 and R4 lie along the north and south edges with the buffers of their edge's ports, R2 level
# with the north row's image pins and R3 with the south row's with the capture registers of its
# row. Each band holds the gates that feed its registers too, and is as tall as its cells need at
# 40% density, and at least as tall as the image pins span.
proc band_cells {patterns} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend cells $inst
                break
            }
        }
    }
    if {![llength $cells]} {
        error "place.tcl: no registers match $patterns"
    }
    return $cells
}

# The gates that drive the registers' D pins, flops and partitions aside.
proc data_drivers {registers} {
    set drivers {}
    foreach inst $registers {
        set net [[$inst findITerm D] getNet]
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            set master [$driver getMaster]
            if {[$iterm isOutputSignal] && ![$master isBlock] && ![$master isSequential]} {
                dict set drivers $driver 1
            }
        }
    }
    return [dict keys $drivers]
}

# The buffers between an edge's ports and the spine, the receive bus aside.
proc port_buffers {edge_y} {
    set buffers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set pins [$bterm getBPins]
        if {[string match rx_* [$bterm getName]] || ![llength $pins] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set box [[lindex $pins 0] getBBox]
        if {[$box yMin] > $edge_y || [$box yMax] < $edge_y} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $::buffer_cell} {
                lappend buffers [$iterm getInst]
            }
        }
    }
    return $buffers
}

proc cell_area {cells} {
    set area 0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

proc image_span {instances} {
    set low {}
    set high {}
    foreach name $instances {
        foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
            if {[string match img_data* [[$iterm getMTerm] getName]]} {
                set box [$iterm getBBox]
                set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
                set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
            }
        }
    }
    return [list $low $high]
}

set band_width [expr {$spine_x1 - $spine_x0}]
set core [$block getCoreArea]
set bands {}

set registers [band_cells {u_tx_path.r1_*}]
set cells [concat $registers [data_drivers $registers] [port_buffers [$die yMax]]]
set height [expr {round([cell_area $cells] / $band_width / 0.4)}]
dict set bands r1_band [list $cells [expr {[$core yMax] - $height}] [$core yMax]]

set registers [band_cells {u_tx_path.tx_out_*}]
set cells [concat $registers [data_drivers $registers] [port_buffers [$die yMin]]]
set height [expr {round([cell_area $cells] / $band_width / 0.4)}]
dict set bands r4_band [list $cells [$core yMin] [expr {[$core yMin] + $height}]]

foreach {name stage captures row} {
    r2_band r2 {stream1 stream3} {u_stream1 u_stream3}
    r3_band r3 {stream0 stream2} {u_stream0 u_stream2}
} {
    set registers [band_cells [list u_tx_path.${stage}_*]]
    foreach capture $captures {
        lappend registers {*}[band_cells [list u_tx_path.${capture}_capture*]]
    }
    set cells [concat $registers [data_drivers $registers]]
    set height [expr {round([cell_area $cells] / $band_width / 0.4)}]
    lassign [image_span $row] low high
    set middle [expr {($low + $high) / 2}]
    set height [expr {max($height, $high - $low)}]
    dict set bands $name [list $cells [expr {$middle - $height / 2}] [expr {$middle + $height / 2}]]
}

dict for {name band} $bands {
    lassign $band cells y0 y1
    set members [region $name [list $spine_x0 $y0 $spine_x1 $y1] $cells]
    puts [format "place.tcl: %s holds %d cells from %.2f to %.2f um" $name $members \
        [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# AHB-Lite slave
# The fabric side of the bridge sits in the middle of the spine just south of R1, next to its
# pins, so that the hclk tree stays small.
set registers [band_cells {u_ahb_slave.* u_sync_fabric_reset.*}]
set cells [concat $registers [data_drivers $registers]]
set width [expr {$band_width / 2}]
set height [expr {round([cell_area $cells] / $width / 0.4)}]
set x0 [expr {$spine_x0 + $band_width / 4}]
set y1 [lindex [dict get $bands r1_band] 1]
set members [region fabric_side [list $x0 [expr {$y1 - $height}] [expr {$x0 + $width}] $y1] $cells]
puts [format "place.tcl: fabric_side holds %d cells from %.2f to %.2f um" $members \
    [expr {($y1 - $height) / double($dbu)}] [expr {$y1 / double($dbu)}]]

# The release's top places its port buffers at their pins.
if {[info exists ::env(TOP_PORT_BUFFERS)]} {
    source $::env(TOP_PORT_BUFFERS)
    port_buffers::place
}

# global placement
# The spine is pin-bound, and its cells fill about a fifth of it. With the stock density step the
# placer diverges once the bands have spread, so it takes smaller steps.
global_placement -skip_io -density 0.6 -max_phi_coef 1.02
set ::env(SCAN_BUFFER_CELL) $buffer_cell
source $::env(TOP_FLOW_DIR)/scan_stitch.tcl
write_stage 3_1_place_gp

# The regions only guide global placement. The legalizer keeps every other cell out of a region,
# so repair, tree and hold buffers could not stand beside the registers that they serve.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
if {[info exists ::env(TOP_PORT_BUFFERS)]} {
    port_buffers::guard
}

# repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
if {[info exists ::env(TOP_PORT_BUFFERS)]} {
    port_buffers::hold
}

# Over the partitions only the receive port buffers may stand.
set spine_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= [$south_box xMax] && [$box xMax] <= [[[$block findInst u_stream2] getBBox] xMin]} {
        incr spine_cells
        continue
    }
    set receive 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[string match rx_* [$bterm getName]]} {
                    set receive 1
                }
            }
        }
    }
    if {!$receive} {
        error "place.tcl: [$inst getName] stands over a partition"
    }
}
puts "place.tcl: $spine_cells cells in the spine"
write_stage 3_place
