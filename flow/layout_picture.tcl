# ============================================================================
# layout_picture.tcl    Picture of the routed block, sourced in the GUI
# ============================================================================

# Fill and supply wires are hidden so that the signal and clock wires show.
gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
save_image -width 2400 $::env(LAYOUT_PICTURE)
