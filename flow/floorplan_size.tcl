# ==============================================================================
# floorplan_size.tcl : scan flops, then die and core from the netlist
# ==============================================================================

source $::env(CAF_FLOW)/design_query.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Netlist as placed
# ------------------------------------------------------------------------------

# ABC's buffers go first, so that the core is sized for the logic alone.
remove_buffers

# Flops become the kit's scan flops here, before the power grid: scan_replace
# crashes on this kit once the grid exists. The chains are stitched later.
scan_replace

# Until the chains are stitched, each scan flop takes scan_en on its enable and
# its own output on its scan input, so that no scan pin floats or goes untimed.
set scan_en [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    set scan_in [$inst findITerm SCD]
    if {$enable eq "NULL" || $scan_in eq "NULL" || [$scan_in getNet] ne "NULL"} continue
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    $enable connect $scan_en
    $scan_in connect [$output getNet]
    incr swapped
}
puts "floorplan_size: $swapped scan flops on scan_en, chains not stitched"

# Clock gates that synthesis inserts (layout base 1.3) come with the test
# enable tied low. It goes onto scan_en, as the RTL's own gates have it, so
# that shift clocks every register. A tie cell left without loads goes.
set joined 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set enable [$inst findITerm SCE]
    set net [$enable getNet]
    if {$net ne "NULL" && [$net getName] eq "scan_en"} continue
    set driver "NULL"
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
    }
    if {$driver eq "NULL" || [[$driver getMaster] getName] ne "sg13g2_tielo"} {
        error "floorplan_size: test enable of [$inst getName] is neither on scan_en nor tied low"
    }
    $enable disconnect
    $enable connect $scan_en
    incr joined
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}
puts "floorplan_size: $joined clock gates of synthesis with their test enable on scan_en"

# ------------------------------------------------------------------------------
# Die and core
# ------------------------------------------------------------------------------

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set cell_area  [caf_area $cells]
set macro_area [caf_area $macros]

set utilization $::env(CAF_UTILIZATION)
set aspect      $::env(CAF_ASPECT)
set margin      $::env(CAF_RING_MARGIN)
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# The die is 1.6:1 and the core is the die less the ring margin, so
# (aspect * H - 2m) * (H - 2m) = core area gives the die height H.
set b [expr {2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set die_height [expr {round($die_height / 0.05) * 0.05}]
set die_width  [expr {$aspect * $die_height}]
puts [format "floorplan_size: the netlist alone gives a die of %.2f x %.2f um" $die_width $die_height]

# The outline was fixed at RTL freeze. A later RTL change keeps it, and its
# utilization is reported below.
if {[info exists ::env(CAF_DIE_SIZE)] && $::env(CAF_DIE_SIZE) ne ""} {
    lassign $::env(CAF_DIE_SIZE) die_width die_height
}

# Core edges sit on the site grid, which is also the routing grid.
set site_width 0.48
set row_height 3.78
set x0 [expr {ceil($margin / $site_width) * $site_width}]
set y0 [expr {ceil($margin / $row_height) * $row_height}]
set x1 [expr {$x0 + floor(($die_width - 2.0 * $x0) / $site_width) * $site_width}]
set y1 [expr {$y0 + floor(($die_height - 2.0 * $y0) / $row_height) * $row_height}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]

puts [format "floorplan_size: cells %.0f um2, macros %.0f um2, core target %.0f um2" \
    $cell_area $macro_area $core_target]
puts [format "floorplan_size: die %.2f x %.2f um, core %s, utilization %.1f%%" \
    $die_width $die_height $::env(CORE_AREA) \
    [expr {100.0 * ($cell_area + $macro_area) / (($x1 - $x0) * ($y1 - $y0))}]]
