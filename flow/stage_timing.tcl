# ==============================================================================
# stage_timing.tcl : setup at the slow corner in one mode
# ==============================================================================

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CAF_CHECK_ODB)

# With a built tree the port delays count from the propagated clocks.
set ::clock_tree_built [expr {[info exists ::env(CAF_CLOCK_TREE_BUILT)] && $::env(CAF_CLOCK_TREE_BUILT)}]
read_sdc $::env(CAF_TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Global routes, where the database holds them, else placement estimates
set parasitics [expr {[grt::have_routes] ? "global_routing" : "placement"}]
estimate_parasitics -$parasitics

set mode [file rootname [file tail $::env(CAF_TIMING_SDC)]]
set clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]
puts "stage_timing: [file tail $::env(CAF_CHECK_ODB)], $mode, slow corner, $clocks clocks, $parasitics"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 30 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew input_pins} -digits 3
