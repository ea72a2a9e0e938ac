# ============================================================================
# save_image.tcl  Picture of a placed layout
# ============================================================================

read_db $::env(CHECK_DB)

# Cells and macros in outline, with the grid and wiring left out. The display
# controls act only inside the GUI.
gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width 1600 $::env(IMAGE)
} false
puts "Image: $::env(IMAGE)"
