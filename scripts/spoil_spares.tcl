# ==============================================================================
# spoil_spares.tcl : databases with one spare group or half the decap taken out
# ==============================================================================

source [file join [file dirname [info script]] .. flow design_query.tcl]

read_db $::env(CAF_LAYOUT_ODB)
set block [ord::get_db_block]
lassign [caf_core] x0 y0 x1 y1
set centre_x [expr {($x0 + $x1) / 2.0}]
set centre_y [expr {($y0 + $y1) / 2.0}]

# Every decap west of the core's centre line, its sites left empty
if {$::env(CAF_SPOIL) eq "decap"} {
    set removed 0
    foreach inst [$block getInsts] {
        if {[lsearch -exact $::env(CAF_DECAP_CELLS) [[$inst getMaster] getName]] < 0} continue
        if {[lindex [caf_box $inst] 0] >= $centre_x} continue
        odb::dbInst_destroy $inst
        incr removed
    }
    puts "spoil_spares: $removed decap cells removed west of x = $centre_x"
    write_db $::env(CAF_SPOILED_ODB)
    exit
}

# The spare group nearest the core's centre, with its tie nets
set nearest ""
set best 1e9
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_} [$inst getName] -> group]} continue
    lassign [caf_box $inst] ix0 iy0 ix1 iy1
    set distance [expr {abs(($ix0 + $ix1) / 2.0 - $centre_x) + abs(($iy0 + $iy1) / 2.0 - $centre_y)}]
    if {$distance < $best} {
        set best $distance
        set nearest $group
    }
}
if {$nearest eq ""} { error "spoil_spares: no spare group in the database" }
set nets {}
foreach net [$block getNets] {
    if {![string match ${nearest}_* [$net getName]]} continue
    $net setDoNotTouch 0
    lappend nets $net
}
set removed 0
foreach inst [$block getInsts] {
    if {![string match ${nearest}_* [$inst getName]]} continue
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
}
foreach net $nets { odb::dbNet_destroy $net }
puts "spoil_spares: $nearest removed, $removed cells"
write_db $::env(CAF_SPOILED_ODB)
