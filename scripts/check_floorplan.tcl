# ==============================================================================
# check_floorplan.tcl : placed design against the floorplan targets
# ==============================================================================

source $::env(CAF_FLOW)/design_query.tcl

read_db $::env(CAF_CHECK_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set misses 0

proc figure {name value limit pass} {
    upvar #0 misses misses
    set verdict [expr {$pass ? "ok" : "MISS"}]
    if {!$pass} { incr misses }
    puts [format "%-44s %-22s %-26s %s" $name $value $limit $verdict]
}

proc near {value target tolerance} {
    return [expr {abs($value - $target) <= $tolerance}]
}

proc section {title} {
    puts "\n$title"
}

puts "check_floorplan: [file tail $::env(CAF_CHECK_ODB)]"

lassign [caf_core] core_x0 core_y0 core_x1 core_y1
set die [$block getDieArea]
set die_width  [caf_um [$die dx]]
set die_height [caf_um [$die dy]]

set cells {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

section "Outline"

set aspect [expr {$die_width / $die_height}]
figure "die (um)" [format "%.2f x %.2f" $die_width $die_height] "long side east-west" \
    [expr {$die_width > $die_height}]
figure "die aspect ratio" [format %.4f $aspect] "$::env(CAF_ASPECT) within 1%" \
    [near $aspect $::env(CAF_ASPECT) [expr {0.01 * $::env(CAF_ASPECT)}]]

# Utilization is a floorplan target, so it is read from the floorplan's own
# database. Placement adds port buffers and timing-driven resizing on top.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(RESULTS_DIR)/2_floorplan.odb
set area 0.0
foreach inst [[[$floorplan getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [caf_um [$master getWidth]] * [caf_um [$master getHeight]]}]
}
set utilization [expr {$area / $core_area}]
figure "utilization at floorplan" [format "%.1f%%" [expr {100.0 * $utilization}]] \
    [format "%.0f%% within 2 points" [expr {100.0 * $::env(CAF_UTILIZATION)}]] \
    [near $utilization $::env(CAF_UTILIZATION) 0.02]

set placed_utilization [expr {([caf_area $cells] + [caf_area $macros]) / $core_area}]
figure "utilization as placed" [format "%.1f%%" [expr {100.0 * $placed_utilization}]] "reported" 1

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

section "Macros"

set centre_y [expr {($core_y0 + $core_y1) / 2.0}]
set wrappers [caf_module_paths caf_sram_256x64]
figure "SRAM wrappers found" [llength $wrappers] 5 [expr {[llength $wrappers] == 5}]

# The edge that holds a macro's signal pins, as placed
proc pin_edge {macro} {
    lassign [caf_box $macro] x0 y0 x1 y1
    set sum 0.0
    set count 0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set sum [expr {$sum + [caf_um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
        incr count
    }
    set mean [expr {$sum / $count}]
    return [expr {$mean - $y0 < $y1 - $mean ? "south" : "north"}]
}

set tolerance 0.01
foreach wrapper $wrappers {
    set name [lindex [split $wrapper /] end]
    set macro [caf_macro $wrapper]
    lassign [caf_box $macro] x0 y0 x1 y1
    set orientation [$macro getOrient]
    set edge [pin_edge $macro]
    set where [format "%.2f %.2f %s, pins %s" $x0 $y0 $orientation $edge]
    switch $name {
        u_ring_b0 { set pass [expr {[near $x0 $core_x0 $tolerance] && [near $y1 $core_y1 $tolerance] && $orientation eq "R0" && $edge eq "south"}]
                    set limit "north-west, R0, south" }
        u_ring_b1 { set pass [expr {[near $x1 $core_x1 $tolerance] && [near $y1 $core_y1 $tolerance] && $orientation eq "R0" && $edge eq "south"}]
                    set limit "north-east, R0, south" }
        u_ring_a0 { set pass [expr {[near $x0 $core_x0 $tolerance] && [near $y0 $core_y0 $tolerance] && $orientation eq "MX" && $edge eq "north"}]
                    set limit "south-west, MX, north" }
        u_ring_a1 { set pass [expr {[near $x1 $core_x1 $tolerance] && [near $y0 $core_y0 $tolerance] && $orientation eq "MX" && $edge eq "north"}]
                    set limit "south-east, MX, north" }
        u_list    { set from_east [expr {$core_x1 - $x1}]
                    set band_top [expr {$core_y1 - 118.78 - $::env(CAF_MACRO_HALO) - $::env(CAF_PIN_CHANNEL)}]
                    set strip [expr {$band_top - $y1}]
                    set where [format "%.0f um from east, %.0f um below the band top, %s, pins %s" \
                        $from_east $strip $orientation $edge]
                    set pass [expr {$from_east >= 60.0 && $from_east <= 100.0 &&
                        abs($strip - $::env(CAF_LIST_STRIP)) < 3.78 && $orientation eq "R0" && $edge eq "south"}]
                    set limit [format "60-100 east, %.0f below, R0" $::env(CAF_LIST_STRIP)] }
        default   { set pass 0
                    set limit "not in the plan" }
    }
    figure "macro $name" $where $limit $pass
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

section "Keep-outs"

set halo $::env(CAF_MACRO_HALO)
foreach macro $macros {
    set box [$macro getHalo]
    set width [expr {$box eq "NULL" ? 0.0 : [caf_um [$box xMin]]}]
    figure "halo [$macro getName]" [format "%.1f um" $width] ">= $halo um" [expr {$width >= $halo - 1e-6}]

    # No row may reach into the macro or its halo.
    lassign [caf_box $macro] x0 y0 x1 y1
    set inside 0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[caf_um [$rbox xMin]] < $x1 + $halo && [caf_um [$rbox xMax]] > $x0 - $halo &&
            [caf_um [$rbox yMin]] < $y1 + $halo && [caf_um [$rbox yMax]] > $y0 - $halo} {
            incr inside
        }
    }
    figure "rows under [$macro getName] and halo" $inside 0 [expr {$inside == 0}]
}

# Each ring SRAM has a soft blockage over the channel in front of its pins.
foreach wrapper $wrappers {
    if {![string match *u_ring_* $wrapper]} continue
    set macro [caf_macro $wrapper]
    lassign [caf_box $macro] x0 y0 x1 y1
    set edge [pin_edge $macro]
    set depth 0.0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        set box [$blockage getBBox]
        lassign [list [caf_um [$box xMin]] [caf_um [$box yMin]] [caf_um [$box xMax]] [caf_um [$box yMax]]] bx0 by0 bx1 by1
        if {$bx0 > $x0 + 1.0 || $bx1 < $x1 - 1.0} continue
        if {$edge eq "south" && abs($by1 - ($y0 - $halo)) < 1.0} { set depth [expr {$by1 - $by0}] }
        if {$edge eq "north" && abs($by0 - ($y1 + $halo)) < 1.0} { set depth [expr {$by1 - $by0}] }
    }
    figure "pin channel [lindex [split $wrapper /] end]" [format "%.1f um deep" $depth] "soft, 20-40 um" \
        [expr {$depth >= 20.0 && $depth <= 40.0}]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

section "Pins"

foreach wrapper $wrappers {
    set macro_box([lindex [split $wrapper /] end]) [caf_box [caf_macro $wrapper]]
}

set file [open $::env(CAF_PIN_ORDER)]
set lines [split [read $file] "\n"]
close $file

set listed 0
set wrong {}
set disorder {}
foreach line $lines {
    if {[regexp {^\s*(#|$)} $line]} continue
    set pins [lassign $line edge part]
    set names {}
    foreach pin $pins {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pin -> bus high low]} {
            for {set bit $high} {$bit >= $low} {incr bit -1} { lappend names "$bus\[$bit\]" }
        } else {
            lappend names $pin
        }
    }
    set previous ""
    foreach name $names {
        incr listed
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
            lappend wrong "$name (missing)"
            continue
        }
        set box [$bterm getBBox]
        set x [caf_um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [caf_um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set on_edge [switch $edge {
            west  { expr {[$box xMin] == [$die xMin]} }
            east  { expr {[$box xMax] == [$die xMax]} }
            north { expr {[$box yMax] == [$die yMax]} }
            south { expr {[$box yMin] == [$die yMin]} }
            default { expr 0 }
        }]
        set in_stretch [switch $part {
            middle     { expr {$y > [lindex $macro_box(u_ring_a0) 3] && $y < [lindex $macro_box(u_ring_b0) 1]} }
            above_list { expr {$y > [lindex $macro_box(u_list) 3] && $y < [lindex $macro_box(u_ring_b1) 1]} }
            below_list { expr {$y > [lindex $macro_box(u_ring_a1) 3] && $y < [lindex $macro_box(u_list) 1]} }
            gap        { expr {$x > [lindex $macro_box(u_ring_a0) 2] && $x < [lindex $macro_box(u_ring_a1) 0]} }
            default    { expr 0 }
        }]
        if {!$on_edge || !$in_stretch} {
            lappend wrong "$name ($edge $part expected, at [format "%.1f %.1f" $x $y])"
        }
        set along [expr {$edge in {west east} ? -$y : $x}]
        if {$previous ne "" && $along <= $previous} {
            lappend disorder $name
        }
        set previous $along
    }
}
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr ports }
}
figure "ports in the pin order" "$listed of $ports" "all" [expr {$listed == $ports}]
figure "pins off their edge or stretch" [llength $wrong] 0 [expr {[llength $wrong] == 0}]
foreach item [lrange $wrong 0 9] { puts "    $item" }
figure "pins out of order" [llength $disorder] 0 [expr {[llength $disorder] == 0}]
foreach item [lrange $disorder 0 9] { puts "    $item" }

# ------------------------------------------------------------------------------
# Layers and grid
# ------------------------------------------------------------------------------

section "Layers and grid"

set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set min_layer $::env(MIN_ROUTING_LAYER)
set max_layer $::env(MAX_ROUTING_LAYER)
figure "signal routing layers" "$min_layer-$max_layer" "within Metal1-Metal5, top Metal5" \
    [expr {[lsearch $layer_order $min_layer] >= 0 && [lsearch $layer_order $min_layer] <= 4 && $max_layer eq "Metal5"}]

set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[lsearch $layer_order [[$box getTechLayer] getName]] > 4} { incr high_pins }
        }
    }
}
figure "signal pins above Metal5" $high_pins 0 [expr {$high_pins == 0}]

set grid_layers {}
set supply_pin_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set name [[$box getTechLayer] getName]
            if {$name ni $grid_layers} { lappend grid_layers $name }
        }
    }
    set bterm [$block findBTerm [$net getName]]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set name [[$box getTechLayer] getName]
                if {$name ni $supply_pin_layers} { lappend supply_pin_layers $name }
            }
        }
    }
}
figure "grid layers" [join [lsort $grid_layers] ,] "Metal1, Metal5, TopMetal1" \
    [expr {"TopMetal2" ni $grid_layers && "Metal1" in $grid_layers && "Metal5" in $grid_layers && "TopMetal1" in $grid_layers}]
figure "supply pin layers" [join $supply_pin_layers ,] "TopMetal1" [expr {$supply_pin_layers eq "TopMetal1"}]

# Metal5 straps must cross every SRAM (over 90% of its width), where they meet
# its Metal4 supply pins.
foreach macro $macros {
    lassign [caf_box $macro] x0 y0 x1 y1
    set straps 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5"} continue
                if {[caf_um [$box xMax]] - [caf_um [$box xMin]] >= 0.9 * ($x1 - $x0) &&
                    [caf_um [$box yMin]] >= $y0 && [caf_um [$box yMax]] <= $y1} {
                    incr straps
                }
            }
        }
    }
    figure "Metal5 straps across [$macro getName]" $straps ">= 2" [expr {$straps >= 2}]
}

# ------------------------------------------------------------------------------
# Region densities
# ------------------------------------------------------------------------------

section "Region densities"

# Placed cell area over the free area of a box (macros and halos taken out)
proc placed_density {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set area 0.0
    set blocked 0.0
    foreach inst [$block getInsts] {
        lassign [caf_box $inst] ix0 iy0 ix1 iy1
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            set h $::env(CAF_MACRO_HALO)
            set ix0 [expr {$ix0 - $h}]; set iy0 [expr {$iy0 - $h}]
            set ix1 [expr {$ix1 + $h}]; set iy1 [expr {$iy1 + $h}]
            set w [expr {min($ix1, $x1) - max($ix0, $x0)}]
            set h [expr {min($iy1, $y1) - max($iy0, $y0)}]
            if {$w > 0 && $h > 0} { set blocked [expr {$blocked + $w * $h}] }
            continue
        }
        set cx [expr {($ix0 + $ix1) / 2.0}]
        set cy [expr {($iy0 + $iy1) / 2.0}]
        if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
            set area [expr {$area + ($ix1 - $ix0) * ($iy1 - $iy0)}]
        }
    }
    return [expr {$area / (($x1 - $x0) * ($y1 - $y0) - $blocked)}]
}

set free_core [expr {$core_area - [caf_area $macros]}]
set average [expr {[caf_area $cells] / $free_core}]
figure "core average density" [format "%.1f%%" [expr {100.0 * $average}]] "reference" 1

set density_limit $::env(CAF_DENSITY_LIMIT)

# The window file's cells, wherever they were placed
set window_cells [caf_instances_under [caf_module_paths caf_window_rf]]
set xs {}
set ys {}
foreach inst $window_cells {
    lassign [caf_box $inst] ix0 iy0 ix1 iy1
    lappend xs [expr {($ix0 + $ix1) / 2.0}]
    lappend ys [expr {($iy0 + $iy1) / 2.0}]
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
set n [llength $xs]
set wx0 [lindex $xs [expr {$n / 20}]]
set wx1 [lindex $xs [expr {$n - 1 - $n / 20}]]
set wy0 [lindex $ys [expr {$n / 20}]]
set wy1 [lindex $ys [expr {$n - 1 - $n / 20}]]
set window_density [expr {$wx1 - $wx0 < 10.0 || $wy1 - $wy0 < 10.0 ? 1.0 :
    [placed_density $wx0 $wy0 $wx1 $wy1]}]
figure "window file extent (90% of cells)" [format "%.0f x %.0f um" [expr {$wx1 - $wx0}] [expr {$wy1 - $wy0}]] \
    "reported" 1
figure "window file density" [format "%.1f%%" [expr {100.0 * $window_density}]] \
    [format "<= %.0f%%" [expr {100.0 * $density_limit}]] [expr {$window_density <= $density_limit}]

# The CFAR and list controller belong south of u_list, facing its pins, so
# that the band west of u_list, between the SRAM pin channels, stays near the
# core's average.
lassign $macro_box(u_list) list_x0 list_y0 list_x1 list_y1
set band_y0 [expr {[lindex $macro_box(u_ring_a0) 3] + $halo + $::env(CAF_PIN_CHANNEL)}]
set band_y1 [expr {[lindex $macro_box(u_ring_b0) 1] - $halo - $::env(CAF_PIN_CHANNEL)}]
set south [placed_density $list_x0 $band_y0 $list_x1 [expr {$list_y0 - $halo}]]
set north [placed_density $list_x0 [expr {$list_y1 + $halo}] $list_x1 $band_y1]
set band  [placed_density $core_x0 $band_y0 [expr {$list_x0 - $halo}] $band_y1]
figure "south of u_list density" [format "%.1f%%" [expr {100.0 * $south}]] \
    [format "<= %.0f%%" [expr {100.0 * $density_limit}]] [expr {$south <= $density_limit}]
figure "north of u_list density" [format "%.1f%%" [expr {100.0 * $north}]] \
    [format "<= %.0f%%" [expr {100.0 * $density_limit}]] [expr {$north <= $density_limit}]
figure "band west of u_list density" [format "%.1f%%" [expr {100.0 * $band}]] \
    "<= average + 8 points" [expr {$band <= $average + 0.08}]

# Nets with pins on both sides of an SRAM, within its span, route round one
# of its ends. The ring SRAMs have nothing behind them.
foreach wrapper $wrappers {
    set name [lindex [split $wrapper /] end]
    lassign [caf_sram_crossings [caf_macro $wrapper]] count hpwl routed
    set limit [expr {$name eq "u_list" ? $::env(CAF_LIST_CROSSINGS) : 0}]
    figure "nets across $name" [format "%d nets, %.0f um half-perimeter" $count $hpwl] "<= $limit" \
        [expr {$count <= $limit}]
}

# ------------------------------------------------------------------------------
# Window read-port nets
# ------------------------------------------------------------------------------

section "Window read-port nets"

set window_paths [caf_module_paths caf_window_rf]
set window {}
foreach inst [caf_instances_under $window_paths] { dict set window $inst 1 }

proc pin_xy {iterm} {
    set box [$iterm getBBox]
    return [list [caf_um [expr {([$box xMin] + [$box xMax]) / 2}]] [caf_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Half-perimeter of a net's pins, memoized
proc hpwl {net} {
    if {[info exists ::hpwl_memo($net)]} { return $::hpwl_memo($net) }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [pin_xy $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [caf_um [$box xMin]]
        lappend ys [caf_um [$box yMin]]
    }
    set length [expr {[llength $xs] < 2 ? 0.0 :
        [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set ::hpwl_memo($net) $length
    return $length
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# Loads of a net, looking through buffers and inverters
proc final_loads {net {depth 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst] && $depth < 8} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend loads {*}[final_loads [$out getNet] [expr {$depth + 1}]]
                }
            }
        } else {
            lappend loads $inst
        }
    }
    if {[llength [$net getBTerms]]} { lappend loads PORT }
    return $loads
}

# For a net, the longest sum of half-perimeters back to each register that
# launches into it: a dict of register and length.
proc cone {net} {
    if {[info exists ::cone_memo($net)]} { return $::cone_memo($net) }
    set ::cone_memo($net) {}
    set found {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne ""} {
        set inst [$driver getInst]
        set length [hpwl $net]
        if {[[$inst getMaster] isSequential]} {
            dict set found $inst $length
        } else {
            foreach input [$inst getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                dict for {start sum} [cone [$input getNet]] {
                    set total [expr {$sum + $length}]
                    if {![dict exists $found $start] || [dict get $found $start] < $total} {
                        dict set found $start $total
                    }
                }
            }
        }
    }
    set ::cone_memo($net) $found
    return $found
}

# Operand registers: window flops whose output leaves the window file
set operands {}
dict for {inst _} $window {
    if {![[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [final_loads [$iterm getNet]] {
            if {$load eq "PORT" || ![dict exists $window $load]} {
                lappend operands $inst
                break
            }
        }
        if {[lsearch -exact $operands $inst] >= 0} break
    }
}

# Paths into each operand register's data pin from the storage flops. The
# read address registers and their copies are not on a read-port net.
set pairs {}
set reach {}
foreach operand $operands {
    set data [$operand findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    dict for {start length} [cone [$data getNet]] {
        if {![dict exists $window $start]} continue
        dict set pairs [list $start $operand] $length
        dict lappend reach $start $operand
    }
}
set worst 0.0
set worst_pair {}
set count 0
set storage 0
dict for {start ends} $reach {
    if {![regexp {g_slice\\?\[\d+\\?\]\.entry_q} [$start getName]]} continue
    incr storage
    foreach end $ends {
        set length [dict get $pairs [list $start $end]]
        incr count
        if {$length > $worst} {
            set worst $length
            set worst_pair [list [$start getName] [$end getName]]
        }
    }
}
set limit $::env(CAF_READ_NET_LIMIT)
figure "window operand registers" [llength $operands] "> 0" [expr {[llength $operands] > 0}]
figure "window storage flops" $storage "> 0" [expr {$storage > 0}]
figure "read-port paths estimated" $count "> 0" [expr {$count > 0}]
figure "longest read-port path (HPWL sum)" [format "%.1f um" $worst] "<= $limit um" \
    [expr {$count > 0 && $worst <= $limit}]
if {[llength $worst_pair]} {
    puts "    from [lindex $worst_pair 0]"
    puts "    to   [lindex $worst_pair 1]"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts ""
if {$misses} {
    puts "check_floorplan: FAIL, $misses misses"
    exit 1
}
puts "check_floorplan: PASS"
exit 0
