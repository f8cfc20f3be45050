# ==============================================================================
# save_layout.tcl : layout picture of a placed or routed database
# ==============================================================================

# Without the GUI the display controls can't be set, so the picture takes the
# default view: instances, supply grid and any routed wires.
read_db $::env(CAF_CHECK_ODB)
save_image -resolution 2.0 $::env(CAF_IMAGE)
