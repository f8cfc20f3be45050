# ==============================================================================
# regions.tcl : SRAM pin channels
# ==============================================================================

source $::env(CAF_FLOW)/design_query.tcl

set block [ord::get_db_block]
set halo    $::env(CAF_MACRO_HALO)
set channel $::env(CAF_PIN_CHANNEL)

# The channel in front of each ring SRAM's pins is left to its capture flops
# and channel selects: a soft blockage keeps other logic out of it.
#
# The window file and the east units get no placement region here. This
# placer's region support sized every region against a fixed area that does
# not belong to it (GPL-0301) and diverged on a window region (GPL-0305), so
# their placement is measured by check_floorplan.tcl instead.
foreach wrapper [caf_module_paths caf_sram_256x64] {
    if {![string match *u_ring_* $wrapper]} continue
    set macro [caf_macro $wrapper]
    lassign [caf_box $macro] x0 y0 x1 y1
    if {[$macro getOrient] eq "R0"} {
        set box [list $x0 [expr {$y0 - $halo - $channel}] $x1 [expr {$y0 - $halo}]]
    } else {
        set box [list $x0 [expr {$y1 + $halo}] $x1 [expr {$y1 + $halo + $channel}]]
    }
    [odb::dbBlockage_create $block {*}[lmap value $box {caf_dbu $value}]] setSoft
    puts "regions: pin channel of $wrapper at [lmap value $box {format %.1f $value}]"
}
