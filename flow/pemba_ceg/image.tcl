# Picture of the placed top level: partition outlines and standard cells, without the metal

source $::env(TOP_FLOW_DIR)/load.tcl
load_stage 3_place

# The display controls work only inside the viewer, which runs offscreen here.
gui::show {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    save_image -resolution 0.25 $::env(IMAGE_FILE)
} false
if {![file exists $::env(IMAGE_FILE)]} {
    error "image.tcl: no picture written"
}
