# Liberty timing view of one level and corner (VIEW_FILE), from the context of view_context.tcl

source [file join [file dirname [info script]] view_context.tcl]

set suffix [string tolower $view_corner]
write_timing_model -library_name ${view_level}_$suffix -cell_name $view_level $::env(VIEW_FILE)
puts "write_view: $::env(VIEW_FILE)"
