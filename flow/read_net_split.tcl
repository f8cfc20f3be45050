# ==============================================================================
# read_net_split.tcl : long window read address nets split by a buffer
# ==============================================================================

# The window file's read address copies drive four slices each through their
# select decoding (specification section 5.3), and each of those nets is held
# to the read-port net limit of 400 um. On the 3a351e7 layout three of them
# routed at 408.6 to 429.1 um: their loads form two groups, one beside the
# driver and one a slice or two away, and the tree between the groups made
# the length. A net longer than the threshold gets a buffer at the centre of
# its far group, which then drives that group alone. The paths through these
# nets have about 4 ns of setup slack at slow, so a buffer stage costs
# nothing that binds. Where every load lies nearer the far group's centre
# than the driver, the buffer takes them all and the driver's net becomes
# one wire to it. The threshold stands below the limit because a net routed
# again comes out a few microns different (426.4 and 429.1 um for the same
# net on two routings of one placement).

# Routed length of a net in microns, vias left out; the length of its guides
# where it has no wire.
proc rns_length {net} {
    set wire [$net getWire]
    set length 0
    if {$wire eq "NULL"} {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set length [expr {$length + abs([$box dx] - [$box dy])}]
        }
        return [caf_um $length]
    }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [odb::dbWirePathShape_shape_get $shape]
            if {[$box isVia]} continue
            set rect [$box getBox]
            set length [expr {$length + abs([$rect dx] - [$rect dy])}]
        }
    }
    return [caf_um $length]
}

proc rns_xy {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    return [list [caf_um $x] [caf_um $y]]
}

# Nets from the read address registers to the multiplexers: the registers'
# outputs and every net behind a combinational cell that they reach.
proc rns_address_nets {} {
    set block [ord::get_db_block]
    set pending {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isSequential] && [regexp {u_window/.*rd_[ab]_entry_q} [$inst getName]]} {
            lappend pending [[$inst findITerm Q] getNet]
        }
    }
    set nets {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $nets $net]} continue
        dict set nets $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend pending [$output getNet] }
            }
        }
    }
    return [dict keys $nets]
}

# Two groups of loads: one held at the driver, one whose centre follows its
# members, seeded by the load farthest from the driver.
proc rns_far_group {driver loads} {
    lassign [rns_xy $driver] dx dy
    set far ""
    set far_distance -1.0
    foreach load $loads {
        lassign [rns_xy $load] x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance > $far_distance} {
            set far $load
            set far_distance $distance
        }
    }
    lassign [rns_xy $far] cx cy
    set group {}
    for {set round 0} {$round < 8} {incr round} {
        set next {}
        foreach load $loads {
            lassign [rns_xy $load] x y
            if {abs($x - $cx) + abs($y - $cy) < abs($x - $dx) + abs($y - $dy)} {
                lappend next $load
            }
        }
        if {$next eq $group} break
        set group $next
        set sx 0.0
        set sy 0.0
        foreach load $group {
            lassign [rns_xy $load] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set cx [expr {$sx / [llength $group]}]
        set cy [expr {$sy / [llength $group]}]
    }
    return [list $group $cx $cy]
}

# Splits each read address net longer than the threshold. Returns the nets
# whose wires must be routed again.
proc caf_split_read_nets {threshold} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set touched {}
    set split 0
    set longest 0.0
    foreach net [rns_address_nets] {
        set length [rns_length $net]
        set longest [expr {max($longest, $length)}]
        if {$length <= $threshold} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] < 2} {
            puts [format "read_net_split: %s, %.1f um, has no two load groups, left as it is" [$net getName] $length]
            continue
        }
        lassign [rns_far_group $driver $loads] group cx cy
        if {[llength $group] == 0} {
            puts [format "read_net_split: %s, %.1f um, has no load away from its driver, left as it is" [$net getName] $length]
            continue
        }
        set buffer [odb::dbInst_create $block $master "read_split_buffer_$split"]
        set branch [odb::dbNet_create $block "read_split_net_$split"]
        foreach load $group {
            $load disconnect
            $load connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        $buffer setLocation [caf_dbu $cx] [caf_dbu $cy]
        $buffer setPlacementStatus PLACED
        dict set touched $net 1
        dict set touched $branch 1
        puts [format "read_net_split: %s, %.1f um routed, %d of %d loads behind read_split_buffer_%d at (%.1f, %.1f)" \
            [$net getName] $length [llength $group] [llength $loads] $split $cx $cy]
        incr split
    }
    puts [format "read_net_split: %d nets split, longest read address net %.1f um before, threshold %.0f um" \
        $split $longest $threshold]
    return [dict keys $touched]
}
