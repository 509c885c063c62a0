source [file join [file dirname [file normalize [info script]]] setup.tcl]

set stage $::env(IMAGE_STAGE)
read_db [file join $::env(BUILD_DIR) $stage.odb]
gui::show "source [file join $flow_dir image_view.tcl]" false
