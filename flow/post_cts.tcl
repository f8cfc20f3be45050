# ==============================================================================
# post_cts.tcl : constraints on the built tree, then timing repair
# ==============================================================================

# Port delays count from the registers' mean clock arrival, which exists only
# once the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(CAF_FLOW_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
