gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution 0.2 [file join $::env(BUILD_DIR) reports $::stage.png]
