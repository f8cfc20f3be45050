# ==============================================================================
# route_decap.tcl : decap in the placement gaps before detailed routing
# ==============================================================================

source $::env(CAF_FLOW)/decap.tcl
caf_place_decap
