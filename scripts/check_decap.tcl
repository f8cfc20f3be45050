# ==============================================================================
# check_decap.tcl : decap share of the whitespace and its capacitance
# ==============================================================================

source [file join [file dirname [info script]] .. flow design_query.tcl]

read_db $::env(CAF_DECAP_ODB)
set block [ord::get_db_block]
set decap_cells $::env(CAF_DECAP_CELLS)
set share_limit 80.0
set misses 0

proc figure {name value limit pass} {
    upvar #0 misses misses
    set verdict [expr {$pass ? "ok" : "MISS"}]
    if {!$pass} { incr misses }
    puts [format "%-46s %-30s %-18s %s" $name $value $limit $verdict]
}

puts "check_decap: [file tail $::env(CAF_DECAP_ODB)]"

# ------------------------------------------------------------------------------
# Whitespace
# ------------------------------------------------------------------------------

# Row area less the cells that are not spacers. Spacers are decap or plain
# fill, and what neither covers is empty.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [caf_um [$box dx]] * [caf_um [$box dy]]}]
}

set cell_area  0.0
set decap_area 0.0
set fill_area  0.0
set decap_count {}
set by_row {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "BLOCK"} continue
    set area [expr {[caf_um [$master getWidth]] * [caf_um [$master getHeight]]}]
    set box [$inst getBBox]
    if {[lsearch -exact $decap_cells $name] >= 0} {
        set decap_area [expr {$decap_area + $area}]
        dict incr decap_count $name
        set kind decap
    } elseif {[$master getType] eq "CORE_SPACER"} {
        set fill_area [expr {$fill_area + $area}]
        set kind fill
    } else {
        set cell_area [expr {$cell_area + $area}]
        set kind cell
    }
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $kind]
}
set whitespace [expr {$row_area - $cell_area}]
set empty [expr {max(0.0, $whitespace - $decap_area - $fill_area)}]
set share [expr {$whitespace > 0 ? 100.0 * $decap_area / $whitespace : 0.0}]

figure "row area" [format "%.0f um2" $row_area] "reported" 1
figure "cells, spacers aside" [format "%.0f um2" $cell_area] "reported" 1
figure "whitespace" [format "%.0f um2" $whitespace] "> 0" [expr {$whitespace > 0}]
figure "decap" [format "%.0f um2" $decap_area] "reported" 1
figure "plain fill" [format "%.0f um2" $fill_area] "reported" 1
figure "sites left empty" [format "%.0f um2" $empty] "reported" 1
figure "decap share of the whitespace" [format "%.1f%%" $share] [format ">= %.0f%%" $share_limit] \
    [expr {$share >= $share_limit}]

# Plain fill only where decap does not fit: a run of abutting fill cells at
# least as wide as the narrowest decap breaks the rule.
set narrowest 1e9
foreach name $decap_cells {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "check_decap: no master $name" }
    set narrowest [expr {min($narrowest, [$master getWidth])}]
}
set wide_runs 0
set worst_run 0
dict for {y cells} $by_row {
    set run_x0 ""
    set run_x1 ""
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell x0 x1 kind
        if {$kind eq "fill" && $run_x1 ne "" && $x0 == $run_x1} {
            set run_x1 $x1
            continue
        }
        if {$run_x1 ne "" && $run_x1 - $run_x0 >= $narrowest} { incr wide_runs }
        if {$run_x1 ne ""} { set worst_run [expr {max($worst_run, $run_x1 - $run_x0)}] }
        if {$kind eq "fill"} {
            set run_x0 $x0
            set run_x1 $x1
        } else {
            set run_x0 ""
            set run_x1 ""
        }
    }
    if {$run_x1 ne "" && $run_x1 - $run_x0 >= $narrowest} { incr wide_runs }
}
figure "fill runs as wide as a decap" $wide_runs "0" [expr {$wide_runs == 0}]
figure "widest fill run" [format "%.2f um" [caf_um $worst_run]] [format "< %.2f um" [caf_um $narrowest]] 1

# ------------------------------------------------------------------------------
# Capacitance estimate
# ------------------------------------------------------------------------------

# Gate oxide capacitance of each decap's MOS devices: drawn W x L from the
# kit's CDL, times eps_ox / tox with tox from the kit's device models. This
# is the capacitance in strong inversion, an upper estimate.
proc read_file {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

set cdl [read_file $::env(CAF_CDL)]
set models [read_file $::env(CAF_MOS_MODELS)]
set tox {}
foreach device {nmos pmos} {
    if {![regexp "toxo\\s*=\\s*'(\[0-9.eE+-\]+)\\*sg13g2_lv_${device}_toxo'" $models -> value]} {
        error "check_decap: no toxo for sg13_lv_$device"
    }
    dict set tox $device $value
}
set eps_ox [expr {3.9 * 8.854e-12}]

set total_cap 0.0
foreach name $decap_cells {
    set start [string first ".SUBCKT $name " $cdl]
    set end [string first ".ENDS" $cdl $start]
    if {$start < 0 || $end < 0} { error "check_decap: no subcircuit $name in the CDL" }
    set body [string range $cdl $start $end]
    set cap 0.0
    set devices 0
    foreach line [split $body "\n"] {
        if {![regexp -nocase {^M\S+\s+\S+\s+\S+\s+\S+\s+\S+\s+sg13_lv_(nmos|pmos)\s+(.*)$} $line -> device params]} continue
        if {![regexp {w=([0-9.]+)(u|n)} $params -> w w_unit] || ![regexp {l=([0-9.]+)(u|n)} $params -> l l_unit]} {
            error "check_decap: unreadable device line: $line"
        }
        set m 1
        regexp {m=(\d+)} $params -> m
        set w [expr {$w * ($w_unit eq "u" ? 1e-6 : 1e-9)}]
        set l [expr {$l * ($l_unit eq "u" ? 1e-6 : 1e-9)}]
        set cap [expr {$cap + $m * $w * $l * $eps_ox / [dict get $tox $device]}]
        incr devices
    }
    if {$devices == 0} { error "check_decap: no devices in $name" }
    set count [expr {[dict exists $decap_count $name] ? [dict get $decap_count $name] : 0}]
    figure "$name" [format "%d cells, %.1f fF each" $count [expr {$cap * 1e15}]] "reported" 1
    set total_cap [expr {$total_cap + $count * $cap}]
}
figure "decap capacitance (estimate)" [format "%.2f nF" [expr {$total_cap * 1e9}]] "reported" 1

# ------------------------------------------------------------------------------
# Leakage
# ------------------------------------------------------------------------------

# Liberty cell leakage times the count, at each corner given
foreach lib $::env(CAF_LEAKAGE_LIBS) {
    set text [read_file $lib]
    if {![regexp {leakage_power_unit\s*:\s*"1pW"} $text]} { error "check_decap: $lib does not give leakage in pW" }
    set leakage 0.0
    foreach name $decap_cells {
        set start [string first "cell ($name)" $text]
        if {$start < 0 || ![regexp -start $start {cell_leakage_power\s*:\s*([0-9.eE+-]+)} $text -> value]} {
            error "check_decap: no leakage of $name in $lib"
        }
        set count [expr {[dict exists $decap_count $name] ? [dict get $decap_count $name] : 0}]
        set leakage [expr {$leakage + $count * $value * 1e-12}]
    }
    figure "decap leakage, [file rootname [file tail $lib]]" [format "%.4f mW" [expr {$leakage * 1e3}]] "reported" 1
}

puts ""
if {$misses} {
    puts "check_decap: FAIL, $misses misses"
    exit 1
}
puts "check_decap: PASS"
exit 0
