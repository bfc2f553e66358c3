# Spare gates for a later metal ECO, inputs tied low and marked do-not-touch

namespace eval spares {
    # Copies of each master go in a grid over the box {x0 y0 x1 y1} in DBU, and detailed placement
    # legalizes them.
    proc add {prefix masters copies box} {
        set block [ord::get_db_block]
        set db [ord::get_db]
        lassign $box x0 y0 x1 y1
        lassign $::env(SPARE_TIE_CELL) tie_name tie_pin
        set tie_master [$db findMaster $tie_name]
        set count [expr {[llength $masters] * $copies}]
        set columns [expr {int(ceil(sqrt($count)))}]
        set rows [expr {int(ceil(double($count) / $columns))}]
        set index 0
        foreach master_name $masters {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares.tcl: no master $master_name"
            }
            for {set copy 0} {$copy < $copies} {incr copy} {
                set x [expr {$x0 + ($x1 - $x0) * (2 * ($index % $columns) + 1) / (2 * $columns)}]
                set y [expr {$y0 + ($y1 - $y0) * (2 * ($index / $columns) + 1) / (2 * $rows)}]
                set name ${prefix}_$index
                set spare [odb::dbInst_create $block $master $name]
                set tie [odb::dbInst_create $block $tie_master ${name}_tie]
                set low [odb::dbNet_create $block ${name}_low]
                [$tie findITerm $tie_pin] connect $low
                foreach iterm [$spare getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $low
                    }
                }
                foreach cell [list $spare $tie] {
                    $cell setLocation $x $y
                    $cell setPlacementStatus PLACED
                    $cell setDoNotTouch 1
                }
                incr index
            }
        }
        puts "spares.tcl: $index spare gates with prefix $prefix"
    }
}
