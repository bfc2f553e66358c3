# Abstract and timing view of the ceg_stream partition with its trial tree, one corner a session

set corner $::env(VIEW_CORNER)
if {$corner ni {SS TT FF}} {
    error "stream_views.tcl: unknown corner $corner"
}
set platform $::env(PLATFORM_DIR)

# libraries of the corner, every threshold voltage the partition may use
source $platform/liberty_suppressions.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$date.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
}

# The macros ship a typical view only, which serves every corner.
foreach macro {fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(VIEWS_DIR)/ceg_stream_tree.odb
if {[[ord::get_db_block] getName] ne "ceg_stream"} {
    error "stream_views.tcl: the tree's database holds [[ord::get_db_block] getName]"
}

# The partition's flow constraints, without driving cells: write_timing_model would count the
# driver into every arc, which the top's own drivers already carry.
rename set_driving_cell set_driving_cell_stock
proc set_driving_cell {args} {}
source $::env(STREAM_SDC)
rename set_driving_cell {}
rename set_driving_cell_stock set_driving_cell

source $platform/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The model must carry no source latency.
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEWS_DIR)
set suffix [string tolower $corner]
write_timing_model -library_name ceg_stream_$suffix -cell_name ceg_stream \
    $::env(VIEWS_DIR)/ceg_stream_$suffix.lib
if {[info exists ::env(WRITE_LEF)] && $::env(WRITE_LEF)} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/ceg_stream.lef
}
