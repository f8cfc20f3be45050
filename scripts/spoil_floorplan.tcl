# ==============================================================================
# spoil_floorplan.tcl : a placed database with a known floorplan fault
# ==============================================================================

source $::env(CAF_FLOW)/design_query.tcl

read_db $::env(CAF_CHECK_ODB)
set block [ord::get_db_block]

# One ring SRAM moved 50 um off its corner
set macro [caf_macro [lindex [caf_module_paths caf_sram_256x64] \
    [lsearch -glob [caf_module_paths caf_sram_256x64] *u_ring_b1]]]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x - [caf_dbu 50.0]}] $y
$macro setPlacementStatus FIRM

# One west pin put on the east edge
set die [$block getDieArea]
foreach bpin [[$block findBTerm smp_sync] getBPins] {
    foreach box [$bpin getBoxes] {
        set height [expr {[$box yMax] - [$box yMin]}]
        set width  [expr {[$box xMax] - [$box xMin]}]
        set layer  [$box getTechLayer]
        set y      [$box yMin]
    }
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create [$block findBTerm smp_sync]]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
$bpin setPlacementStatus "FIRM"

write_db $::env(CAF_SPOILED_ODB)
puts "spoil_floorplan: u_ring_b1 moved 50 um west, smp_sync moved to the east edge"
