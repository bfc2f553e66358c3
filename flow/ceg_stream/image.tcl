# ceg_stream pictures: the placement, or the routed layout at 0.2 um a pixel

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(STREAM_IMAGE_STAGE)] ? $::env(STREAM_IMAGE_STAGE) : "place"}]

if {$stage eq "place"} {
    load_design 3_place.odb 3_place.sdc
    set picture [file normalize $::env(WORK_HOME)/ceg_stream_place.png]
    save_image -resolution 0.1 \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {Nets/Signal false} \
        -display_option {{Misc/Scale bar} true} \
        $picture
} elseif {$stage eq "final"} {
    load_design 6_final.odb 6_final.sdc
    set picture [file normalize $::env(WORK_HOME)/ceg_stream_final.png]
    save_image -resolution 0.2 \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {{Misc/Scale bar} true} \
        $picture
} else {
    error "image.tcl: unknown stage $stage"
}
puts "image.tcl: $picture"
