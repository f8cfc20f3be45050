# ==============================================================================
# pdn.tcl : power grid, Metal1 rails to TopMetal1 pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The ring sits in the core margin (4.5 offset, two 5 um rings 2 um apart).
# TopMetal1 straps are the block's supply pins, and TopMetal2 is left to the
# chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths {5.0 5.0} -spacings {2.0 2.0} \
    -core_offsets {4.5 4.5}

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5    -width 2.00 -pitch 90.72 -offset 24.57 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -pitch 75.60 -offset 18.90 -extend_to_core_ring

# Metal1 and Metal5 both run east-west, so the rails are fed by via stacks
# from the TopMetal1 straps above them. The Metal5 straps sit between two
# rails (centred mid-row) to leave those stacks a way through.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The SRAMs' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. Metal5
# straps across each macro pick them up and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist \
    -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 2.20 -pitch 22.68 -offset 5.67

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
