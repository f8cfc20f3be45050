# ==============================================================================
# antenna_sites.tcl : cells under the gates of the GDS antenna check
# ==============================================================================

read_db $::env(CAF_LAYOUT_ODB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

set sites {}
set file [open $::env(CAF_ANTENNA_SITES)]
while {[gets $file line] >= 0} {
    if {[llength $line] != 4} { error "antenna_sites: unread line \"$line\"" }
    lappend sites $line
}
close $file

set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    lappend cells $inst
}

foreach site $sites {
    lassign $site x y layer ratio
    set dx [expr {round($x * $scale)}]
    set dy [expr {round($y * $scale)}]
    set found "no cell"
    foreach inst $cells {
        set box [$inst getBBox]
        if {$dx >= [$box xMin] && $dx <= [$box xMax] && $dy >= [$box yMin] && $dy <= [$box yMax]} {
            set found "[$inst getName] ([[$inst getMaster] getName])"
            break
        }
    }
    puts "antenna_sites: ($x, $y) $layer $ratio in $found"
}
