# ==============================================================================
# check_spares.tcl : spare cell groups, their ties and their spread
# ==============================================================================

source [file join [file dirname [info script]] .. flow design_query.tcl]

read_db $::env(CAF_SPARE_ODB)
set block [ord::get_db_block]
set misses 0

proc figure {name value limit pass} {
    upvar #0 misses misses
    set verdict [expr {$pass ? "ok" : "MISS"}]
    if {!$pass} { incr misses }
    puts [format "%-34s %-28s %-26s %s" $name $value $limit $verdict]
}

puts "check_spares: [file tail $::env(CAF_SPARE_ODB)]"

# Group content as the specification gives it, tie cells included
set group_mix {
    sg13g2_tielo     4
    sg13g2_inv_1     2
    sg13g2_nand2_1   2
    sg13g2_nor2_1    2
    sg13g2_o21ai_1   1
    sg13g2_a21oi_1   1
    sg13g2_mux2_1    1
    sg13g2_buf_8     1
    sg13g2_sdfrbpq_1 1
}
set spread_limit 150.0
set tie_fanout   8

# ------------------------------------------------------------------------------
# Groups and their content
# ------------------------------------------------------------------------------

set groups {}
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^spare_(g\d+)_} [$inst getName] -> group]} {
        dict lappend groups $group $inst
    } elseif {[$master getType] eq "CORE" &&
              ![regexp {^sg13g2_(buf|tie|antenna|dlygate)} [$master getName]]} {
        incr logic_cells
    }
}

figure "groups" [dict size $groups] "> 0" [expr {[dict size $groups] > 0}]

set wrong_mix {}
set spare_cells 0
set boxes {}
dict for {group insts} $groups {
    set counts {}
    foreach inst $insts { dict incr counts [[$inst getMaster] getName] }
    foreach {master count} $group_mix {
        if {![dict exists $counts $master] || [dict get $counts $master] != $count} {
            lappend wrong_mix $group
            break
        }
    }
    if {[dict size $counts] != [llength $group_mix] / 2} { lappend wrong_mix $group }
    set box {}
    foreach inst $insts {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} { incr spare_cells }
        lassign [caf_box $inst] x0 y0 x1 y1
        if {$box eq ""} {
            set box [list $x0 $y0 $x1 $y1]
        } else {
            lassign $box bx0 by0 bx1 by1
            set box [list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]]
        }
    }
    lappend boxes $box
}
set wrong_mix [lsort -unique $wrong_mix]
figure "groups with another mix" [llength $wrong_mix] "0" [expr {[llength $wrong_mix] == 0}]
foreach group [lrange $wrong_mix 0 4] { puts "    $group" }
set share [expr {$logic_cells ? 100.0 * $spare_cells / $logic_cells : 0.0}]
figure "spare cells, ties aside" $spare_cells "reported" 1
figure "share of logic cells" [format "%.2f%% of %d" $share $logic_cells] "1% to 2%" \
    [expr {$share >= 1.0 && $share <= 2.0}]

# ------------------------------------------------------------------------------
# Spread
# ------------------------------------------------------------------------------

# Every site of every row is sampled ten sites apart and at both row ends, so
# a sample may lie up to five sites from the worst site: the limit is reduced
# by that much.
set worst 0.0
set worst_at {}
set samples 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {[caf_um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    set site [caf_um [[$row getSite] getWidth]]
    set x0 [expr {[caf_um [$box xMin]] + $site / 2.0}]
    set x1 [expr {[caf_um [$box xMax]] - $site / 2.0}]
    set near {}
    foreach group_box $boxes {
        lassign $group_box gx0 gy0 gx1 gy1
        set dy [expr {$y < $gy0 ? $gy0 - $y : ($y > $gy1 ? $y - $gy1 : 0.0)}]
        if {$dy <= 2.0 * $spread_limit} { lappend near [list $dy $gx0 $gx1] }
    }
    set xs {}
    for {set x $x0} {$x < $x1} {set x [expr {$x + 10 * $site}]} { lappend xs $x }
    lappend xs $x1
    foreach x $xs {
        set best 1e9
        foreach entry $near {
            lassign $entry dy gx0 gx1
            set d [expr {$dy + ($x < $gx0 ? $gx0 - $x : ($x > $gx1 ? $x - $gx1 : 0.0))}]
            if {$d < $best} { set best $d }
        }
        incr samples
        if {$best > $worst} {
            set worst $best
            set worst_at [list $x $y]
        }
    }
}
set sample_error [expr {5.0 * [caf_um [[[lindex [$block getRows] 0] getSite] getWidth]]}]
set limit [expr {$spread_limit - $sample_error}]
figure "sites sampled" $samples "> 0" [expr {$samples > 0}]
figure "farthest site from a group" [format "%.1f um" $worst] [format "<= %.1f um" $limit] \
    [expr {$samples > 0 && $worst <= $limit}]
if {[llength $worst_at]} { puts [format "    at %.1f %.1f" {*}$worst_at] }

# ------------------------------------------------------------------------------
# Ties, outputs, status, supplies, clocks and chains
# ------------------------------------------------------------------------------

set chained {}
if {[info exists ::env(CAF_SCAN_CHAINS)] && $::env(CAF_SCAN_CHAINS) ne ""} {
    set file [open $::env(CAF_SCAN_CHAINS)]
    foreach line [lrange [split [read $file] "\n"] 1 end] {
        set name [lindex [split $line "\t"] 3]
        if {$name ne ""} { dict set chained [string map {\\ ""} $name] 1 }
    }
    close $file
    figure "chain file flops" [dict size $chained] "> 0" [expr {[dict size $chained] > 0}]
}

set untied {}
set driven {}
set loose {}
set overloaded {}
set clocked {}
set in_chain {}
set unsupplied {}
dict for {group insts} $groups {
    foreach inst $insts {
        set name [$inst getName]
        set tie [string match sg13g2_tie* [[$inst getMaster] getName]]
        if {[$inst getPlacementStatus] ne "FIRM"} { lappend loose $name }
        if {[dict exists $chained $name]} { lappend in_chain $name }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND}} {
                if {$net eq "NULL" || [$net getSigType] ne $type} { lappend unsupplied $name/$pin }
                continue
            }
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend clocked $name/$pin }
            if {$tie} {
                # A tie output drives spare inputs of its own group only
                if {$net eq "NULL"} continue
                set loads 0
                foreach other [$net getITerms] {
                    if {$other eq $iterm} continue
                    incr loads
                    if {![string match "spare_${group}_*" [[$other getInst] getName]]} {
                        lappend overloaded $name
                    }
                }
                if {$loads > $tie_fanout || [llength [$net getBTerms]]} { lappend overloaded $name }
            } elseif {[$iterm isInputSignal]} {
                set held 0
                if {$net ne "NULL" && ![llength [$net getBTerms]]} {
                    foreach other [$net getITerms] {
                        set driver [$other getInst]
                        if {[$other isOutputSignal] && [string match sg13g2_tielo [[$driver getMaster] getName]]
                            && [string match "spare_${group}_*" [$driver getName]]} {
                            set held 1
                        }
                    }
                }
                if {!$held} { lappend untied $name/$pin }
            } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend driven $name/$pin
            }
        }
    }
}
foreach {label list limit} [list \
    "inputs not tied in the group" $untied 0 \
    "outputs with a load" $driven 0 \
    "tie cells with foreign loads" [lsort -unique $overloaded] 0 \
    "cells not fixed" $loose 0 \
    "pins on a clock net" $clocked 0 \
    "flops in a scan chain" $in_chain 0 \
    "supply pins not on their net" $unsupplied 0] {
    figure $label [llength $list] $limit [expr {[llength $list] == $limit}]
    foreach item [lrange $list 0 4] { puts "    $item" }
}

puts ""
if {$misses} {
    puts "check_spares: FAIL, $misses misses"
    exit 1
}
puts "check_spares: PASS"
exit 0
