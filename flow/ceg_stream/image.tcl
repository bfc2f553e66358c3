# ceg_stream placement picture

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set picture [file normalize $::env(WORK_HOME)/ceg_stream_place.png]
save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {{Misc/Scale bar} true} \
    $picture
puts "image.tcl: $picture"
