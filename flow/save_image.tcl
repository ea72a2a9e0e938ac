# ============================================================================
# save_image.tcl  Picture of a placed layout
# ============================================================================

read_db $::env(CHECK_DB)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

save_image -resolution 0.25 $::env(IMAGE)
puts "Image: $::env(IMAGE)"
