# ==============================================================================
# post_cts.tcl : constraints on the built tree, then timing repair
# ==============================================================================

# Port delays count from the registers' mean clock arrival, which exists only
# once the tree is built, so the constraints are read again before repair.
source $::env(CAF_FLOW)/design_query.tcl

set ::clock_tree_built 1
source $::env(CAF_FLOW_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ------------------------------------------------------------------------------

# Each pin goes to the nearest net of its clock's free tree, which stops at
# the clock gates, that has room under the fanout limit of 8 and whose driver
# leads the registers' mean arrival by 0.05 to 0.45 ns at the slow corner, the
# one nearest CAF_SRAM_CLOCK_LEAD first within reach.
set mean [mean_clock_arrival clk slow]
set target [expr {$mean - $::env(CAF_SRAM_CLOCK_LEAD)}]
set block [ord::get_db_block]
set roots [lsort -unique [lmap entry $::caf_sram_clock_pins { lindex $entry 1 }]]
set pending [lmap name $roots { $block findNet $name }]
set taps {}
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set out [$iterm getNet]
            lappend pending $out
            if {[llength [$out getITerms]] > 8} continue
            set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
            if {$arrival < $mean - 0.45 || $arrival > $mean - 0.05} continue
            lassign [$inst getLocation] x y
            lappend taps [list $out [caf_um $x] [caf_um $y] $arrival]
        }
    }
}
puts [format "post_cts: register mean %.3f ns, %d taps within the window" $mean [llength $taps]]

foreach entry $::caf_sram_clock_pins {
    lassign $entry iterm old_net
    set box [$iterm getBBox]
    set pin_x [caf_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [caf_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set best {}
    set best_cost 1e9
    foreach tap $taps {
        lassign $tap net x y arrival
        if {[llength [$net getITerms]] > 8} continue
        # 0.1 ns off the target weighs as much as 50 um of wire
        set cost [expr {abs($x - $pin_x) + abs($y - $pin_y) + 500.0 * abs($arrival - $target)}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $tap
        }
    }
    if {![llength $best]} { error "post_cts: no clock tap for [[$iterm getInst] getName]" }
    lassign $best net x y arrival
    $iterm connect $net
    puts [format "post_cts: %s on %s, driver at %.3f ns, %.0f um away" [[$iterm getInst] getName] \
        [$net getName] $arrival [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
}

# ------------------------------------------------------------------------------
# Tree buffers on the side of their loads
# ------------------------------------------------------------------------------

# Where a branch point of the tree falls inside an SRAM, legalisation puts its
# buffer on the nearer edge, which may be the far side from the loads: the
# net then routes round the SRAM's 784 um, and one such net gave 0.8 ns of
# slew. Each buffer next to an SRAM goes to the side where its input and
# output nets are shortest, counting the way round.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros [caf_box $inst] }
}

proc around {ax ay bx by} {
    set extra 0.0
    foreach box $::caf_macro_boxes {
        lassign $box x0 y0 x1 y1
        if {(($ay >= $y1 && $by <= $y0) || ($by >= $y1 && $ay <= $y0)) && max($ax, $bx) > $x0 && min($ax, $bx) < $x1} {
            set extra [expr {max($extra, min(2 * (min($ax, $bx) - $x0), 2 * ($x1 - max($ax, $bx))))}]
        }
        if {(($ax >= $x1 && $bx <= $x0) || ($bx >= $x1 && $ax <= $x0)) && max($ay, $by) > $y0 && min($ay, $by) < $y1} {
            set extra [expr {max($extra, min(2 * (min($ay, $by) - $y0), 2 * ($y1 - max($ay, $by))))}]
        }
    }
    return [expr {abs($ax - $bx) + abs($ay - $by) + max(0.0, $extra)}]
}

proc tree_cost {x y ends} {
    set cost 0.0
    foreach end $ends { set cost [expr {$cost + [around $x $y {*}$end]}] }
    return $cost
}

set ::caf_macro_boxes $macros
lassign [caf_core] core_x0 core_y0 core_x1 core_y1
set flipped 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    lassign [caf_box $inst] bx0 by0 bx1 by1
    set x [expr {($bx0 + $bx1) / 2.0}]
    set y [expr {($by0 + $by1) / 2.0}]
    set candidates {}
    foreach box $macros {
        lassign $box x0 y0 x1 y1
        if {$x < $x0 || $x > $x1} continue
        if {abs($y - $y1) < 12.0} { lappend candidates [list $x [expr {$y0 - ($y - $y1)}]] }
        if {abs($y - $y0) < 12.0} { lappend candidates [list $x [expr {$y1 + ($y0 - $y)}]] }
    }
    if {![llength $candidates]} continue
    set ends {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            set pin [$other getBBox]
            lappend ends [list [caf_um [expr {([$pin xMin] + [$pin xMax]) / 2}]] [caf_um [expr {([$pin yMin] + [$pin yMax]) / 2}]]]
        }
    }
    set best [list $x $y]
    set best_cost [tree_cost $x $y $ends]
    foreach candidate $candidates {
        lassign $candidate cx cy
        if {$cy < $core_y0 || $cy > $core_y1} continue
        set cost [tree_cost $cx $cy $ends]
        if {$cost < 0.8 * $best_cost} {
            set best $candidate
            set best_cost $cost
        }
    }
    if {$best ne [list $x $y]} {
        lassign $best cx cy
        $inst setLocation [caf_dbu [expr {$cx - ($bx1 - $bx0) / 2.0}]] [caf_dbu [expr {$cy - ($by1 - $by0) / 2.0}]]
        incr flipped
        puts [format "post_cts: %s from %.0f %.0f to %.0f %.0f" [$inst getName] $x $y $cx $cy]
    }
}
puts "post_cts: $flipped tree buffers moved to their loads' side"
if {$flipped} { detailed_placement }

# The mean counts registers only, so the port delays stand.
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
