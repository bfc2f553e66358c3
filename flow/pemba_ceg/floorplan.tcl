# pemba_ceg floorplan: outline from the partition's size, partitions, rows, taps and scan flops

source $::env(TOP_FLOW_DIR)/load.tcl
read_layouts
read_libraries
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design pemba_ceg

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stream_master [[ord::get_db] findMaster ceg_stream]

# outline
# The north edge sets the spine's width. Its 916 pins there take every third M5 track and every
# second M7 track (0.144 and 0.128 um), 14.7 pins a micron, so they need 62 um, and the supply
# straps block about a tenth of the tracks. The channel between stacked copies carries only the
# receive bus, straight across. The rows along the north and south edges over the partitions hold
# the receive port buffers.
set spine_width 69.984
set channel 4.32
set edge 2.16

# The partition's pins stand on the M5 tracks (0.012 um, then every 0.048 um) along its north
# and south edges and on the M4 tracks (the same in y) along its spine edge. A west copy keeps
# them there at any x, but a mirrored copy only when its east edge lies on x = 0.024 um plus a
# whole number of pitches, and a north copy only at a whole number of pitches in y. The east edge
# is also the die's and the core's, so it must fall on a whole number of sites. The spine and the
# channel are widened to the next such place, so that place_macro need not move the copies.
set pitch [expr {round(0.048 * $dbu)}]
set offset [expr {round(0.012 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]
set width [$stream_master getWidth]
set height [$stream_master getHeight]
set east [expr {$width + round($spine_width * $dbu)}]
while {($east + $width - 2 * $offset) % $pitch || ($east + $width) % $site_width} {
    incr east
}
set south [expr {round($edge * $dbu)}]
set south [expr {$south + (-$south) % $pitch}]
set north [expr {$south + $height + round($channel * $dbu)}]
set north [expr {$north + (-$north) % $pitch}]
set die_width [expr {$east + $width}]
set die_height [expr {$north + $height + $south}]
set spine_width [expr {($east - $width) / double($dbu)}]
set channel [expr {($north - $south - $height) / double($dbu)}]
set edge [expr {$south / double($dbu)}]

# The core stops a row short of the north and south edges, so that the outer rails keep their vias.
set row_height [expr {round(0.27 * $dbu)}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]] \
    -core_area [list 0 [expr {$row_height / double($dbu)}] [expr {$die_width / double($dbu)}] \
        [expr {($die_height - $row_height) / double($dbu)}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan.tcl: die %.3f x %.3f um, spine %.3f um, channels %.3f um, edges %.3f um" \
    [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}] $spine_width $channel $edge]

# partitions
# West copies keep R0, so that their spine edge faces east, and east copies are mirrored (MY).
foreach {name x y orient} [list u_stream0 0 $south R0 u_stream1 0 $north R0 \
    u_stream2 $east $south MY u_stream3 $east $north MY] {
    place_macro -macro_name $name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -orientation $orient
    set box [[$block findInst $name] getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y} {
        error "floorplan.tcl: place_macro moved $name off its place, to [$box xMin] [$box yMin]"
    }
}
foreach name {u_stream0 u_stream1 u_stream2 u_stream3} {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    $inst setPlacementStatus FIRM
    puts [format "floorplan.tcl: %s %s at %.3f %.3f to %.3f %.3f" $name [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# rows
# One free row between a partition and the rows above or below it, and 1.08 um beside its spine
# edge for access to its image and configuration pins. The channels hold no rows: a cell there
# could only reach the spine by a horizontal wire under another partition's edge.
set halo_x 1.08
set halo_y 0.27
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
set channel_y0 [[[$block findInst u_stream0] getBBox] yMax]
set channel_y1 [[[$block findInst u_stream1] getBBox] yMin]
set spine_x0 [expr {$width + round($halo_x * $dbu)}]
set spine_x1 [expr {$east - round($halo_x * $dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set trimmed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $channel_y0 || [$box yMax] > $channel_y1} {
        continue
    }
    set name [$row getName]
    set orient [$row getOrient]
    set row_x0 [$box xMin]
    set row_y0 [$box yMin]
    set row_x1 [$box xMax]
    odb::dbRow_destroy $row
    incr trimmed
    set first [expr {max(0, ($spine_x0 - $row_x0 + $site_width - 1) / $site_width)}]
    set last [expr {min(($row_x1 - $row_x0) / $site_width, ($spine_x1 - $row_x0) / $site_width)}]
    if {$last > $first} {
        odb::dbRow_create $block $name $site [expr {$row_x0 + $first * $site_width}] $row_y0 $orient \
            HORIZONTAL [expr {$last - $first}] $site_width
    }
}
puts "floorplan.tcl: $trimmed rows in the channels cut back to the spine"

# taps
# The partition is tapped with the LVT tap cell, and the layout check counts a tap in the merged
# GDS only by a master that the top uses too, so the top takes the same cell.
set tap_master TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo_x -halo_width_y $halo_y

# scan flops
source $::env(COMMON_FLOW_DIR)/scan_swap.tcl

write_stage 2_1_floorplan
