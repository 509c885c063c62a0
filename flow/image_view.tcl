gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# At this scale the placed cells are drawn as a density map, and the routed block as its wires.
if {$::stage eq "place"} {
  gui::set_heatmap Placement GridX 3
  gui::set_heatmap Placement GridY 3
  gui::set_heatmap Placement ShowLegend 1
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}
save_image -resolution 0.3 [file join $::env(BUILD_DIR) reports $::stage.png]
