# ==============================================================================
# tapcell.tcl : rows cut around the SRAMs
# ==============================================================================

# The kit needs no taps. Rows under the SRAMs and their halos are removed.
cut_rows -halo_width_x $::env(CAF_MACRO_HALO) -halo_width_y $::env(CAF_MACRO_HALO)
