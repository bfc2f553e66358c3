# pemba_ceg of the PAM4 ECO: the frozen top's routed database with its four partitions moved onto
# the ECO partition's abstract, so that the top's database holds the abstract of the partition that
# it is signed off with. Nothing is placed or routed here.

read_db $::env(FROZEN_DB)

# The abstract is read as a library of its own, named after its file.
read_lef -library $::env(ECO_LEF)
set db [ord::get_db]
set library [$db findLib [file rootname [file tail $::env(ECO_LEF)]]]
if {$library eq "NULL"} {
    error "abstract.tcl: no library from $::env(ECO_LEF)"
}
set eco_master [$library findMaster ceg_stream]
if {$eco_master eq "NULL"} {
    error "abstract.tcl: $::env(ECO_LEF) has no macro ceg_stream"
}

set partitions 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ceg_stream"} {
        if {![$inst swapMaster $eco_master]} {
            error "abstract.tcl: [$inst getName] does not take the ECO abstract"
        }
        incr partitions
    }
}
if {$partitions != 4} {
    error "abstract.tcl: $partitions copies of ceg_stream, expected 4"
}

write_db $::env(ECO_TOP_DB)
puts "abstract.tcl: $partitions partitions on [$library getName], $::env(ECO_TOP_DB) written"
