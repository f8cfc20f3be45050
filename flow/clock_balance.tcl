# ==============================================================================
# clock_balance.tcl : clock branches round the SRAMs, register arrivals levelled
# ==============================================================================

# Sourced by post_cts.tcl on the built tree, with the SRAM clock pins still
# out of it. Needs design_query.tcl, the SDC and placement estimates.

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

proc cb_pin_xy {iterm} {
    set box [$iterm getBBox]
    return [list [caf_um [expr {([$box xMin] + [$box xMax]) / 2}]] [caf_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc cb_is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] ne "BLOCK" && [$master isSequential] && ![string match *lgcp* [$master getName]]}]
}

# Walks the tree of one clock from its port. Buffers and clock gates are the
# tree's cells; each net belongs to the domain of the nearest gate above it,
# or to the port's. Fills ::cb_driver, ::cb_domain, ::cb_loads (tree cells
# and registers on a net), ::cb_input (a cell's clock input) and ::cb_cells.
proc cb_walk {clock} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $clock] getNet]
    foreach name {cb_driver cb_domain cb_loads cb_input} { array unset ::$name }
    set ::cb_cells {}
    set ::cb_nets {}
    set ::cb_driver($port_net) ""
    set ::cb_domain($port_net) [$port_net getName]
    set pending [list $port_net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend ::cb_nets $net
        set ::cb_loads($net) {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[cb_is_register $inst]} {
                lappend ::cb_loads($net) $iterm
                continue
            }
            set master [[$inst getMaster] getName]
            if {![regexp {^sg13g2_(buf_|inv_|slgcp|lgcp)} $master]} continue
            set output ""
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output [$other getNet] }
            }
            if {$output eq ""} continue
            lappend ::cb_loads($net) $iterm
            lappend ::cb_cells $inst
            set ::cb_input($inst) $iterm
            set ::cb_driver($output) $inst
            set ::cb_domain($output) [expr {[string match *lgcp* $master] ? [$output getName] : $::cb_domain($net)}]
            lappend pending $output
        }
    }
}

proc cb_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}

# Arrival at the driver's output of a tree net, at a load for the port's net
proc cb_net_arrival {net} {
    set inst $::cb_driver($net)
    if {$inst eq ""} {
        set load [lindex $::cb_loads($net) 0]
        return [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] arrival_max_rise]
    }
    set pin [get_pins [$inst getName]/[[[cb_output_pin $inst] getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

proc cb_output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return ""
}

proc cb_driver_xy {net} {
    set inst $::cb_driver($net)
    if {$inst eq ""} {
        set box [[lindex [$net getBTerms] 0] getBBox]
        return [list [caf_um [expr {([$box xMin] + [$box xMax]) / 2}]] [caf_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    return [cb_pin_xy [cb_output_pin $inst]]
}

# Register arrivals under every tree net, and the tree nets below each net
proc cb_arrivals {} {
    array unset ::cb_arrival
    array unset ::cb_below
    set all {}
    foreach net [lreverse $::cb_nets] {
        set arrivals {}
        set below [list $net]
        foreach iterm $::cb_loads($net) {
            set inst [$iterm getInst]
            if {[info exists ::cb_input($inst)]} {
                set output [cb_output_net $inst]
                lappend arrivals {*}$::cb_arrival($output)
                lappend below {*}$::cb_below($output)
            } else {
                set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                set time [get_property $pin arrival_max_rise]
                lappend arrivals $time
                lappend all $time
            }
        }
        set ::cb_arrival($net) $arrivals
        set ::cb_below($net) $below
    }
    return $all
}

# Mean register arrival at the fast corner: the earliest arrival of each
# register of the last walk, which is the fast corner's with both loaded
proc cb_mean_fast {} {
    set values {}
    foreach net $::cb_nets {
        foreach iterm $::cb_loads($net) {
            if {[info exists ::cb_input([$iterm getInst])]} continue
            lappend values [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_min_rise]
        }
    }
    return [cb_mean $values]
}

proc cb_mean {values} {
    return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

# Length of the way between two points that routes round the SRAMs
proc cb_way {ax ay bx by} {
    set extra 0.0
    foreach box $::cb_macros {
        lassign $box x0 y0 x1 y1
        if {(($ay >= $y1 && $by <= $y0) || ($by >= $y1 && $ay <= $y0)) && max($ax, $bx) > $x0 && min($ax, $bx) < $x1} {
            set extra [expr {max($extra, min(2 * (min($ax, $bx) - $x0), 2 * ($x1 - max($ax, $bx))))}]
        }
    }
    return [expr {abs($ax - $bx) + abs($ay - $by) + max(0.0, $extra)}]
}

proc cb_setup {} {
    set ::cb_macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} { lappend ::cb_macros [caf_box $inst] }
    }
}

# ------------------------------------------------------------------------------
# Branches round the SRAMs
# ------------------------------------------------------------------------------

# The tree builder joins a driver south of an SRAM to loads north of it with
# one straight net. Signals have no vertical layer over an SRAM, so the
# route goes round one end (0.6 ns late at the strip north of u_list in the
# 9c48141 layout, against 0.05 ns in the placement estimate). Such loads move
# to a new buffer at the nearer end of the SRAM, which the estimates then
# see as two short nets.
proc cb_round {} {
    set block [ord::get_db_block]
    lassign [caf_core] core_x0 core_y0 core_x1 core_y1
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
    cb_walk clk
    set rounded 0
    foreach net $::cb_nets {
        lassign [cb_driver_xy $net] dx dy
        foreach box $::cb_macros {
            lassign $box x0 y0 x1 y1
            set far {}
            foreach iterm $::cb_loads($net) {
                lassign [cb_pin_xy $iterm] lx ly
                set crosses [expr {(($dy >= $y1 && $ly <= $y0) || ($ly >= $y1 && $dy <= $y0)) && max($dx, $lx) > $x0 && min($dx, $lx) < $x1}]
                if {$crosses} { lappend far [list $iterm $lx $ly] }
            }
            if {![llength $far]} continue

            # The end with the shorter way, and room for a cell inside the core
            set best ""
            set best_cost 1e9
            foreach end [list [expr {$x0 - 12.0}] [expr {$x1 + 12.0}]] {
                if {$end < $core_x0 + 5.0 || $end > $core_x1 - 5.0} continue
                set cost [expr {abs($dx - $end) + abs($dy - ($y0 + $y1) / 2.0)}]
                foreach load $far {
                    lassign $load iterm lx ly
                    set cost [expr {$cost + abs($lx - $end) + abs($ly - ($y0 + $y1) / 2.0)}]
                }
                if {$cost < $best_cost} {
                    set best $end
                    set best_cost $cost
                }
            }
            if {$best eq ""} continue

            set name "clkbuf_round_$rounded"
            set buffer [odb::dbInst_create $block $buffer_master $name]
            set branch [odb::dbNet_create $block "clknet_round_$rounded"]
            $branch setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch
            foreach load $far {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $branch
            }
            $buffer setLocation [caf_dbu [expr {$best - 2.0}]] [caf_dbu [expr {($y0 + $y1) / 2.0}]]
            $buffer setPlacementStatus PLACED
            puts [format "clock_balance: %s takes %d loads of %s round the SRAM end at x %.0f" \
                $name [llength $far] [$net getName] $best]
            incr rounded
            break
        }
    }
    if {$rounded} {
        global_connect
        detailed_placement
    }
    puts "clock_balance: $rounded branches round SRAMs"
}

# ------------------------------------------------------------------------------
# Register arrivals
# ------------------------------------------------------------------------------

# A branch whose registers all arrive more than 0.08 ns after the mean, or
# all before it, is moved to another net of the same gate's tree whose
# driver arrival makes up the difference. The net must have room under the
# fanout limit of 8, lie within 1000 um by a way that does not cross an SRAM,
# and not be below the branch, and 300 um of wire weighs as much as 0.1 ns
# off. An early branch with no such net gets a buffer in front of it. Each
# round estimates again. Called after the SRAM taps, whose long nets slow
# the other loads of the net they join.
set ::cb_keep_moved [info exists ::env(CAF_GATE_PLACEMENT)]

proc cb_level {} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
    set ::cb_delays 0
    set tolerance 0.08
    for {set round 0} {$round < 8} {incr round} {
        estimate_parasitics -placement
        cb_walk clk
        set all [cb_arrivals]
        set mean [cb_mean $all]
        set low [tcl::mathfunc::min {*}$all]
        set high [tcl::mathfunc::max {*}$all]
        puts [format "clock_balance: round %d, %d registers, %.3f min %.3f mean %.3f max ns" \
            $round [llength $all] $low $mean $high]
        # Every register the first walk found must stay on the tree.
        if {$round == 0} {
            set registers [llength $all]
        } elseif {[llength $all] != $registers} {
            error "clock_balance: round $round reaches [llength $all] registers, round 0 reached $registers"
        }

        # Branches wholly off the mean, the highest of each chain only
        set candidates {}
        foreach net $::cb_nets {
            set inst $::cb_driver($net)
            if {$inst eq "" || ![llength $::cb_arrival($net)]} continue
            set values $::cb_arrival($net)
            set late [expr {[tcl::mathfunc::min {*}$values] > $mean + $tolerance}]
            set early [expr {[tcl::mathfunc::max {*}$values] < $mean - $tolerance}]
            if {!$late && !$early} continue
            set parent [$::cb_input($inst) getNet]
            set parent_values $::cb_arrival($parent)
            if {$late && [tcl::mathfunc::min {*}$parent_values] > $mean + $tolerance} continue
            if {$early && [tcl::mathfunc::max {*}$parent_values] < $mean - $tolerance} continue
            set shift [expr {$mean - [cb_mean $values]}]
            lappend candidates [list [expr {abs($shift)}] $inst $net $parent $shift]
        }

        set moved 0
        set touched {}
        foreach candidate [lsort -real -decreasing -index 0 $candidates] {
            lassign $candidate size inst net parent shift
            # A branch moved in this round, or one under it, stays: the walk's
            # lists of what lies below are stale for it (two moves of one
            # round closed a loop of two tree buffers on base 1.3). Base 1.2
            # keeps its released tree, which had no such loop, so the rule
            # holds where CAF_GATE_PLACEMENT is set (base 1.3).
            if {[dict exists $touched $parent]} continue
            if {$::cb_keep_moved && [dict exists $touched $net]} continue
            lassign [cb_pin_xy $::cb_input($inst)] ux uy
            set parent_arrival [cb_net_arrival $parent]
            set below $::cb_below($net)
            set best ""
            set best_error [expr {abs($shift) - 0.03}]
            foreach other $::cb_nets {
                if {$other eq $parent || $::cb_domain($other) ne $::cb_domain($parent)} continue
                if {[lsearch -exact $below $other] >= 0 || [dict exists $touched $other]} continue
                if {[llength [$other getITerms]] > 8 || [string match clknet_tap_* [$other getName]]} continue
                lassign [cb_driver_xy $other] ox oy
                set way [cb_way $ox $oy $ux $uy]
                if {$way > 1000.0 || $way > abs($ox - $ux) + abs($oy - $uy) + 50.0} continue
                set change [expr {[cb_net_arrival $other] - $parent_arrival}]
                # 0.1 ns off weighs as much as 300 um of wire
                set error [expr {abs($change - $shift) + $way / 3000.0}]
                if {$error < $best_error} {
                    set best $other
                    set best_error $error
                }
            }
            # An early branch with no later net nearby gets a buffer in front
            if {$best eq "" && $shift > 0.0} {
                set name "clkbuf_delay_$::cb_delays"
                set buffer [odb::dbInst_create $block $buffer_master $name]
                set branch [odb::dbNet_create $block "clknet_delay_$::cb_delays"]
                $branch setSigType CLOCK
                set iterm $::cb_input($inst)
                $iterm disconnect
                [$buffer findITerm A] connect $parent
                [$buffer findITerm X] connect $branch
                $iterm connect $branch
                $buffer setLocation [caf_dbu $ux] [caf_dbu $uy]
                $buffer setPlacementStatus PLACED
                incr ::cb_delays
                dict set touched $parent 1
                if {$::cb_keep_moved} { foreach under $below { dict set touched $under 1 } }
                incr moved
                puts [format "clock_balance: %s (%d registers, %+.3f ns to the mean) behind %s" \
                    [$inst getName] [llength $::cb_arrival($net)] $shift $name]
                continue
            }
            if {$best eq ""} {
                if {abs($shift) > 0.2} {
                    puts [format "clock_balance: no net for %s (%d registers, %+.3f ns to the mean)" \
                        [$inst getName] [llength $::cb_arrival($net)] $shift]
                }
                continue
            }
            set iterm $::cb_input($inst)
            $iterm disconnect
            $iterm connect $best
            dict set touched $parent 1
            dict set touched $best 1
            if {$::cb_keep_moved} { foreach under $below { dict set touched $under 1 } }
            incr moved
            puts [format "clock_balance: %s (%d registers, %+.3f ns to the mean) from %s to %s" \
                [$inst getName] [llength $::cb_arrival($net)] $shift [$parent getName] [$best getName]]
        }

        # Buffers left without loads
        set removed 0
        set again 1
        while {$again} {
            set again 0
            foreach inst [$block getInsts] {
                if {![string match clkbuf_* [$inst getName]]} continue
                set output [cb_output_net $inst]
                if {$output eq "" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                incr removed
                set again 1
            }
        }
        puts "clock_balance: round $round moved $moved branches, removed $removed buffers"
        if {!$moved} break
    }
    if {$::cb_delays} {
        global_connect
        detailed_placement
    }
    puts "clock_balance: $::cb_delays delay buffers"
    estimate_parasitics -placement
}
