# ==============================================================================
# macros.tcl : SRAM placement and halos
# ==============================================================================

source $::env(CAF_FLOW)/design_query.tcl

set block [ord::get_db_block]
lassign [caf_core] core_x0 core_y0 core_x1 core_y1

# ------------------------------------------------------------------------------
# Strips and the list SRAM
# ------------------------------------------------------------------------------

# Ring SRAMs sit flush in the corners with their pins towards the middle band:
# R0 puts the pins on the south edge, MX on the north edge.
set list_from_east 80.0

foreach wrapper [caf_module_paths caf_sram_256x64] {
    set macro  [caf_macro $wrapper]
    set width  [caf_um [[$macro getMaster] getWidth]]
    set height [caf_um [[$macro getMaster] getHeight]]
    set east   [expr {$core_x1 - $width}]
    set north  [expr {$core_y1 - $height}]

    switch -glob -- $wrapper {
        *u_ring_b0 { set place [list $core_x0 $north R0] }
        *u_ring_b1 { set place [list $east    $north R0] }
        *u_ring_a0 { set place [list $core_x0 $core_y0 MX] }
        *u_ring_a1 { set place [list $east    $core_y0 MX] }
        *u_list {
            # Its pins face south, towards every unit that it serves. North of
            # it only a strip for the channelized outputs is left, so that
            # little can be placed on its far side.
            set band_top [expr {$north - $::env(CAF_MACRO_HALO) - $::env(CAF_PIN_CHANNEL)}]
            set x [expr {$core_x1 - $list_from_east - $width}]
            set y [expr {$band_top - $::env(CAF_LIST_STRIP) - $height}]
            set y [expr {floor(($y - $core_y0) / 3.78) * 3.78 + $core_y0}]
            set place [list $x $y R0]
        }
        default { error "macros: no place for $wrapper" }
    }
    lassign $place x y orientation
    set x [expr {round($x / 0.005) * 0.005}]
    set y [expr {round($y / 0.005) * 0.005}]
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation -exact
    puts [format "macros: %s at %.3f %.3f %s" [$macro getName] $x $y $orientation]
}

# ------------------------------------------------------------------------------
# Halos
# ------------------------------------------------------------------------------

# A small halo keeps cells off the macro edges. The rows under it are cut by
# tapcell.tcl, and the channel in front of the pins is set up in regions.tcl.
set halo [caf_dbu $::env(CAF_MACRO_HALO)]
foreach wrapper [caf_module_paths caf_sram_256x64] {
    odb::dbBox_create [caf_macro $wrapper] $halo $halo $halo $halo
}
