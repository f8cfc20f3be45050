# ==============================================================================
# decap.tcl : decoupling cells in the placement gaps before routing
# ==============================================================================

# Decap is placed before the router runs, since its Metal1 supply fingers
# broke M1.b next to pins that had been routed without them. The filler
# placer takes the widest cell first, so plain fill is left only where less
# than the narrowest decap remains. It stops on a gap that its cells cannot
# fill exactly (DPL-0002), so the fill cells come in the same pass.
proc caf_place_decap {} {
    filler_placement [concat $::env(CAF_DECAP_CELLS) $::env(FILL_CELLS)]
    global_connect
}

# Decap cells as master and origin, to find the ones that an ECO places anew
proc caf_decap_sites {} {
    set sites {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $::env(CAF_DECAP_CELLS) [[$inst getMaster] getName]] < 0} continue
        dict set sites [list [[$inst getMaster] getName] {*}[$inst getOrigin]] 1
    }
    return $sites
}

# Signal nets of the cells beside each decap that is not in the given sites.
# Their wires were routed without that decap, so they are routed again.
proc caf_decap_neighbour_nets {before} {
    set block [ord::get_db_block]
    set rows {}
    set added {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK"} continue
        set box [$inst getBBox]
        set key [$box yMin]
        if {[lsearch -exact $::env(CAF_DECAP_CELLS) [$master getName]] >= 0} {
            if {![dict exists $before [list [$master getName] {*}[$inst getOrigin]]]} {
                lappend added [list $key [$box xMin] [$box xMax]]
            }
            continue
        }
        if {[$master getType] eq "CORE_SPACER"} continue
        dict lappend rows $key [list [$box xMin] [$box xMax] $inst]
    }
    set nets {}
    foreach decap $added {
        lassign $decap key x0 x1
        if {![dict exists $rows $key]} continue
        foreach cell [dict get $rows $key] {
            lassign $cell cx0 cx1 inst
            if {$cx1 < $x0 || $cx0 > $x1} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets $net 1 }
            }
        }
    }
    puts "decap: [llength $added] decap cells placed anew, [dict size $nets] nets beside them"
    return [dict keys $nets]
}
