# ==============================================================================
# check_placement.tcl : legal placement after detailed placement
# ==============================================================================

set violations [check_placement -verbose]
if {$violations} {
    error "check_placement: $violations placement violations"
}
