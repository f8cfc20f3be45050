# ==============================================================================
# spare_cells.tcl : spare cell groups for metal-only changes
# ==============================================================================

source $::env(CAF_FLOW)/design_query.tcl

# The flow sources this file inside a procedure, so what the procedures
# below share lives in a namespace of its own.
namespace eval ::spare {}

set block [ord::get_db_block]
set db    [ord::get_db]
lassign [caf_core] core_x0 core_y0 core_x1 core_y1
set pitch   $::env(CAF_SPARE_PITCH)
set halo    $::env(CAF_MACRO_HALO)
set channel $::env(CAF_PIN_CHANNEL)

# Group content, west to east in one row: the instance name, its master and
# the tie cell that holds its inputs. Every input of a spare is tied low, and
# a tie cell serves at most eight inputs (the library's fanout limit).
set ::spare::group_cells {
    tie0    sg13g2_tielo     -
    inv0    sg13g2_inv_1     tie0
    inv1    sg13g2_inv_1     tie0
    nand0   sg13g2_nand2_1   tie0
    nand1   sg13g2_nand2_1   tie0
    tie1    sg13g2_tielo     -
    nor0    sg13g2_nor2_1    tie1
    nor1    sg13g2_nor2_1    tie1
    oai0    sg13g2_o21ai_1   tie1
    tie2    sg13g2_tielo     -
    aoi0    sg13g2_a21oi_1   tie2
    mux0    sg13g2_mux2_1    tie2
    buf0    sg13g2_buf_8     tie2
    tie3    sg13g2_tielo     -
    flop0   sg13g2_sdfrbpq_1 tie3
}

set group_width 0
foreach {name master_name tie} $::spare::group_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spare_cells: no master $master_name" }
    set group_width [expr {$group_width + [$master getWidth]}]
}

# ------------------------------------------------------------------------------
# Occupied areas
# ------------------------------------------------------------------------------

# Macros with their halos, the pin channel in front of each SRAM, where the
# capture flops stand, and every placement blockage
set ::spare::occupied {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    lassign [caf_box $inst] x0 y0 x1 y1
    lappend ::spare::occupied [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    if {[$inst getOrient] eq "R0"} {
        lappend ::spare::occupied [list $x0 [expr {$y0 - $halo - $channel}] $x1 $y0]
    } else {
        lappend ::spare::occupied [list $x0 $y1 $x1 [expr {$y1 + $halo + $channel}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend ::spare::occupied [list [caf_um [$box xMin]] [caf_um [$box yMin]] [caf_um [$box xMax]] [caf_um [$box yMax]]]
}

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { return 1 }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Free row positions
# ------------------------------------------------------------------------------

# The row position nearest to a point where the whole group fits on free
# sites: distance, row, origin in DBU and the group's box in um
proc nearest_site {target_x target_y width} {
    set block [ord::get_db_block]
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set ry0 [caf_um [$box yMin]]
        set ry1 [caf_um [$box yMax]]
        set dy [expr {abs(($ry0 + $ry1) / 2.0 - $target_y)}]
        if {$dy > 150.0} continue
        set site [[$row getSite] getWidth]
        set origin [$box xMin]
        set span [expr {[$box xMax] - $origin}]
        set sites [expr {($span - $width) / $site}]
        if {$sites < 0} continue
        set wanted [expr {round(([caf_dbu $target_x] - $width / 2.0 - $origin) / double($site))}]
        set wanted [expr {max(0, min($sites, $wanted))}]
        # Walk outwards from the wanted site, both ways
        for {set step 0} {$step <= $sites} {incr step} {
            set found ""
            foreach index [list [expr {$wanted - $step}] [expr {$wanted + $step}]] {
                if {$index < 0 || $index > $sites} continue
                set x0 [caf_um [expr {$origin + $index * $site}]]
                set x1 [expr {$x0 + [caf_um $width]}]
                if {![overlaps [list $x0 $ry0 $x1 $ry1] $::spare::occupied]} {
                    set found [list $index $x0 $x1]
                    break
                }
            }
            if {$found ne ""} break
        }
        if {$found eq ""} continue
        lassign $found index x0 x1
        set distance [expr {abs(($x0 + $x1) / 2.0 - $target_x) + $dy}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row [caf_dbu $x0] [$box yMin] $x0 $ry0 $x1 $ry1]
        }
    }
    return $best
}

# Cells abutted west to east in the row's orientation, fixed, inputs tied
proc place_group {site} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    lassign $site distance row x y box_x0 box_y0 box_x1 box_y1
    lappend ::spare::occupied [list $box_x0 $box_y0 $box_x1 $box_y1]
    set prefix [format "spare_g%02d" $::spare::group]
    set ties {}
    foreach {name master_name tie} $::spare::group_cells {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_$name]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [$master getWidth]
        lappend ::spare::spares $inst
        if {$tie eq "-"} {
            set net [odb::dbNet_create $block ${prefix}_${name}_net]
            $net setSigType SIGNAL
            [$inst findITerm L_LO] connect $net
            dict set ties $name $net
            lappend ::spare::tie_nets $net
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect [dict get $ties $tie] }
        }
    }
    incr ::spare::group
    return [list $box_x0 $box_y0 $box_x1 $box_y1]
}

# ------------------------------------------------------------------------------
# Site samples
# ------------------------------------------------------------------------------

# Every row sampled ten sites apart and at both ends, with its distance to
# the nearest group so far
set ::spare::samples {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [caf_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set site [caf_um [[$row getSite] getWidth]]
    set x0 [expr {[caf_um [$box xMin]] + $site / 2.0}]
    set x1 [expr {[caf_um [$box xMax]] - $site / 2.0}]
    for {set x $x0} {$x < $x1} {set x [expr {$x + 10 * $site}]} { lappend ::spare::samples [list $x $y] }
    lappend ::spare::samples [list $x1 $y]
}
set ::spare::reach [lrepeat [llength $::spare::samples] 1e9]

proc cover {box} {
    lassign $box gx0 gy0 gx1 gy1
    set index 0
    foreach sample $::spare::samples {
        lassign $sample x y
        set d [expr {($x < $gx0 ? $gx0 - $x : ($x > $gx1 ? $x - $gx1 : 0.0)) +
                     ($y < $gy0 ? $gy0 - $y : ($y > $gy1 ? $y - $gy1 : 0.0))}]
        if {$d < [lindex $::spare::reach $index]} { lset ::spare::reach $index $d }
        incr index
    }
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# First on a checkerboard lattice of the given pitch, which puts every point
# within one pitch (Manhattan) of a lattice point. The lattice runs from edge
# to edge of the core, and a point in an occupied area gets no group.
set columns [expr {int(ceil(($core_x1 - $core_x0) / $pitch)) + 1}]
set rows    [expr {int(ceil(($core_y1 - $core_y0) / $pitch)) + 1}]
set pitch_x [expr {($core_x1 - $core_x0) / ($columns - 1)}]
set pitch_y [expr {($core_y1 - $core_y0) / ($rows - 1)}]

set ::spare::group 0
set ::spare::spares {}
set ::spare::tie_nets {}
for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        if {($i + $j) % 2} continue
        set target_x [expr {$core_x0 + $i * $pitch_x}]
        set target_y [expr {$core_y0 + $j * $pitch_y}]
        if {[overlaps [list $target_x $target_y $target_x $target_y] $::spare::occupied]} continue
        set site [nearest_site $target_x $target_y $group_width]
        if {$site eq ""} continue
        cover [place_group $site]
    }
}
set lattice $::spare::group

# Then at the site farthest from every group, until none is beyond the reach
# that the flow aims at. The sites around the macros are covered this way.
set target $::env(CAF_SPARE_REACH)
while {1} {
    set worst 0.0
    set index 0
    set farthest {}
    foreach distance $::spare::reach {
        if {$distance > $worst} {
            set worst $distance
            set farthest [lindex $::spare::samples $index]
        }
        incr index
    }
    if {$worst <= $target} break
    set site [nearest_site {*}$farthest $group_width]
    if {$site eq "" || $::spare::group > 2 * $lattice} { error "spare_cells: no group can reach [join $farthest ,]" }
    cover [place_group $site]
}

# Supplies first, since global connections skip cells that may not be
# touched. The tree builder stops on a flop that may not be touched
# (ODB-0370), so only the gates and tie cells are held.
global_connect
foreach inst $::spare::spares {
    if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}
foreach net $::spare::tie_nets { $net setDoNotTouch 1 }

puts [format "spare_cells: %d groups of %.2f um, %d on the %.1f x %.1f um lattice, farthest site %.1f um" \
    $::spare::group [caf_um $group_width] $lattice $pitch_x $pitch_y $worst]
