# ==============================================================================
# save_layout.tcl : layout picture of a placed database
# ==============================================================================

read_db $::env(CAF_CHECK_ODB)
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
save_image -resolution 2.0 $::env(CAF_IMAGE)
