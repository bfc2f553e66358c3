# Libraries, views and the previous stage's database for a pemba_ceg flow stage

set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)

# threshold voltages of synthesis (ASAP7_USE_VT)
set flavours {R L}

# Timing is at one corner (SS unless named), with the partition's view of the same corner.
proc read_libraries {{code SS}} {
    global platform views flavours
    source $platform/liberty_suppressions.tcl
    foreach flavour $flavours {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${code}_nldm_$date.lib.gz
        }
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${code}_nldm_220123.lib
    }
    read_liberty $views/ceg_stream_[string tolower $code].lib
}

# From the clock tree on, repair sees SS and FF at once, each with the partition's view of that
# corner.
proc read_corner_libraries {} {
    global platform views flavours
    source $platform/liberty_suppressions.tcl
    define_corners slow fast
    foreach {corner code} {slow SS fast FF} {
        foreach flavour $flavours {
            foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
                read_liberty -corner $corner \
                    $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${code}_nldm_$date.lib.gz
            }
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${code}_nldm_220123.lib
        }
        read_liberty -corner $corner $views/ceg_stream_[string tolower $code].lib
    }
}

proc read_layouts {} {
    global platform views flavours
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour $flavours {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $views/ceg_stream.lef
}

# The corners are "both" (slow and fast), or one corner's code (SS, TT or FF).
proc load_stage {name {corners SS}} {
    if {$corners eq "both"} {
        read_corner_libraries
    } else {
        read_libraries $corners
    }
    read_db $::env(BUILD_DIR)/$name.odb
}

proc write_stage {name} {
    write_db $::env(BUILD_DIR)/$name.odb
    puts "stage $name written"
}

# The flow's constraints, and wire parasitics from placement on
proc read_constraints {} {
    global platform
    read_sdc $::env(TOP_SDC)
    source $platform/setRC.tcl
    # The platform estimates clock wires at 51 ohm/um, but the trees are routed on M4 to M7, and M5
    # (19 ohm/um) is the closer estimate.
    set_wire_rc -clock -layer M5
}

# Cells that no stage may add: the platform's narrow cells, the partition's clock gates and the
# flop without a scan twin. The RVT delay cells stay free for hold repair, which needs about a
# third as many of them as of BUFx2.
proc set_flow_dont_use {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
    unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
}
