# ==============================================================================
# post_cts.tcl : constraints on the built tree, then timing repair
# ==============================================================================

# Port delays count from the registers' mean clock arrival, which exists only
# once the tree is built, so the constraints are read again before repair.
source $::env(CAF_FLOW)/design_query.tcl
source $::env(CAF_FLOW)/buffer_chains.tcl

set ::clock_tree_built 1
source $::env(CAF_FLOW_SDC)
estimate_parasitics -placement
set block [ord::get_db_block]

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
        if {abs($y - $y1) < 40.0} { lappend candidates [list $x [expr {$y0 - ($y - $y1)}]] }
        if {abs($y - $y0) < 40.0} { lappend candidates [list $x [expr {$y1 + ($y0 - $y)}]] }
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

# ------------------------------------------------------------------------------
# Branches round the SRAMs and levelled arrivals
# ------------------------------------------------------------------------------

source $::env(CAF_FLOW)/clock_balance.tcl
cb_setup
cb_round

# ------------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ------------------------------------------------------------------------------

# Each pin gets a buffer of its own, placed at the driver of a net of its
# clock's free tree, which stops at the clock gates. The net must have room
# under the fanout limit of 8, and its driver, with the buffer's delay (0.15
# ns at first, then as measured), should lead the registers' mean arrival by
# CAF_SRAM_CLOCK_LEAD at the slow corner. The buffer carries the long wire
# to the SRAM pin, which on the tree net itself slowed that net's registers
# by up to 0.3 ns. Routing and the ECO moved the lead by up to 0.34 ns
# either way, so the target sits in the middle of the 0 to 0.5 ns that the
# budget allows.
set ::tap_delay 0.15

# On base 1.2 the taps were chosen by their lead at slow alone, and u_list's
# ended 0.009 ns ahead at fast. Where CAF_SRAM_FAST_LEAD is set (base 1.3),
# a tap whose lead at fast falls short of it weighs 500 um of wire for each
# 0.1 ns short.

proc tap_srams {} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    cb_walk clk
    set mean [cb_mean [cb_arrivals]]
    set mean_fast [cb_mean_fast]
    set fast_lead [expr {[info exists ::env(CAF_SRAM_FAST_LEAD)] ? $::env(CAF_SRAM_FAST_LEAD) : ""}]
    set roots [lsort -unique [lmap entry $::caf_sram_clock_pins { lindex $entry 1 }]]
    set pending [lmap name $roots { $block findNet $name }]
    set taps {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || [string match clkbuf_tap_* [$inst getName]]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set out [$iterm getNet]
                lappend pending $out
                if {[llength [$out getITerms]] > 8} continue
                set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
                if {$arrival < $mean - 0.70 || $arrival > $mean - 0.10} continue
                set arrival_fast [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_min_rise]
                lassign [$inst getLocation] x y
                lappend taps [list $out [caf_um $x] [caf_um $y] $arrival $arrival_fast]
            }
        }
    }
    puts [format "post_cts: register mean %.3f ns slow, %.3f ns fast, %d taps within the window" \
        $mean $mean_fast [llength $taps]]

    foreach entry $::caf_sram_clock_pins {
        lassign $entry iterm old_net
        set box [$iterm getBBox]
        set pin_x [caf_um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set pin_y [caf_um [expr {([$box yMin] + [$box yMax]) / 2}]]
        # The buffer's own delay as the last choice left it, where there was one
        set sram [lindex [split [[$iterm getInst] getName] /] 0]
        set buffer [$block findInst "clkbuf_tap_$sram"]
        set delay $::tap_delay
        set delay_fast [expr {0.5 * $::tap_delay}]
        if {$buffer ne "NULL"} {
            set delay [expr {[get_property [get_pins [[$iterm getInst] getName]/A_CLK] arrival_max_rise] -
                [get_property [get_pins clkbuf_tap_$sram/A] arrival_max_rise]}]
            set delay_fast [expr {[get_property [get_pins [[$iterm getInst] getName]/A_CLK] arrival_min_rise] -
                [get_property [get_pins clkbuf_tap_$sram/A] arrival_min_rise]}]
        }
        set target [expr {$mean - $::env(CAF_SRAM_CLOCK_LEAD) - $delay}]
        set best {}
        set best_cost 1e9
        # Base 1.3: taps within 450 um only, where there are any; the fast
        # lead's weight chose one 807 um away, whose slew the ECO then split
        # with a buffer, and the SRAM's clock came 0.4 ns earlier.
        set near $taps
        if {$fast_lead ne ""} {
            set near [lsearch -all -inline -not -exact [lmap tap $taps {
                expr {[cb_way [lindex $tap 1] [lindex $tap 2] $pin_x $pin_y] <= 450.0 ? $tap : ""}
            }] ""]
            if {![llength $near]} { set near $taps }
        }
        foreach tap $near {
            lassign $tap net x y arrival arrival_fast
            if {[llength [$net getITerms]] > 8} continue
            # 0.1 ns off the target weighs as much as 300 um of wire
            set cost [expr {[cb_way $x $y $pin_x $pin_y] + 3000.0 * abs($arrival - $target)}]
            if {$fast_lead ne ""} {
                set short [expr {$fast_lead - ($mean_fast - $arrival_fast - $delay_fast)}]
                set cost [expr {$cost + 5000.0 * max(0.0, $short)}]
            }
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $tap
            }
        }
        if {![llength $best]} { error "post_cts: no clock tap for [[$iterm getInst] getName]" }
        lassign $best net x y arrival arrival_fast
        if {$buffer eq "NULL"} {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "clkbuf_tap_$sram"]
            set branch [odb::dbNet_create $block "clknet_tap_$sram"]
            $branch setSigType CLOCK
            [$buffer findITerm X] connect $branch
            $iterm connect $branch
        } else {
            [$buffer findITerm A] disconnect
        }
        [$buffer findITerm A] connect $net
        $buffer setLocation [caf_dbu $x] [caf_dbu $y]
        $buffer setPlacementStatus PLACED
        puts [format "post_cts: %s on %s, driver at %.3f ns slow, %.3f ns fast, %.0f um away" \
            [[$iterm getInst] getName] [$net getName] $arrival $arrival_fast [cb_way $x $y $pin_x $pin_y]]
    }
    global_connect
    detailed_placement
}

# ------------------------------------------------------------------------------
# Drivers for clock gates with long outputs (base 1.3)
# ------------------------------------------------------------------------------

# A clock gate (sg13g2_slgcp_1) is a weak driver. On the first routed tree
# of base 1.3, levelling and the branches round the SRAMs had left eight
# gates driving nets of 115 to 320 um, and one of them took 1.86 ns at the
# global route's estimate, round an SRAM. A gate whose output net spans
# more than 40 um now drives it through a buf_16 of its own beside it:
# before levelling, so that levelling counts the drivers, and after it for
# the nets that levelling gave a gate.
set ::caf_gate_drivers 0
proc caf_drive_gate_outputs {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    set added 0
    foreach inst [$block getInsts] {
        if {![string match *lgcp* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm GCLK]
        set net [$output getNet]
        if {$net eq "NULL" || [caf_net_hpwl $net] <= 40.0} continue
        set name "clkbuf_gate_$::caf_gate_drivers"
        set buffer [odb::dbInst_create $block $master $name]
        set stub [odb::dbNet_create $block "clknet_gate_$::caf_gate_drivers"]
        $stub setSigType CLOCK
        $output disconnect
        $output connect $stub
        [$buffer findITerm A] connect $stub
        [$buffer findITerm X] connect $net
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts [format "post_cts: %s drives %s (%.0f um) through %s" [$inst getName] [$net getName] \
            [caf_net_hpwl $net] $name]
        incr added
        incr ::caf_gate_drivers
    }
    if {$added} {
        global_connect
        detailed_placement
    }
    puts "post_cts: $added clock gates with a driver of their own"
}

# Levelling moves whole branches, and with them the taps' arrivals, so the
# taps are chosen again once it is done.
if {[info exists ::env(CAF_GATE_PLACEMENT)]} { caf_drive_gate_outputs }
tap_srams
cb_level
if {[info exists ::env(CAF_GATE_PLACEMENT)]} { caf_drive_gate_outputs }
tap_srams


# The lead as the SRAM pin sees it, with the tap's wire, against the mean
# after levelling
estimate_parasitics -placement
cb_walk clk
set mean [cb_mean [cb_arrivals]]
set mean_fast [cb_mean_fast]
foreach entry $::caf_sram_clock_pins {
    set iterm [lindex $entry 0]
    set pin [get_pins [[$iterm getInst] getName]/A_CLK]
    puts [format "post_cts: %s clock leads the register mean by %.3f ns slow, %.3f ns fast" \
        [[$iterm getInst] getName] [expr {$mean - [get_property $pin arrival_max_rise]}] \
        [expr {$mean_fast - [get_property $pin arrival_min_rise]}]]
}

# ------------------------------------------------------------------------------
# Clock nets over the fanout limit
# ------------------------------------------------------------------------------

# The tree builder gave the ring_clk root 16 loads against the kit's limit of
# 8. The loads of such a net are split west to east into groups of at most 8,
# each behind a new buffer of the driver's kind at the group's centre, so
# every load gains the same stage.
set split 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set count [llength $loads]
    if {$count <= 8} continue
    set groups [expr {int(ceil($count / 8.0))}]
    set size [expr {int(ceil(double($count) / $groups))}]
    set sorted [lsort -real -index 0 [lmap iterm $loads {
        set box [[$iterm getInst] getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
    }]]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set name "[$inst getName]_split_$group"
        set buffer [odb::dbInst_create $block [$inst getMaster] $name]
        set branch [odb::dbNet_create $block "[$net getName]_split_$group"]
        $branch setSigType CLOCK
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            lassign $member x y iterm
            $iterm disconnect
            $iterm connect $branch
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        $buffer setLocation [expr {int($sum_x / [llength $members])}] [expr {int($sum_y / [llength $members])}]
        $buffer setPlacementStatus PLACED
    }
    incr split
    puts "post_cts: [$net getName] had $count loads, now $groups buffers"
}
if {$split} { global_connect }

if {$split} { detailed_placement }

# The mean counts registers only, so the port delays stand.
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
if {[llength [caf_remove_buffer_chains]]} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
        -repair_tns 100 -skip_buffering -verbose
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
