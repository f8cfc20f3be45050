# ==============================================================================
# repair_placed.tcl : setup repair on the legal placement
# ==============================================================================

# Units moved into their boxes leave long nets that global placement's
# buffering did not see, so setup is repaired before the clock tree. Hold
# waits for the tree.
# The stage sources the platform's wire values after its first hook
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CAF_SETUP_MARGIN) -repair_tns 100 -verbose

# Chains of rebuffer cells out, then sizing and pin swaps only
source $::env(CAF_FLOW)/buffer_chains.tcl
if {[llength [caf_remove_buffer_chains]]} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $::env(CAF_SETUP_MARGIN) -repair_tns 100 -skip_buffering -verbose
}
detailed_placement
estimate_parasitics -placement

source $::env(CAF_FLOW)/check_placement.tcl
