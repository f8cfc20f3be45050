# ==============================================================================
# read_net_split.tcl : long window read address nets split by a buffer
# ==============================================================================

# The window file's read address copies drive four slices each through their
# select decoding (specification section 5.3), and each of those nets is held
# to the read-port net limit of 400 um. On the 3a351e7 layout three of them
# routed at 408.6 to 429.1 um: their loads form two groups, one beside the
# driver and one a slice or two away, and the tree between the groups made
# the length. A net longer than the threshold gets a buf_2 that drives its
# loads farthest from the driver. How many loads it takes, and where it
# stands on the line from the driver to their centre, are chosen so that
# the longer of the two nets is shortest by a spanning tree estimate. The
# first version put the buffer at the far group's centre: on one net
# (rd_b_entry_q[30], two far loads) the driver's net then routed 399.1 um
# instead of 375.7. The paths through these nets have about 4 ns of setup
# slack at slow, so a buffer stage costs nothing that binds. The threshold
# stands below the limit because a net routed again comes out a few microns
# different (426.4 and 429.1 um for the same net on two routings of one
# placement).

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

# Rectilinear spanning tree length of a list of points, an estimate of a
# routed net's length that, unlike the half-perimeter, grows with the pins.
proc rns_tree {points} {
    set rest [lrange $points 1 end]
    set tree [list [lindex $points 0]]
    set length 0.0
    while {[llength $rest]} {
        set best -1
        set best_distance 1e30
        set index 0
        foreach point $rest {
            lassign $point x y
            foreach node $tree {
                lassign $node tx ty
                set distance [expr {abs($x - $tx) + abs($y - $ty)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            incr index
        }
        lappend tree [lindex $rest $best]
        set rest [lreplace $rest $best $best]
        set length [expr {$length + $best_distance}]
    }
    return $length
}

# The split of a net's loads into the driver's and the buffer's, and the
# buffer's place, that makes the longer of the two nets shortest. The
# buffer's loads are the k loads farthest from the driver (k = 1 to all),
# and the buffer stands on the line from the driver to their centre.
# Returns {estimate group x y}.
proc rns_best_split {driver loads} {
    set origin [rns_xy $driver]
    lassign $origin dx dy
    set ranked {}
    foreach load $loads {
        set xy [rns_xy $load]
        lassign $xy x y
        lappend ranked [list $load $xy [expr {abs($x - $dx) + abs($y - $dy)}]]
    }
    set ranked [lsort -real -decreasing -index 2 $ranked]
    set best [list 1e30 {} 0.0 0.0]
    for {set k 1} {$k <= [llength $ranked]} {incr k} {
        set far  [lrange $ranked 0 [expr {$k - 1}]]
        set near [lrange $ranked $k end]
        set sx 0.0
        set sy 0.0
        foreach item $far {
            lassign [lindex $item 1] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set cx [expr {$sx / $k}]
        set cy [expr {$sy / $k}]
        foreach t {0.2 0.4 0.6 0.8 1.0} {
            set bxy [list [expr {$dx + $t * ($cx - $dx)}] [expr {$dy + $t * ($cy - $dy)}]]
            set own [concat [list $origin $bxy] [lmap item $near {lindex $item 1}]]
            set behind [concat [list $bxy] [lmap item $far {lindex $item 1}]]
            set estimate [expr {max([rns_tree $own], [rns_tree $behind])}]
            if {$estimate < [lindex $best 0]} {
                set best [list $estimate [lmap item $far {lindex $item 0}] {*}$bxy]
            }
        }
    }
    return $best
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
        set points [lmap iterm [concat [list $driver] $loads] { rns_xy $iterm }]
        set whole [rns_tree $points]
        lassign [rns_best_split $driver $loads] estimate group cx cy
        if {$estimate >= $whole} {
            puts [format "read_net_split: %s, %.1f um, no split shortens it, left as it is" [$net getName] $length]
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
        puts [format "read_net_split: %s, %.1f um routed (tree %.1f um), %d of %d loads behind read_split_buffer_%d at (%.1f, %.1f), trees %.1f um at most" \
            [$net getName] $length $whole [llength $group] [llength $loads] $split $cx $cy $estimate]
        incr split
    }
    puts [format "read_net_split: %d nets split, longest read address net %.1f um before, threshold %.0f um" \
        $split $longest $threshold]
    return [dict keys $touched]
}
