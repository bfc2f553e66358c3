# Picture of the top level at a stage (IMAGE_STAGE): partition outlines and standard cells, and
# the metal too from the routed stages on

source $::env(TOP_FLOW_DIR)/load.tcl
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
load_stage $stage

# The display controls work only inside the viewer, which runs offscreen here.
set ::show_metal [string match {[56]_*} $stage]
gui::show {
    if {!$::show_metal} {
        gui::set_display_controls "Layers/*" visible false
    }
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    save_image -resolution 0.25 $::env(IMAGE_FILE)
} false
if {![file exists $::env(IMAGE_FILE)]} {
    error "image.tcl: no picture written"
}
