# ==============================================================================
# place_units.tcl : window slices and east units into their boxes
# ==============================================================================

# The placer's regions failed on this block, so the window file and the units
# around u_list are moved by hand after global placement. Each group's cells
# are packed into a box of its own, in their global placement order, and held
# fixed while the rest of the design is placed again around them.

source $::env(CAF_FLOW)/design_query.tcl

# Global placement as the placer left it, to compare the boxes against
write_db $::env(RESULTS_DIR)/3_3_place_gp_unpacked.odb

set block [ord::get_db_block]
set site_width [caf_um [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [caf_um [[[lindex [$block getRows] 0] getSite] getHeight]]
lassign [caf_core] core_x0 core_y0 core_x1 core_y1
set halo    $::env(CAF_MACRO_HALO)
set channel $::env(CAF_PIN_CHANNEL)

foreach wrapper [caf_module_paths caf_sram_256x64] {
    set macro_box([lindex [split $wrapper /] end]) [caf_box [caf_macro $wrapper]]
}

# Middle band between the strips' pin channels
set band_y0 [expr {[lindex $macro_box(u_ring_a0) 3] + $halo + $channel}]
set band_y1 [expr {[lindex $macro_box(u_ring_b0) 1] - $halo - $channel}]
lassign $macro_box(u_list) list_x0 list_y0 list_x1 list_y1

proc cell_centre {inst} {
    lassign [caf_box $inst] x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# Packs cells into a box, row by row, keeping their global placement order:
# bottom to top by y, then west to east by x within a row. Each row takes the
# share of the cells still to place that its width gives, and the gaps in a
# row are spread evenly.
proc pack_box {insts x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set ry [caf_um [$box yMin]]
        if {$ry < $y0 - 1e-3 || $ry + [caf_um [$box dy]] > $y1 + 1e-3} continue
        set origin [$box xMin]
        set rx0 [expr {max([caf_dbu $x0], $origin)}]
        set rx1 [expr {min([caf_dbu $x1], [$box xMax])}]
        set rx0 [expr {$origin + int(ceil(($rx0 - $origin) / double($site))) * $site}]
        set rx1 [expr {$origin + int(floor(($rx1 - $origin) / double($site))) * $site}]
        if {$rx1 - $rx0 < 4 * $site} continue
        lappend rows [list $ry $rx0 $rx1 [$row getOrient]]
    }
    set rows [lsort -real -index 0 $rows]
    if {![llength $rows]} { error "place_units: no rows in box $x0 $y0 $x1 $y1" }

    set capacity 0
    foreach row $rows { incr capacity [expr {[lindex $row 2] - [lindex $row 1]}] }
    set width 0
    set order {}
    foreach inst $insts {
        incr width [[$inst getMaster] getWidth]
        lappend order [list $inst {*}[cell_centre $inst]]
    }
    if {$width > $capacity} {
        error [format "place_units: %.0f um of cells in %.0f um of rows" [caf_um $width] [caf_um $capacity]]
    }
    set order [lsort -real -index 2 $order]

    set index 0
    set count [llength $order]
    foreach row $rows {
        lassign $row ry rx0 rx1 orient
        set span [expr {$rx1 - $rx0}]
        set budget [expr {double($width) * $span / $capacity}]
        set capacity [expr {$capacity - $span}]
        set members {}
        set used 0
        while {$index < $count} {
            set inst [lindex $order $index 0]
            set w [[$inst getMaster] getWidth]
            if {$used + $w > $span} break
            if {$used + 0.5 * $w > $budget && [llength $members] && $capacity > 0} break
            lappend members [lindex $order $index]
            incr used $w
            incr index
        }
        set width [expr {$width - $used}]
        if {![llength $members]} continue

        # Site-aligned, each cell no further west than its even share allows
        set members [lsort -real -index 1 $members]
        set gap [expr {double($span - $used) / [llength $members]}]
        set ideal [expr {$rx0 + $gap / 2.0}]
        set x $rx0
        foreach member $members {
            set inst [lindex $member 0]
            set w [[$inst getMaster] getWidth]
            set snapped [expr {$rx0 + int(round(($ideal - $rx0) / $site)) * $site}]
            set x [expr {max($x, $snapped)}]
            $inst setOrient $orient
            $inst setLocation $x [caf_dbu $ry]
            incr x $w
            set ideal [expr {$ideal + $w + $gap}]
        }
        if {$x > $rx1} { error "place_units: row at $ry overfilled" }
    }
    if {$index < $count} {
        error "place_units: [expr {$count - $index}] cells left over in box $x0 $y0 $x1 $y1"
    }
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

set fixed {}
set boxes {}

# ------------------------------------------------------------------------------
# Window file: sixteen bit slices
# ------------------------------------------------------------------------------

set window_path [caf_module_paths caf_window_rf]
set window_cells [caf_instances_under $window_path]
set window_length [caf_net_length $window_cells]
set slice_of {}
foreach inst $window_cells {
    if {[regexp {g_slice\\?\[(\d+)\\?\]\.} [$inst getName] -> bit]} {
        dict set slice_of $inst $bit
    }
}

# The read multiplexers and write enables take the slice of every cell that
# they drive. A cell that drives into several slices, such as a decoded read
# select, is shared and goes to the spine between the slice columns.
set window {}
foreach inst $window_cells { dict set window $inst 1 }
set changed 1
while {$changed} {
    set changed 0
    foreach inst $window_cells {
        if {[dict exists $slice_of $inst] || [[$inst getMaster] isSequential]} continue
        set bits {}
        set open 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set other [$load getInst]
                if {![dict exists $window $other]} { set open 1; continue }
                if {![dict exists $slice_of $other]} { set open 1; continue }
                if {[dict get $slice_of $other] ni $bits} { lappend bits [dict get $slice_of $other] }
            }
        }
        if {!$open && [llength $bits] == 1} {
            dict set slice_of $inst [lindex $bits 0]
            set changed 1
        }
    }
}

set slice_cells {}
set shared {}
foreach inst $window_cells {
    if {[dict exists $slice_of $inst]} {
        dict lappend slice_cells [dict get $slice_of $inst] $inst
    } else {
        lappend shared $inst
    }
}

# Slices in four rows of four, two columns each side of the spine, each at
# the window file's density. The block is centred where global placement
# put the file, within the middle band and west of u_list.
set window_density $::env(CAF_WINDOW_DENSITY)
set slice_area 0.0
dict for {bit insts} $slice_cells { set slice_area [expr {max($slice_area, [caf_area $insts])}] }
set slice_rows   [expr {int(ceil(sqrt($slice_area / $window_density) / $row_height))}]
set slice_height [expr {$slice_rows * $row_height}]
set slice_width  [expr {ceil($slice_area / $window_density / $slice_height / $site_width) * $site_width}]
set block_height [expr {4 * $slice_height}]
set spine_width  [expr {ceil([caf_area $shared] / $window_density / $block_height / $site_width) * $site_width + 4 * $site_width}]
set block_width  [expr {4 * $slice_width + $spine_width}]

# The lanes are fed from the operand registers, so the block is centred on
# the lanes' x, and on the file's own y.
set lane_paths [lmap path [caf_module_paths caf_lane] { string map {[ \\[ ] \\]} $path }]
set xs [lmap inst [caf_instances_under $lane_paths] { lindex [cell_centre $inst] 0 }]
set ys [lmap inst $window_cells { lindex [cell_centre $inst] 1 }]
set wx0 [expr {[median $xs] - $block_width / 2.0}]
set wy0 [expr {[median $ys] - $block_height / 2.0}]
set wx0 [expr {min(max($wx0, $core_x0 + 20.0), $list_x0 - $halo - 20.0 - $block_width)}]
set wy0 [expr {min(max($wy0, $band_y0), $band_y1 - $block_height)}]
set wx0 [expr {$core_x0 + [snap [expr {$wx0 - $core_x0}] $site_width]}]
set wy0 [expr {$core_y0 + [snap [expr {$wy0 - $core_y0}] $row_height]}]

dict for {bit insts} $slice_cells {
    set column [expr {$bit % 4}]
    set x0 [expr {$wx0 + $column * $slice_width + ($column >= 2 ? $spine_width : 0.0)}]
    set y0 [expr {$wy0 + ($bit / 4) * $slice_height}]
    pack_box $insts $x0 $y0 [expr {$x0 + $slice_width}] [expr {$y0 + $slice_height}]
    lappend fixed {*}$insts
}
lappend boxes [list $wx0 $wy0 [expr {$wx0 + $block_width}] [expr {$wy0 + $block_height}]]
set spine_x0 [expr {$wx0 + 2 * $slice_width}]

# A shared cell, such as a read address copy or its buffers, goes to the
# height of the slices that it reaches. In global placement order it could
# land anywhere along the spine, and a quadrant's select nets spanned 500 um.
proc slices_reached {net depth} {
    set reached {}
    if {$depth > 8} { return $reached }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $::caf_slice_of $inst]} {
            dict set reached [dict get $::caf_slice_of $inst] 1
            continue
        }
        if {[[$inst getMaster] isSequential]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                foreach bit [dict keys [slices_reached [$output getNet] [expr {$depth + 1}]]] { dict set reached $bit 1 }
            }
        }
    }
    return $reached
}
set ::caf_slice_of $slice_of
foreach inst $shared {
    set rows {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        foreach bit [dict keys [slices_reached [$iterm getNet] 0]] { lappend rows [expr {$bit / 4}] }
    }
    if {![llength $rows]} continue
    set row [expr {[tcl::mathop::+ {*}$rows] / double([llength $rows])}]
    $inst setLocation [caf_dbu [expr {$spine_x0 + $spine_width / 2.0}]] [caf_dbu [expr {$wy0 + ($row + 0.5) * $slice_height}]]
}
pack_box $shared $spine_x0 $wy0 [expr {$spine_x0 + $spine_width}] [expr {$wy0 + $block_height}]
lappend fixed {*}$shared

puts [format "place_units: window file %d cells, %d in slices, %d shared, block %.1f x %.1f um at %.1f %.1f" \
    [llength $window_cells] [expr {[llength $window_cells] - [llength $shared]}] [llength $shared] \
    $block_width $block_height $wx0 $wy0]

# ------------------------------------------------------------------------------
# List controller and CFAR on u_list's pin side, registers at the north gap
# ------------------------------------------------------------------------------

# Moves cells into a box keeping their global placement shape: each cell's
# position is scaled from the group's own extent (5% to 95% of its cells) to
# the box, so that neighbours stay neighbours, and the box is then packed in
# that order. Packing row by row straight from global placement had tripled
# the units' net length, where the group's extent and the box differed in
# shape. Scaled cells overlap, and legalizing the whole design here pushed
# window cells out of their slices.
proc scale_into_box {insts x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set site [caf_um [[[lindex [$block getRows] 0] getSite] getWidth]]
    set row [caf_um [[[lindex [$block getRows] 0] getSite] getHeight]]
    lassign [caf_core] core_x0 core_y0
    set xs [lsort -real [lmap inst $insts { lindex [cell_centre $inst] 0 }]]
    set ys [lsort -real [lmap inst $insts { lindex [cell_centre $inst] 1 }]]
    set count [llength $insts]
    set gx0 [lindex $xs [expr {$count / 20}]]
    set gx1 [lindex $xs [expr {$count - 1 - $count / 20}]]
    set gy0 [lindex $ys [expr {$count / 20}]]
    set gy1 [lindex $ys [expr {$count - 1 - $count / 20}]]
    set gx1 [expr {max($gx1, $gx0 + 1.0)}]
    set gy1 [expr {max($gy1, $gy0 + 1.0)}]
    foreach inst $insts {
        lassign [cell_centre $inst] cx cy
        set w [caf_um [[$inst getMaster] getWidth]]
        set x [expr {$x0 + ($cx - $gx0) / ($gx1 - $gx0) * ($x1 - $x0) - $w / 2.0}]
        set y [expr {$y0 + ($cy - $gy0) / ($gy1 - $gy0) * ($y1 - $y0) - $row / 2.0}]
        set x [expr {min(max($x, $x0), $x1 - $w)}]
        set y [expr {min(max($y, $y0), $y1 - $row)}]
        set x [expr {$core_x0 + floor(($x - $core_x0) / $site) * $site}]
        set y [expr {$core_y0 + round(($y - $core_y0) / $row) * $row}]
        $inst setLocation [caf_dbu $x] [caf_dbu $y]
    }
}

# Buffers stay out of the boxes: most were added by the timing-driven placer
# to drive the reset, scan enable and lane nets across the die, and belong
# where those nets run.
proc without_buffers {insts} {
    set kept {}
    foreach inst $insts {
        if {![regexp {^sg13g2_(buf|tie)} [[$inst getMaster] getName]]} { lappend kept $inst }
    }
    return $kept
}

# Box of a group at the units' density, near-square within the height given
proc box_size {insts room} {
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set site_width [caf_um [$site getWidth]]
    set row_height [caf_um [$site getHeight]]
    set area [expr {[caf_area $insts] / $::env(CAF_UNIT_DENSITY)}]
    set height [expr {min(sqrt($area), $room)}]
    set height [expr {floor($height / $row_height) * $row_height}]
    set width [expr {ceil($area / $height / $site_width) * $site_width + 4 * $site_width}]
    return [list $width $height]
}

# u_list blocks Metal1 to Metal4, so nets between its two sides route round
# one of its ends. The list controller and the CFAR that feeds it sit south
# of it, facing its pins, centred where global placement put them.
set list_units [without_buffers [caf_instances_under [concat [caf_module_paths caf_cfar] \
    [caf_module_paths caf_det_list]]]]
set list_channel [expr {$channel / 2.0}]
set y1 [expr {$core_y0 + floor(($list_y0 - $halo - $list_channel - $core_y0) / $row_height) * $row_height}]
lassign [box_size $list_units [expr {$y1 - $band_y0}]] width height
if {$width > $list_x1 - $list_x0} { error "place_units: list box wider than u_list" }
set y0 [expr {$y1 - $height}]
set x0 [expr {[median [lmap inst $list_units { lindex [cell_centre $inst] 0 }]] - $width / 2.0}]
set x0 [expr {min(max($x0, $list_x0), $list_x1 - $width)}]
set x0 [expr {$core_x0 + [snap [expr {$x0 - $core_x0}] $site_width]}]
set list_box [list $x0 $y0 [expr {$x0 + $width}] $y1]

# The registers talk to the ring node in the north gap and configure units
# on every side, so they sit at the top of the band, just west of u_list's
# west end and under the gap. The coefficient bank stays by the filter, which
# reads all 512 of its bits: it is its registers and the logic that only
# feeds them. The read-back multiplexer stays with the registers: by the
# filter, the read-back from the ring node crossed the die twice.
set registers [caf_instances_under [caf_module_paths caf_regs]]
set bank {}
foreach inst $registers {
    if {[regexp {/coef\\?\[\d+\\?\]} [$inst getName]]} { dict set bank $inst 1 }
}
set changed 1
while {$changed} {
    set changed 0
    foreach inst $registers {
        if {[dict exists $bank $inst] || [[$inst getMaster] isSequential]} continue
        set loads 0
        set bank_loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                incr loads
                if {[dict exists $bank [$load getInst]]} { incr bank_loads }
            }
        }
        if {$loads && $bank_loads == $loads} {
            dict set bank $inst 1
            set changed 1
        }
    }
}
set kept {}
foreach inst $registers {
    if {![dict exists $bank $inst]} { lappend kept $inst }
}
set registers [without_buffers $kept]
puts "place_units: coefficient bank of [dict size $bank] cells left by the filter"

lassign [box_size $registers [expr {$band_y1 - $band_y0}]] width height
set x1 [expr {$list_x0 - $halo - 20.0}]
set x0 [expr {$core_x0 + [snap [expr {$x1 - $width - $core_x0}] $site_width]}]
set y1 [expr {$core_y0 + floor(($band_y1 - $core_y0) / $row_height) * $row_height}]
set register_box [list $x0 [expr {$y1 - $height}] [expr {$x0 + $width}] $y1]

set list_length [caf_net_length $list_units]
set register_length [caf_net_length $registers]
foreach {name insts box} [list list $list_units $list_box registers $registers $register_box] {
    scale_into_box $insts {*}$box
    pack_box $insts {*}$box
    lappend fixed {*}$insts
    lappend boxes $box
    puts [format "place_units: %s box %d cells, %.1f %.1f %.1f %.1f" $name [llength $insts] {*}$box]
}

# ------------------------------------------------------------------------------
# SRAM capture flops at their pins
# ------------------------------------------------------------------------------

# The read path leaves about 1.4 ns after the SRAM's clock-to-data time, so
# each flop that takes a data output is put in the first row outside the halo,
# under its pin. Detailed placement spreads the ones that overlap.
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [format %.3f [caf_um [[$row getBBox] yMin]]] [$row getOrient]
}
set captured 0
foreach wrapper [caf_module_paths caf_sram_256x64] {
    set macro [caf_macro $wrapper]
    lassign [caf_box $macro] mx0 my0 mx1 my1
    if {[$macro getOrient] eq "R0"} {
        set y [expr {$core_y0 + floor(($my0 - $halo - $core_y0) / $row_height - 1) * $row_height}]
    } else {
        set y [expr {$core_y0 + ceil(($my1 + $halo - $core_y0) / $row_height) * $row_height}]
    }
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin_x [caf_um [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]]
        # The capture enable's gates and repair buffers may stand in between.
        # In the B rings synthesis built the load select from two nand2 and
        # further gates, and three levels missed most of their flops.
        set flops {}
        set nets [list [$iterm getNet]]
        for {set depth 0} {$depth < 5 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set inst [$load getInst]
                    if {[[$inst getMaster] isSequential]} {
                        if {[string first "$wrapper/" [$inst getName]] == 0 && [[$inst getMaster] getType] ne "BLOCK"
                            && $inst ni $flops} {
                            lappend flops $inst
                        }
                        continue
                    }
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                }
            }
            set nets $next
        }
        foreach inst $flops {
            if {$inst in $fixed} continue
            set w [caf_um [[$inst getMaster] getWidth]]
            set x [expr {$core_x0 + [snap [expr {$pin_x - $w / 2.0 - $core_x0}] $site_width]}]
            set key [format %.3f $y]
            if {[dict exists $row_orient $key]} { $inst setOrient [dict get $row_orient $key] }
            $inst setLocation [caf_dbu $x] [caf_dbu $y]
            lappend fixed $inst
            incr captured
        }
    }
}
puts "place_units: $captured capture flops at the SRAM pins"

# ------------------------------------------------------------------------------
# SRAM tie cells at their pins
# ------------------------------------------------------------------------------

# The tie cells of the idle BIST and byte-mask pins drift with the placer,
# and a tie cell 570 um from its pin gave 1.1 ns of slew. Each goes to the
# row behind the capture flops, under its pin.
set tied 0
foreach wrapper [caf_module_paths caf_sram_256x64] {
    set macro [caf_macro $wrapper]
    lassign [caf_box $macro] mx0 my0 mx1 my1
    if {[$macro getOrient] eq "R0"} {
        set y [expr {$core_y0 + floor(($my0 - $halo - $core_y0) / $row_height - 2) * $row_height}]
    } else {
        set y [expr {$core_y0 + ceil(($my1 + $halo - $core_y0) / $row_height + 1) * $row_height}]
    }
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            set inst [$driver getInst]
            if {![$driver isOutputSignal] || ![string match *tie* [[$inst getMaster] getName]]} continue
            if {$inst in $fixed} continue
            set pin_x [caf_um [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]]
            set w [caf_um [[$inst getMaster] getWidth]]
            set x [expr {$core_x0 + [snap [expr {$pin_x - $w / 2.0 - $core_x0}] $site_width]}]
            set key [format %.3f $y]
            if {[dict exists $row_orient $key]} { $inst setOrient [dict get $row_orient $key] }
            $inst setLocation [caf_dbu $x] [caf_dbu $y]
            lappend fixed $inst
            incr tied
        }
    }
}
puts "place_units: $tied tie cells at the SRAM pins"

# ------------------------------------------------------------------------------
# Buffers after the cells that they serve
# ------------------------------------------------------------------------------

# The timing-driven placer's buffers carry no unit's name, so they stayed
# where the placer left them, and a read-port path through one was 2.3 mm
# long. A buffer or inverter on a net of a moved cell goes to the mean of
# the other pins on its nets, in two passes for chains.
set moved {}
foreach inst $fixed { dict set moved $inst 1 }
set followed {}
for {set pass 0} {$pass < 2} {incr pass} {
    foreach inst [$block getInsts] {
        if {[dict exists $moved $inst] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
        set touches 0
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $moved $other_inst] || [dict exists $followed $other_inst]} { incr touches }
                lassign [cell_centre $other_inst] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {!$touches || !$count} continue
        $inst setLocation [caf_dbu [expr {$sum_x / $count}]] [caf_dbu [expr {$sum_y / $count}]]
        dict set followed $inst 1
    }
}
puts "place_units: [dict size $followed] buffers moved after their cells"

# ------------------------------------------------------------------------------
# The rest placed again around the boxes
# ------------------------------------------------------------------------------

# The rest is placed again from where it stands. The placer counts fixed
# cells at its target density only, so a box would take other cells up to
# well over its own density: a blockage over each box keeps them out.
foreach inst $fixed { $inst setPlacementStatus FIRM }
set blockages {}
foreach box $boxes {
    lappend blockages [odb::dbBlockage_create $block {*}[lmap value $box {caf_dbu $value}]]
}

# Not timing-driven: its buffering placed new buffers of the window's select
# nets outside the window block, 500 um from their loads. Repair follows in
# the resize and detailed placement stages.
global_placement -skip_initial_place -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -routability_driven

foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
foreach inst $fixed { $inst setPlacementStatus PLACED }
estimate_parasitics -placement

# Net length of each box's cells, as global placement had them and packed
puts [format "place_units: window file nets %.0f um placed, %.0f um in the box" \
    $window_length [caf_net_length $window_cells]]
puts [format "place_units: list units nets %.0f um placed, %.0f um in the box" \
    $list_length [caf_net_length $list_units]]
puts [format "place_units: registers nets %.0f um placed, %.0f um in the box" \
    $register_length [caf_net_length $registers]]
caf_report_sram_crossings place_units

# Clock gates at their banks (layout base 1.3)
if {[info exists ::env(CAF_GATE_PLACEMENT)]} {
    source $::env(CAF_FLOW)/gate_placement.tcl
}

# Scan chains by location, now that the flops have their places
source $::env(CAF_FLOW)/scan_chains.tcl
caf_stitch_scan_chains $::env(RESULTS_DIR)/scan_chains.tsv

# Spare cell groups on the free sites, after the chains so that none joins one
if {[info exists ::env(CAF_SPARE_PITCH)]} {
    source $::env(CAF_FLOW)/spare_cells.tcl
}

source $::env(CAF_FLOW)/check_setup.tcl
