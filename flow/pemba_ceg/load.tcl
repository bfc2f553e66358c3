# Libraries, views and the previous stage's database for a pemba_ceg flow stage

set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)

# threshold voltages of synthesis (ASAP7_USE_VT)
set flavours {R L}

# Timing is at the slow corner, with the partition's view of the same corner.
proc read_libraries {} {
    global platform views flavours
    source $platform/liberty_suppressions.tcl
    foreach flavour $flavours {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_$date.lib.gz
        }
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
    }
    read_liberty $views/ceg_stream_ss.lib
}

proc read_layouts {} {
    global platform views flavours
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour $flavours {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $views/ceg_stream.lef
}

proc load_stage {name} {
    read_libraries
    read_db $::env(BUILD_DIR)/$name.odb
}

proc write_stage {name} {
    write_db $::env(BUILD_DIR)/$name.odb
    puts "stage $name written"
}

# The flow's constraints, and wire parasitics from placement on
proc read_constraints {} {
    global platform
    read_sdc $::env(TOP_FLOW_DIR)/pemba_ceg.sdc
    source $platform/setRC.tcl
}
