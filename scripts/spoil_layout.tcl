# ==============================================================================
# spoil_layout.tcl : a routed database with known layout faults
# ==============================================================================

source [file join [file dirname [info script]] .. flow design_query.tcl]

read_db $::env(CAF_LAYOUT_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

# One west pin put on the east edge
set bterm [$block findBTerm smp_sync]
foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
        set height [expr {[$box yMax] - [$box yMin]}]
        set width  [expr {[$box xMax] - [$box xMin]}]
        set layer  [$box getTechLayer]
        set y      [$box yMin]
    }
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
$bpin setPlacementStatus FIRM

# The read-port net out of one storage flop lengthened by a 500 um Metal3
# stub: on its wire if it is routed, on its guides if not.
foreach inst [$block getInsts] {
    if {[string match {*/g_slice\\\[5\\\].entry_q\\\[12\\\]*} [$inst getName]] && [[$inst getMaster] isSequential]} {
        set net [[$inst findITerm Q] getNet]
        break
    }
}
set metal3 [$tech findLayer Metal3]
lassign [caf_box $inst] x y
set x [caf_dbu $x]
set y [caf_dbu $y]
set stub [caf_dbu 500.0]

set wire [$net getWire]
if {$wire ne "NULL"} {
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    $encoder newPath $metal3 ROUTED
    $encoder addPoint $x $y
    $encoder addPoint $x [expr {$y + $stub}]
    $encoder end
}
if {[llength [$net getGuides]]} {
    set box [odb::Rect]
    $box init $x $y [expr {$x + [caf_dbu 7.2]}] [expr {$y + $stub}]
    odb::dbGuide_create $net $metal3 $metal3 $box 0
}

write_db $::env(CAF_SPOILED_ODB)
puts "spoil_layout: smp_sync moved to the east edge, [$net getName] lengthened by 500 um"
