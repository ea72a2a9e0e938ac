# ============================================================================
# save_image.tcl  Picture of a placed or routed layout
# ============================================================================

read_db $::env(CHECK_DB)

# Cells and macros in outline, with the grid left out, and the signal wiring
# of the layers in IMAGE_LAYERS if it is set. The display controls act only
# inside the GUI.
gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    if {[info exists ::env(IMAGE_LAYERS)]} {
        foreach layer $::env(IMAGE_LAYERS) {
            gui::set_display_controls "Layers/$layer" visible true
        }
        gui::set_display_controls "Nets/*" visible true
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
    }
    save_image -width 1600 $::env(IMAGE)
} false
puts "Image: $::env(IMAGE)"
