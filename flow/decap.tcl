# ==============================================================================
# decap.tcl : decoupling cells in the placement gaps before routing
# ==============================================================================

# Decap is placed before the router runs, since its Metal1 supply fingers
# broke M1.b next to pins that had been routed without them. Each gap in a
# row takes the widest decap first, and what is left, less than the
# narrowest decap, stays empty. The antenna repair after routing puts its
# diodes there, and plain fill takes the rest. The filler placer would fill
# every site and leave the diodes no room (DPL-0036).
proc caf_place_decap {} {
    set block [ord::get_db_block]
    set masters {}
    foreach name $::env(CAF_DECAP_CELLS) {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} { error "decap: no master $name" }
        lappend masters $master
    }
    set masters [lsort -decreasing -command {apply {{a b} {expr {[$a getWidth] - [$b getWidth]}}}} $masters]

    # Cells by row, as their x extents
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        dict lappend cells [$box yMin] [list [$box xMin] [$box xMax]]
    }

    set index 0
    set placed 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y [$box yMin]
        set taken {}
        if {[dict exists $cells $y]} {
            foreach extent [dict get $cells $y] {
                lassign $extent cx0 cx1
                if {$cx1 > $x0 && $cx0 < $x1} { lappend taken $extent }
            }
        }
        lappend taken [list $x1 $x1]
        set x $x0
        foreach extent [lsort -integer -index 0 $taken] {
            lassign $extent cx0 cx1
            # Fill the gap from x to cx0, widest first
            foreach master $masters {
                set width [$master getWidth]
                while {$x + $width <= $cx0} {
                    while {[$block findInst DECAP_$index] ne "NULL"} { incr index }
                    set inst [odb::dbInst_create $block $master DECAP_$index]
                    $inst setOrient [$row getOrient]
                    $inst setLocation $x $y
                    $inst setPlacementStatus PLACED
                    incr x $width
                    incr placed
                }
            }
            set x [expr {max($x, $x0 + (($cx1 - $x0 + $site - 1) / $site) * $site)}]
        }
    }
    global_connect
    puts "decap: $placed decap cells placed"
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
