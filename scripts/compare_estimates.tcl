# ==============================================================================
# compare_estimates.tcl : setup slack of one database at listed endpoints
# ==============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set database   [setting CAF_ESTIMATE_ODB ""]
set parasitics [setting CAF_PARASITICS placement]
set set_rc     [setting CAF_SET_RC [file join [setting FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2 setRC.tcl]]
set sdc        [setting CAF_ESTIMATE_SDC constraints/caf_func.sdc]
set endpoints  [setting CAF_ENDPOINTS ""]
set tree_built [setting CAF_CLOCK_TREE_BUILT 1]
set estimated  [expr {$parasitics in {placement global_routing}}]

foreach file [concat [list $database $sdc $endpoints] [setting CAF_LIBS ""]] {
    if {![file isfile $file]} { error "compare_estimates: file '$file' is missing" }
}
if {[setting CAF_LIBS ""] eq ""} { error "compare_estimates: CAF_LIBS names no Liberty file" }
if {!$estimated && ![file isfile $parasitics]} { error "compare_estimates: CAF_PARASITICS '$parasitics' is no SPEF file" }

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

foreach library $::env(CAF_LIBS) {
    read_liberty $library
}
read_db $database

proc load_parasitics {} {
    if {$::estimated} {
        estimate_parasitics -$::parasitics
        return
    }
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::parasitics] 1]
    read_spef $::parasitics
    sta::set_path_divider /
}

if {$estimated} {
    source $set_rc
    if {$parasitics eq "global_routing" && ![grt::have_routes]} {
        error "compare_estimates: [file tail $database] holds no global routes"
    }
}
load_parasitics

# The port delays follow the built tree's mean arrival.
set clock_tree_built $tree_built
source $sdc
if {$tree_built} {
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC's arrival queries reduced every net before its loads were set, so
# the parasitics are loaded again.
load_parasitics

# A hierarchical database keeps escaped slashes in the tree builder's names,
# and a SPEF written from the flattened layout then misses those nets. Drivers
# of one-pin nets (the tree's dummy loads) have no parasitics and are skipped.
if {!$estimated} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found (\d+) partially} $annotation -> listed partial]} {
        error "compare_estimates: cannot read report_parasitic_annotation"
    }
    set bare 0
    foreach name [split [string trim $listed] \n] {
        set net [get_nets -quiet -of_objects [get_pins -quiet [string trim $name]]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            incr bare
        }
    }
    if {$bare + $partial > 0} {
        error "compare_estimates: [expr {$bare + $partial}] drivers lack parasitics from [file tail $parasitics]"
    }
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

puts "compare_estimates: [file tail $database], [file tail $parasitics], slow corner"
puts [format "compare_estimates: worst %.3f ns, TNS %.3f ns, %d failing" \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [sta::endpoint_violation_count max]]

set file [open $endpoints]
set names [split [string trim [read $file]] \n]
close $file
foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { error "compare_estimates: endpoint $name is not in [file tail $database]" }
    puts [format "compare_estimates: slack %+.3f %s" [get_property $pin slack_max] $name]
}
