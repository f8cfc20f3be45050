# ==============================================================================
# gate_placement.tcl : each clock gate at the registers that it clocks
# ==============================================================================
# Sourced after global placement (layout base 1.3).
#
# Some banks lie in parts far apart: the ring writer's frame words beside the
# SRAMs at both ends of the die (1,919 um), an SRAM's read data along its
# 763 um pin edge. One gate in the middle of such a bank took a subtree of
# three and four levels of its own, and its registers came 0.2 to 0.37 ns
# after the register mean on the first tree of base 1.3, against a spread
# budget of 0.5 ns. A bank wider or taller than CAF_GATE_SPAN um is split
# at the widest gap along its longer side (or at its middle where no gap is
# wider than 50 um) until each part fits, and each part beyond the first
# gets a copy of the gate: same clock, enable and test enable, so the same
# function. Then each gate goes to the mean place of the registers and gates
# on its output net, so that the tree below it starts among its loads.
# Detailed placement legalises them.

proc caf_gate_loads_xy {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    return $loads
}

# Parts of a list of {iterm x y}, each at most span (dbu) wide and tall
proc caf_gate_parts {loads span} {
    if {[llength $loads] < 2} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $span} { return [list $loads] }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $loads]
    set cut [expr {[llength $sorted] / 2}]
    set widest 0.0
    for {set i 1} {$i < [llength $sorted]} {incr i} {
        set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set at $i
        }
    }
    if {$widest > [caf_dbu 50.0]} { set cut $at }
    return [concat [caf_gate_parts [lrange $sorted 0 [expr {$cut - 1}]] $span] \
        [caf_gate_parts [lrange $sorted $cut end] $span]]
}

proc caf_place_clock_gates {} {
    set block [ord::get_db_block]
    set span [caf_dbu $::env(CAF_GATE_SPAN)]
    set gates {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { lappend gates $inst }
    }

    # Banks split into parts, a copy of the gate for each part past the first
    set copies 0
    foreach inst $gates {
        set output [$inst findITerm GCLK]
        if {[$output getNet] eq "NULL"} { error "gate_placement: [$inst getName] clocks nothing" }
        set net [$output getNet]
        set parts [caf_gate_parts [caf_gate_loads_xy $net] $span]
        if {[llength $parts] < 2} continue
        set index 0
        foreach part [lrange $parts 1 end] {
            incr index
            set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_part$index"]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set branch [odb::dbNet_create $block "[$net getName]_part$index"]
            $branch setSigType CLOCK
            [$copy findITerm GCLK] connect $branch
            foreach load $part {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $branch
            }
            lappend gates $copy
            incr copies
        }
        puts [format "gate_placement: %s split into %d parts of at most %.0f um" [$inst getName] \
            [llength $parts] $::env(CAF_GATE_SPAN)]
    }
    if {$copies} { global_connect }

    # Each gate at its loads
    set far 0.0
    foreach inst $gates {
        set loads [caf_gate_loads_xy [[$inst findITerm GCLK] getNet]]
        if {![llength $loads]} { error "gate_placement: [$inst getName] clocks nothing" }
        set sum_x 0.0
        set sum_y 0.0
        foreach load $loads {
            set sum_x [expr {$sum_x + [lindex $load 1]}]
            set sum_y [expr {$sum_y + [lindex $load 2]}]
        }
        set master [$inst getMaster]
        set x [expr {int($sum_x / [llength $loads] - [$master getWidth] / 2.0)}]
        set y [expr {int($sum_y / [llength $loads] - [$master getHeight] / 2.0)}]
        if {[$inst getPlacementStatus] ne "NONE"} {
            lassign [$inst getLocation] old_x old_y
            set far [expr {max($far, [caf_um [expr {abs($x - $old_x) + abs($y - $old_y)}]])}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    puts [format "gate_placement: %d clock gates (%d copies) at their banks, farthest move %.1f um" \
        [llength $gates] $copies $far]
}
caf_place_clock_gates
