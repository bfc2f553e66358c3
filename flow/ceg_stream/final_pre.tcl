# ceg_stream before the final report

# global_connect passes over do-not-touch cells, which leaves the spare gates and their ties
# without supply nets in the database, although their rails abut. Their flag is cleared for the
# connection and set again.
set block [ord::get_db_block]
set untouchable {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend untouchable $inst
    }
}
global_connect
foreach inst $untouchable {
    $inst setDoNotTouch 1
}

set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $open]} {
    error "final_pre.tcl: [llength $open] supply pins on no net, [lrange $open 0 2]"
}
puts "final_pre.tcl: supply pins of [llength $untouchable] do-not-touch cells connected"
