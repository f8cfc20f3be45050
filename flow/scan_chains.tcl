# ==============================================================================
# scan_chains.tcl : eight scan chains stitched by placement
# ==============================================================================
# Call after global placement: caf_stitch_scan_chains CHAIN_FILE

source $::env(CAF_FLOW)/design_query.tcl

# Register instances clocked from a port, with the number of inversions on the
# way. The trace passes buffers, inverters and clock gates, and stops at
# register clock pins and macros. Any other cell on a clock net is an error.
proc caf_scan_clock_sinks {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan_chains: no clock port $port"
    }

    set sinks {}
    set gates {}
    set lookup {}
    set pending [list [list [$bterm getNet] 0]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net inversions
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1

        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getType] eq "BLOCK"} continue

            set key [$master getName]/[[$iterm getMTerm] getName]
            if {![dict exists $lookup $key]} {
                dict set lookup $key [list \
                    [lindex [get_lib_cells -quiet */[$master getName]] 0] \
                    [lindex [get_lib_pins -quiet */$key] 0]]
            }
            lassign [dict get $lookup $key] cell pin
            if {$cell eq "" || $pin eq ""} {
                error "scan_chains: $port reaches [$inst getName], a cell without Liberty"
            }

            if {[get_property $pin is_register_clock]} {
                dict set sinks [$inst getName] $inversions
                continue
            }

            set step 0
            if {[get_property $cell is_buffer]} {
            } elseif {[get_property $cell is_inverter]} {
                set step 1
            } elseif {[get_property $pin is_clock]} {
                lappend gates [$inst getName]
            } else {
                error "scan_chains: $port reaches pin [[$iterm getMTerm] getName] of [$inst getName]"
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend pending [list [$out getNet] [expr {$inversions + $step}]]
                }
            }
        }
    }
    return [list $sinks [lsort -unique $gates]]
}

# Serpentine order of a group of flops: bands of rows from south to north
# (or north to south), alternating west-east direction in each band.
proc caf_scan_walk {flops band northward} {
    set rows {}
    foreach flop $flops {
        lassign $flop name x y
        dict lappend rows [expr {int(floor($y / $band))}] $flop
    }
    set order [lsort -integer [dict keys $rows]]
    if {!$northward} {
        set order [lreverse $order]
    }

    set walk {}
    set eastward 1
    foreach row $order {
        set sorted [lsort -real -index 1 [dict get $rows $row]]
        if {!$eastward} {
            set sorted [lreverse $sorted]
        }
        lappend walk {*}$sorted
        set eastward [expr {!$eastward}]
    }
    return $walk
}

proc caf_stitch_scan_chains {chain_file} {
    set block [ord::get_db_block]
    set core_chains 7

    # --------------------------------------------------------------------------
    # Registers, clocks and scan pins
    # --------------------------------------------------------------------------

    set registers {}
    foreach cell [all_registers -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] getType] eq "BLOCK"} continue
        if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
            error "scan_chains: [$inst getName] ([[$inst getMaster] getName]) is no scan flop"
        }
        dict set registers [$inst getName] $inst
    }

    lassign [caf_scan_clock_sinks clk] core_sinks core_gates
    lassign [caf_scan_clock_sinks ring_clk] ring_sinks ring_gates
    puts "scan_chains: clk reaches [dict size $core_sinks] registers through [llength $core_gates] clock gates"
    puts "scan_chains: ring_clk reaches [dict size $ring_sinks] registers through [llength $ring_gates] clock gates"

    # Registers on scan_en, through its port buffers
    set enabled {}
    set pending [list [[$block findBTerm scan_en] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
            if {$cell ne "" && [get_property $cell is_buffer]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
                dict set enabled [$inst getName] 1
            }
        }
    }

    set clock_sinks [dict merge $core_sinks $ring_sinks]
    set failures {}
    foreach name [dict keys $registers] {
        set clocks {}
        if {[dict exists $core_sinks $name]} { lappend clocks clk }
        if {[dict exists $ring_sinks $name]} { lappend clocks ring_clk }
        if {[llength $clocks] != 1} {
            lappend failures "$name is clocked by {$clocks}"
        } elseif {[dict get $clock_sinks $name] % 2} {
            lappend failures "$name takes an inverted clock"
        }
        if {![dict exists $enabled $name]} {
            lappend failures "$name has SCE off scan_en"
        }
    }
    foreach name [dict keys $clock_sinks] {
        if {![dict exists $registers $name]} {
            lappend failures "clock sink $name is no register"
        }
    }
    if {[llength $failures]} {
        foreach failure $failures { puts "scan_chains: $failure" }
        error "scan_chains: [llength $failures] registers cannot be chained"
    }

    # First stages of the synchronizers, which must not end a chain
    set first_stages {}
    set sync_paths [concat [caf_module_paths caf_sync] [caf_module_paths caf_reset_sync]]
    foreach path $sync_paths {
        set found 0
        foreach name [dict keys $registers] {
            if {[string first "$path/stage1_q" $name] == 0} {
                dict set first_stages $name 1
                incr found
            }
        }
        if {!$found} {
            error "scan_chains: no first stage found in $path"
        }
    }
    puts "scan_chains: [dict size $first_stages] synchronizer first stages in [llength $sync_paths] synchronizers"

    # A chain ends on a register with a live reset, so scan_out is known after
    # reset in functional mode, and never on a synchronizer's first stage.
    set tie_nets {}
    foreach inst [$block getInsts] {
        if {[string match *tie* [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    dict set tie_nets [[$iterm getNet] getId] 1
                }
            }
        }
    }
    set ends {}
    foreach name [dict keys $registers] {
        set reset [[dict get $registers $name] findITerm RESET_B]
        if {[dict exists $first_stages $name] || $reset eq "NULL" || [$reset getNet] eq "NULL"} continue
        if {![dict exists $tie_nets [[$reset getNet] getId]]} {
            dict set ends $name 1
        }
    }

    # --------------------------------------------------------------------------
    # Chain membership and order
    # --------------------------------------------------------------------------

    set rows [$block getRows]
    set row_height [caf_um [[[lindex $rows 0] getSite] getHeight]]
    set core_flops {}
    set ring_flops {}
    foreach name [lsort [dict keys $registers]] {
        set box [[dict get $registers $name] getBBox]
        set flop [list $name [caf_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [caf_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        if {[dict exists $core_sinks $name]} {
            lappend core_flops $flop
        } else {
            lappend ring_flops $flop
        }
    }

    # The clk flops are cut into seven strips of equal count from west to
    # east, chain 6 westmost as the scan pins are ordered. Each chain runs
    # north through the west half of its strip and back south through the
    # east half, so both its ends lie on the south side near the scan pins.
    set core_flops [lsort -real -index 1 $core_flops]
    set total [llength $core_flops]
    set groups {}
    for {set strip 0} {$strip < $core_chains} {incr strip} {
        set first [expr {$strip * $total / $core_chains}]
        set last  [expr {($strip + 1) * $total / $core_chains - 1}]
        dict set groups [expr {$core_chains - 1 - $strip}] [lrange $core_flops $first $last]
    }
    dict set groups 7 [lsort -real -index 1 $ring_flops]

    set chains {}
    foreach chain [lsort -integer [dict keys $groups]] {
        set flops [dict get $groups $chain]
        set count [llength $flops]
        if {$count < 2} {
            error "scan_chains: chain $chain would hold $count flops"
        }

        # Band height from the flop density of the strip, about the spacing
        # that makes west-east and south-north hops equally long.
        set xs [lmap flop $flops {lindex $flop 1}]
        set ys [lmap flop $flops {lindex $flop 2}]
        set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set band [expr {max(1, round(sqrt(1.5 * $width * $height / $count) / $row_height)) * $row_height}]

        set half [expr {($count + 1) / 2}]
        set order [concat \
            [caf_scan_walk [lrange $flops 0 [expr {$half - 1}]] $band 1] \
            [caf_scan_walk [lrange $flops $half end] $band 0]]
        set order [lmap flop $order {lindex $flop 0}]

        # Move the nearest allowed end flop to the end of the chain
        set position [llength $order]
        while {[incr position -1] >= 0} {
            if {[dict exists $ends [lindex $order $position]]} break
        }
        if {$position < 0} {
            error "scan_chains: chain $chain has no register that may end it"
        }
        set end [lindex $order $position]
        set order [concat [lreplace $order $position $position] [list $end]]
        dict set chains $chain $order
    }

    # Balance of the clk chains
    set lengths [lmap chain [lsort -integer [dict keys $chains]] {
        if {$chain == 7} continue
        llength [dict get $chains $chain]
    }]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    if {$longest > 1.1 * $shortest} {
        error "scan_chains: clk chains of $shortest to $longest flops are not balanced within 10%"
    }

    # --------------------------------------------------------------------------
    # Stitching
    # --------------------------------------------------------------------------

    dict for {chain order} $chains {
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        if {$previous eq "NULL"} {
            error "scan_chains: scan_in\[$chain\] has no net"
        }
        foreach name $order {
            set inst [dict get $registers $name]
            set scan_in [$inst findITerm SCD]
            $scan_in disconnect
            $scan_in connect $previous
            set previous [[$inst findITerm Q] getNet]
        }

        # The RTL ties scan_out low: the tie cell and its net go, and the port
        # joins the last flop's output net.
        set port [$block findBTerm "scan_out\[$chain\]"]
        set tied [$port getNet]
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            if {![string match *tie* [[$driver getMaster] getName]]} {
                error "scan_chains: scan_out\[$chain\] is driven by [$driver getName], not a tie cell"
            }
            odb::dbInst_destroy $driver
        }
        $port disconnect
        odb::dbNet_destroy $tied
        $port connect $previous
    }

    # --------------------------------------------------------------------------
    # Chains traced back from the netlist
    # --------------------------------------------------------------------------

    set chained {}
    set file [open $chain_file w]
    puts $file "chain\tclock\tposition\tinstance"
    dict for {chain order} $chains {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set traced {}
        set wire 0.0
        set last_xy {}
        while {1} {
            set next {}
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend next [$iterm getInst]
                }
            }
            if {[llength $next] == 0} break
            if {[llength $next] > 1} {
                error "scan_chains: chain $chain forks at net [$net getName]"
            }
            set inst [lindex $next 0]
            if {[dict exists $chained [$inst getName]]} {
                error "scan_chains: [$inst getName] is on two chains or a loop"
            }
            dict set chained [$inst getName] $chain
            lappend traced [$inst getName]
            set box [$inst getBBox]
            set xy [list [caf_um [$box xMin]] [caf_um [$box yMin]]]
            if {[llength $last_xy]} {
                set wire [expr {$wire + abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
            }
            set last_xy $xy
            set net [[$inst findITerm Q] getNet]
        }
        set out [$block findBTerm "scan_out\[$chain\]"]
        if {[$out getNet] ne $net} {
            error "scan_chains: chain $chain does not end on scan_out\[$chain\]"
        }
        if {$traced ne $order} {
            error "scan_chains: chain $chain as traced differs from its plan"
        }

        set clocks [lsort -unique [lmap name $traced {
            expr {[dict exists $core_sinks $name] ? "clk" : "ring_clk"}
        }]]
        if {[llength $clocks] != 1} {
            error "scan_chains: chain $chain mixes clocks $clocks"
        }
        if {[dict exists $first_stages [lindex $traced end]]} {
            error "scan_chains: chain $chain ends on a synchronizer's first stage"
        }

        set position 0
        foreach name $traced {
            puts $file "$chain\t$clocks\t$position\t$name"
            incr position
        }
        puts [format "scan_chains: chain %d  %-8s %5d flops  %7.0f um  first %s  last %s" \
            $chain $clocks [llength $traced] $wire [lindex $traced 0] [lindex $traced end]]
    }
    close $file

    set missing [lmap name [dict keys $registers] {
        if {[dict exists $chained $name]} continue
        set name
    }]
    if {[llength $missing]} {
        error "scan_chains: [llength $missing] flops on no chain, first [lindex $missing 0]"
    }

    # --------------------------------------------------------------------------
    # Port buffers
    # --------------------------------------------------------------------------

    # The flow buffered the ports before the chains existed, so each scan port
    # gets its buffer here, at the pin.
    set buffer [[ord::get_db] findMaster sg13g2_buf_1]
    lassign [caf_core] core_x0 core_y0 core_x1 core_y1
    foreach chain [lsort -integer [dict keys $chains]] {
        foreach side {in out} {
            set port [$block findBTerm "scan_${side}\[$chain\]"]
            set port_net [$port getNet]
            set inst [odb::dbInst_create $block $buffer "scan_${side}_buffer_$chain"]
            set net [odb::dbNet_create $block "scan_${side}_buffered_$chain"]
            if {$side eq "in"} {
                set loads [$port_net getITerms]
                foreach load $loads {
                    $load disconnect
                    $load connect $net
                }
                [$inst findITerm A] connect $port_net
                [$inst findITerm X] connect $net
            } else {
                $port disconnect
                $port connect $net
                [$inst findITerm A] connect $port_net
                [$inst findITerm X] connect $net
            }
            set pin [$port getBBox]
            set x [caf_um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
            set y [caf_um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
            set x [expr {min(max($x, $core_x0), $core_x1 - [caf_um [$buffer getWidth]])}]
            set y [expr {min(max($y, $core_y0), $core_y1 - [caf_um [$buffer getHeight]])}]
            $inst setLocation [caf_dbu $x] [caf_dbu $y]
            $inst setPlacementStatus PLACED
        }
    }
    global_connect
    puts "scan_chains: [expr {2 * [dict size $chains]}] scan ports buffered"

    # Each chain holds the flops of one clock edge, so no lockup latch is
    # needed between neighbours. Gated branches differ only in skew, which
    # hold repair after the clock tree covers.
    puts [format "scan_chains: %d flops on 8 chains, clk chains %d to %d flops (%.1f%%), no lockup latch needed" \
        [dict size $chained] $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}]]
}
