# ==============================================================================
# buffer_chains.tcl : chains of repair buffers taken out
# ==============================================================================

# Chains of repair buffers. repair_timing can string dozens of rebuffer
# cells, each with a single load, along one path and then read the path as
# met; on the placement of 18317e3 one chain of 40 cells cost 4.5 ns.
# Every rebuffer cell in a run of at least min_length single-load rebuffer
# cells is removed, and the names are returned.
proc caf_remove_buffer_chains {{min_length 3}} {
    set block [ord::get_db_block]
    set next {}
    set previous {}
    foreach inst [$block getInsts] {
        if {![string match *rebuffer* [$inst getName]]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set loads {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
        }
        if {[llength $loads] != 1 || [llength [[$output getNet] getBTerms]]} continue
        set load [lindex $loads 0]
        if {![string match *rebuffer* [$load getName]]} continue
        dict set next $inst $load
        dict set previous $load $inst
    }
    set names {}
    foreach start [dict keys $next] {
        if {[dict exists $previous $start]} continue
        set chain [list $start]
        set inst $start
        while {[dict exists $next $inst]} {
            set inst [dict get $next $inst]
            lappend chain $inst
        }
        if {[llength $chain] < $min_length} continue
        foreach inst $chain { lappend names [$inst getName] }
    }
    if {[llength $names]} {
        # An empty or unmatched list would make remove_buffers take every buffer
        set cells [get_cells -quiet $names]
        if {[llength $cells] != [llength $names]} {
            error "caf_remove_buffer_chains: [llength $cells] of [llength $names] rebuffer cells found"
        }
        remove_buffers {*}$cells
    }
    puts "caf_remove_buffer_chains: [llength $names] rebuffer cells in chains of $min_length or more removed"
    return $names
}
