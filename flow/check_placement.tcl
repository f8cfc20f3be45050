# ==============================================================================
# check_placement.tcl : legal placement after detailed placement
# ==============================================================================

# check_placement returns nothing when the placement is legal.
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
    error "check_placement: $violations placement violations"
}
