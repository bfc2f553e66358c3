# Trial clock tree in the placed ceg_stream partition, from which its views are written

# The partition is only placed, but write_timing_model takes the propagated latency of every
# branch of its clock, and a clock gate that drives 554 flops unbuffered reaches 1.7 ns. The views
# therefore come from a copy with a tree of the stock settings, which the partition's own tree
# will replace.
set platform $::env(PLATFORM_DIR)
source $platform/liberty_suppressions.tcl
foreach flavour {R L SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_$date.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
}
foreach macro {fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(STREAM_ODB)
if {[[ord::get_db_block] getName] ne "ceg_stream"} {
    error "stream_tree.tcl: $::env(STREAM_ODB) holds [[ord::get_db_block] getName]"
}
read_sdc $::env(STREAM_SDC)
source $platform/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets

file mkdir $::env(VIEWS_DIR)
write_db $::env(VIEWS_DIR)/ceg_stream_tree.odb
