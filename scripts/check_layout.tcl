# ==============================================================================
# check_layout.tcl : routed layout against the block's layout targets
# ==============================================================================

source [file join [file dirname [info script]] .. flow design_query.tcl]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set database  [setting CAF_LAYOUT_ODB build/flow-1.2/results/ihp-sg13g2/caf/base/6_final.odb]
set pin_order [setting CAF_PIN_ORDER flow/caf.pins]

# The guides give a length only as an estimate, so they are read only on
# request, and the verdict says so.
set estimate [expr {[setting CAF_READ_NET_ESTIMATE 0] ne "0"}]

set read_net_limit   400.0
set aspect_target    1.6
set aspect_tolerance 0.01
set layer_order      {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set top_signal_layer Metal5

read_db $database
set block [ord::get_db_block]
set die   [$block getDieArea]
set misses 0

proc figure {name value limit pass} {
    upvar #0 misses misses
    set verdict [expr {$pass ? "ok" : "MISS"}]
    if {!$pass} { incr misses }
    puts [format "%-26s %-50s %-30s %s" $name $value $limit $verdict]
}

puts "check_layout: [file tail $database][expr {$estimate ? ", read-port lengths estimated from guides" : ""}]"
puts ""

# ------------------------------------------------------------------------------
# Window read-port nets
# ------------------------------------------------------------------------------

# Storage flops and operand registers, by their RTL names
set storage  {}
set operands {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [$inst getName]
    if {[regexp {u_window/g_slice\\?\[(\d+)\\?\]\.entry_q\\?\[(\d+)\\?\]} $name -> slice entry]} {
        dict set storage $inst [list $slice $entry]
    } elseif {[regexp {u_window/g_slice\\?\[(\d+)\\?\]\.op_a_q} $name -> slice]} {
        dict set operands $inst [list $slice a]
    } elseif {[regexp {u_window/g_slice\\?\[(\d+)\\?\]\.g_port\\?\[(\d+)\\?\]\.op_b_q} $name -> slice port]} {
        dict set operands $inst [list $slice $port]
    }
}

# Length of one net in um: its routed wire, or the centre lines of its guides
set unrouted {}
proc net_length {net} {
    global estimate unrouted
    if {$estimate} {
        set length 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set length [expr {$length + abs([$box dx] - [$box dy])}]
        }
        if {[llength [$net getGuides]] == 0} { dict set unrouted $net 1 }
        return [caf_um $length]
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        dict set unrouted $net 1
        return 0.0
    }

    # A segment's box is its length plus half a width at each end.
    set length 0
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
    rename $paths ""
    rename $path ""
    rename $shape ""
    return [caf_um $length]
}

# For a net, the longest sum of net lengths back to each register that
# launches into it: a dict of register and {length nets}.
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
        set length [net_length $net]
        if {[[$inst getMaster] isSequential]} {
            dict set found $inst [list $length 1]
        } else {
            foreach input [$inst getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                dict for {start path} [cone [$input getNet]] {
                    lassign $path sum nets
                    set total [expr {$sum + $length}]
                    if {![dict exists $found $start] || [lindex [dict get $found $start] 0] < $total} {
                        dict set found $start [list $total [expr {$nets + 1}]]
                    }
                }
            }
        }
    }
    set ::cone_memo($net) $found
    return $found
}

set paths {}
dict for {operand _} $operands {
    set data [$operand findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    dict for {start path} [cone [$data getNet]] {
        if {[dict exists $storage $start]} {
            dict set paths [list $start $operand] $path
        }
    }
}

# Entries 0 to 7 are read by the A port, entries 8 to 23 by every B port.
set missing 0
set expected 0
dict for {start where} $storage {
    lassign $where slice entry
    dict for {operand port} $operands {
        if {[lindex $port 0] != $slice} continue
        if {($entry < 8) != ([lindex $port 1] eq "a")} continue
        incr expected
        if {![dict exists $paths [list $start $operand]]} { incr missing }
    }
}

# Read-port nets are those with a storage flop in their cone.
set nets {}
foreach net [array names ::cone_memo] {
    foreach start [dict keys $::cone_memo($net)] {
        if {[dict exists $storage $start]} {
            dict set nets $net 1
            break
        }
    }
}
set unrouted [dict filter $unrouted script {net _} {dict exists $nets $net}]
set ranked [lsort -real -decreasing -index 1 [lmap {pair path} $paths {list $pair [lindex $path 0] [lindex $path 1]}]]
set longest [expr {[llength $ranked] ? [lindex $ranked 0 1] : 0.0}]
set kind [expr {$estimate ? "estimated from guides" : "routed"}]

if {[dict size $storage] == 0 || [dict size $operands] == 0} {
    figure "read-port paths" "no storage or operand registers found" "16 slices" 0
} elseif {[dict size $unrouted]} {
    set what [expr {$estimate ? "without guides" : "without wires"}]
    figure "read-port paths" "[dict size $unrouted] of [dict size $nets] nets $what" "every net measured" 0
    if {!$estimate} {
        puts "    the database is not detail-routed, so no routed length can be measured"
        puts "    (CAF_READ_NET_ESTIMATE=1 gives an estimate from the global-route guides)"
    }
} else {
    figure "read-port paths" "$expected expected, [llength $ranked] found, [dict size $nets] nets" \
        "every storage-operand pair" [expr {$missing == 0 && [llength $ranked] == $expected}]
    figure "read-port length" [format "%.1f um longest, %s" $longest $kind] \
        [format "<= %.0f um" $read_net_limit] [expr {$longest <= $read_net_limit}]
    foreach item [lrange $ranked 0 9] {
        lassign $item pair length count
        lassign $pair start operand
        puts [format "    %7.1f um  %2d nets  %s -> %s" $length $count \
            [string map {\\ ""} [$start getName]] [string map {\\ ""} [$operand getName]]]
    }
}

# Read address copies, one for each quadrant of four slices. Each net from a
# copy to the multiplexers is held to the read-port net limit, and the
# longest path from a copy to an operand register is reported.
set lanes [llength [lsort -unique [lmap {inst where} $operands {
    expr {[lindex $where 1] eq "a" ? [continue] : [lindex $where 1]}
}]]]
set addresses {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp {u_window/.*rd_[ab]_entry_q} [$inst getName]]} {
        dict set addresses $inst 1
    }
}
set select_longest 0.0
set select_paths 0
dict for {operand _} $operands {
    set data [$operand findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    dict for {start path} [cone [$data getNet]] {
        if {![dict exists $addresses $start]} continue
        incr select_paths
        set select_longest [expr {max($select_longest, [lindex $path 0])}]
    }
}
set select_nets {}
set pending [lmap inst [dict keys $addresses] { [$inst findITerm Q] getNet }]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $select_nets $net]} continue
    dict set select_nets $net [net_length $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend pending [$output getNet] }
        }
    }
}
set select_net_longest [expr {[dict size $select_nets] ? [tcl::mathfunc::max {*}[dict values $select_nets]] : 0.0}]
set copies [expr {4 * (3 + 4 * $lanes)}]
figure "read address registers" "[dict size $addresses] flops, $lanes lanes" "$copies, 4 copies" \
    [expr {[dict size $addresses] == $copies}]
figure "read address nets" [format "%.1f um longest of %d nets, %s" $select_net_longest [dict size $select_nets] $kind] \
    [format "<= %.0f um" $read_net_limit] [expr {$select_paths > 0 && $select_net_longest <= $read_net_limit}]
foreach {net length} [lrange [lsort -real -decreasing -stride 2 -index 1 $select_nets] 0 5] {
    puts [format "    %7.1f um  %s" $length [string map {\\ ""} [$net getName]]]
}
figure "read address paths" [format "%.1f um longest of %d" $select_longest $select_paths] "reported" 1

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set die_width  [caf_um [$die dx]]
set die_height [caf_um [$die dy]]
set aspect [expr {$die_width / $die_height}]
figure "die aspect ratio" [format "%.4f (%.2f x %.2f um)" $aspect $die_width $die_height] \
    [format "%.1f within %.0f%%" $aspect_target [expr {100.0 * $aspect_tolerance}]] \
    [expr {abs($aspect - $aspect_target) <= $aspect_tolerance * $aspect_target}]
figure "long side" [expr {$die_width > $die_height ? "east-west" : "north-south"}] "east-west" \
    [expr {$die_width > $die_height}]

# Fill and decap cells are both CORE SPACER in this kit, and neither counts.
set cells {}
set macros {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getType] {
        BLOCK       { lappend macros $inst }
        CORE_SPACER { }
        default     { lappend cells $inst }
    }
}
lassign [caf_core] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set cell_area [caf_area $cells]
set macro_area [caf_area $macros]
figure "utilization" [format "%.1f%% (%.0f + %.0f of %.0f um2)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area] "reported" 1

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

foreach macro $macros {
    set macro_box([lindex [split [$macro getName] /] 0]) [caf_box $macro]
}

set file [open $pin_order]
set lines [split [read $file] "\n"]
close $file

set listed {}
set wrong {}
set disorder {}
set previous {}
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
    foreach name $names {
        dict incr listed $name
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

        # Order runs over the whole edge, so the lines of one edge follow on.
        set along [expr {$edge in {west east} ? -$y : $x}]
        if {[dict exists $previous $edge] && $along <= [dict get $previous $edge]} {
            lappend disorder "$name ($edge)"
        }
        dict set previous $edge $along
    }
}

set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { lappend ports [$bterm getName] }
}
set unlisted [lmap port $ports {expr {[dict exists $listed $port] ? [continue] : $port}}]
set twice [lmap {name count} $listed {expr {$count > 1 ? $name : [continue]}}]
figure "ports in the pin order" "[dict size $listed] of [llength $ports], [llength $twice] twice" \
    "all, once" [expr {[llength $unlisted] == 0 && [llength $twice] == 0}]
foreach item [lrange [concat $unlisted $twice] 0 9] { puts "    $item" }
figure "pin sides" "[llength $wrong] off their edge or stretch" 0 [expr {[llength $wrong] == 0}]
foreach item [lrange $wrong 0 9] { puts "    $item" }
figure "pin order" "[llength $disorder] out of order" 0 [expr {[llength $disorder] == 0}]
foreach item [lrange $disorder 0 9] { puts "    $item" }

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# Every layer that a net's wire touches: a via reports the layer it lands on.
proc wire_layers {wire} {
    set layers {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM $odb::dbWireDecoder_RULE]} continue
        dict set layers [[$decoder getLayer] getName] 1
    }
    rename $decoder ""
    return [dict keys $layers]
}

set signal_layers {}
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {$estimate} {
        foreach guide [$net getGuides] { dict set signal_layers [[$guide getLayer] getName] 1 }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed_nets
    foreach layer [wire_layers $wire] { dict set signal_layers $layer 1 }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { dict set signal_layers [[$box getTechLayer] getName] 1 }
    }
}
set used [lsort -command {apply {{a b} {
    expr {[lsearch $::layer_order $a] - [lsearch $::layer_order $b]}
}}} [dict keys $signal_layers]]
set top [lindex $used end]
if {!$estimate && $routed_nets == 0} {
    figure "top signal layer" "no routed signal wires" $top_signal_layer 0
} else {
    figure "top signal layer" "$top[expr {$estimate ? " (guides)" : ""}], from [lindex $used 0]" \
        "$top_signal_layer or below" [expr {[lsearch $layer_order $top] <= [lsearch $layer_order $top_signal_layer]}]
}

# TopMetal2 anywhere: special wires, pins, obstructions and the cells' views
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set layers [list [[$box getTechLayer] getName]]
            } else {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
            }
            if {"TopMetal2" in $layers} { dict set high "net [$net getName]" 1 }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} { dict set high "pin [$bterm getName]" 1 }
        }
    }
}
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal2"} { dict set high "obstruction" 1 }
}
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getMaster] 1 }
foreach master [dict keys $masters] {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    }
    foreach box $boxes {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
            dict set high "cell [$master getName]" 1
        }
    }
}
figure "TopMetal2 shapes" "[dict size $high] owners" 0 [expr {[dict size $high] == 0}]
foreach item [lrange [dict keys $high] 0 9] { puts "    $item" }

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts ""
if {$misses} {
    puts "check_layout: FAIL, $misses misses"
    exit 1
}
puts "check_layout: PASS[expr {$estimate ? " (read-port lengths are estimates)" : ""}]"
exit 0
