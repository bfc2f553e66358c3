# ceg_stream macro placement and keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# One instance of the master whose path matches, with either separator that flattening leaves.
proc find_macro {master_name path} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        if {[string map {. / \\ {}} [$inst getName]] eq $path} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros.tcl: [llength $found] instances of $master_name at $path"
    }
    return [lindex $found 0]
}

# Lower-left corner in um, snapped down to the M4 pitch so that the macro pins sit on M4 tracks.
proc place {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pitch [expr {round(0.048 * $dbu)}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu) / $pitch * $pitch}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros.tcl: %-28s %-18s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        $orient [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_height [expr {$core_y1 - $core_y0}]

# sampler tables
# Both stand at the far (west) edge, mirrored so that their pins face east toward the samplers and
# the PRNG bank, stacked in the north half above the receive band with a channel of 2.16 um.
set count_table [find_macro fakeram7_64x28 u_count_sampler/u_table/u_ram]
set length_table [find_macro fakeram7_64x28 u_length_sampler/u_table/u_ram]
set table_height [expr {[[$count_table getMaster] getHeight] / double($dbu)}]
set count_y [expr {$core_y0 + 0.6 * $core_height}]
place $count_table $core_x0 $count_y MY
place $length_table $core_x0 [expr {$count_y + $table_height + 2.16}] MY

# FIFO and histogram
# Flush with the spine edge in the north-east and south-east corners, pins facing west.
set fifo [find_macro fakeregfile_128x64 u_fifo/u_ram]
set histogram [find_macro fakeregfile_64x64 u_histogram/u_ram]
set fifo_width [expr {[[$fifo getMaster] getWidth] / double($dbu)}]
set fifo_height [expr {[[$fifo getMaster] getHeight] / double($dbu)}]
set histogram_width [expr {[[$histogram getMaster] getWidth] / double($dbu)}]
place $fifo [expr {$core_x1 - $fifo_width}] [expr {$core_y1 - $fifo_height}] R0
place $histogram [expr {$core_x1 - $histogram_width}] $core_y0 R0

set fifo_box [$fifo getBBox]
if {[$fifo_box yMax] != [$core yMax]} {
    error "macros.tcl: the FIFO height is off the M4 pitch, so it cannot be flush with the north edge"
}

# output stage
# The output stage reads the FIFO's bottom pins and drives the image pins on the spine edge below
# the FIFO. Two partial blockages hold its global placement density to 40%, which leaves room for
# the spare gates and a later ECO. One stands west of the FIFO's lower part, the other south of
# the FIFO from there to the spine edge, down to 2 um below the lowest image pin.
# ORFS sources this file at the level of its own macro placement script, whose halo_x and halo_y
# must stay untouched.
set row_halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set row_halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set image_low [$core yMax]
foreach bterm [$block getBTerms] {
    if {[string match {img_data\[*} [$bterm getName]]} {
        set image_low [expr {min($image_low, [[[lindex [$bterm getBPins] 0] getBBox] yMin])}]
    }
}
set output_x0 [expr {[$fifo_box xMin] - $row_halo_x - round(12.0 * $dbu)}]
set output_y0 [expr {[$fifo_box yMin] - $row_halo_y}]
set output_y_low [expr {$image_low - round(2.0 * $dbu)}]
if {$output_y_low >= $output_y0} {
    error "macros.tcl: the image pins lie beside the FIFO, not below it"
}
foreach box [list \
        [list $output_x0 $output_y0 [expr {[$fifo_box xMin] - $row_halo_x}] [expr {[$fifo_box yMin] + round(10.0 * $dbu)}]] \
        [list $output_x0 $output_y_low [$core xMax] $output_y0]] {
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setMaxDensity 40.0
}
