# ==============================================================================
# regions.tcl : placement regions for the window file and the east units
# ==============================================================================

source $::env(CAF_FLOW)/design_query.tcl

set block [ord::get_db_block]
lassign [caf_core] core_x0 core_y0 core_x1 core_y1
set halo $::env(CAF_MACRO_HALO)

proc caf_region {name box insts} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box {caf_dbu $value}]
    $region setRegionType $::env(CAF_REGION_TYPE)
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    set area [caf_area $insts]
    lassign $box x0 y0 x1 y1
    set density [expr {$area / (($x1 - $x0) * ($y1 - $y0))}]
    puts [format "regions: %-8s %5d cells %9.0f um2 in %s, %.0f%% dense" \
        $name [llength $insts] $area [lmap value $box {format %.1f $value}] [expr {100.0 * $density}]]
}

# ------------------------------------------------------------------------------
# Units and their paths
# ------------------------------------------------------------------------------

set window_paths  [caf_module_paths caf_window_rf]
set lane_paths    [caf_module_paths caf_lane]
set control_paths [concat [caf_module_paths caf_regs] [caf_module_paths caf_search_ctrl]]
set detect_paths  [concat [caf_module_paths caf_cfar] [caf_module_paths caf_det_list]]

if {![llength $window_paths]} { error "regions: caf_window_rf is not in the design" }

set list_box [caf_box [caf_macro [lindex [caf_module_paths caf_sram_256x64] \
    [lsearch -glob [caf_module_paths caf_sram_256x64] *u_list]]]]
lassign $list_box list_x0 list_y0 list_x1 list_y1

# ------------------------------------------------------------------------------
# Window register file
# ------------------------------------------------------------------------------

# The file is packed at about 70% in a square on the centre line, a lane's
# width west of u_list, so that every read-port net stays inside its slice.
set window [caf_instances_under $window_paths]
set side [expr {sqrt([caf_area $window] / $::env(CAF_WINDOW_DENSITY))}]
set east [expr {$list_x0 - $::env(CAF_WINDOW_GAP)}]
set centre_y [expr {($core_y0 + $core_y1) / 2.0}]
caf_region window [list [expr {$east - $side}] [expr {$centre_y - $side / 2.0}] \
                        $east [expr {$centre_y + $side / 2.0}]] $window

# ------------------------------------------------------------------------------
# East units beside u_list
# ------------------------------------------------------------------------------

# The CFAR and the list controller face the list SRAM's pins from the south,
# and the registers and the sequencer sit north of it, each at the density
# of the core as a whole, so the band west of u_list keeps its share.
set density $::env(CAF_REGION_DENSITY)
set exclude [concat $window_paths $lane_paths]

set detect [caf_instances_under $detect_paths $exclude]
if {[llength $detect]} {
    set depth [expr {[caf_area $detect] / $density / ($list_x1 - $list_x0)}]
    set top [expr {$list_y0 - $halo}]
    caf_region detect [list $list_x0 [expr {$top - $depth}] $list_x1 $top] $detect
}

set control [caf_instances_under $control_paths $exclude]
if {[llength $control]} {
    set depth [expr {[caf_area $control] / $density / ($list_x1 - $list_x0)}]
    set bottom [expr {$list_y1 + $halo}]
    caf_region control [list $list_x0 $bottom $list_x1 [expr {$bottom + $depth}]] $control
}

# ------------------------------------------------------------------------------
# Capture channels
# ------------------------------------------------------------------------------

# Each ring wrapper's capture flops go to the channel in front of its pins,
# which a soft blockage keeps free of other logic.
foreach wrapper [caf_module_paths caf_sram_256x64] {
    if {![string match *u_ring_* $wrapper]} continue
    set macro [caf_macro $wrapper]
    set cells {}
    foreach inst [caf_instances_under [list $wrapper]] {
        if {$inst ne $macro} { lappend cells $inst }
    }
    lassign [caf_box $macro] x0 y0 x1 y1
    set channel $::env(CAF_PIN_CHANNEL)
    if {[$macro getOrient] eq "R0"} {
        set box [list $x0 [expr {$y0 - $halo - $channel}] $x1 [expr {$y0 - $halo}]]
    } else {
        set box [list $x0 [expr {$y1 + $halo}] $x1 [expr {$y1 + $halo + $channel}]]
    }
    caf_region [lindex [split $wrapper /] end] $box $cells
    [odb::dbBlockage_create $block {*}[lmap value $box {caf_dbu $value}]] setSoft
}
