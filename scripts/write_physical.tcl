# ==============================================================================
# write_physical.tcl : netlist with supplies and every device cell
# ==============================================================================

# ------------------------------------------------------------------------------
# Cells without devices
# ------------------------------------------------------------------------------

# A master whose subcircuit in the kit's CDL holds no device and no
# subcircuit call (the fill cells) has nothing for a chip LVS to match.
proc empty_subcircuits {paths} {
    set empty {}
    set known {}
    foreach path $paths {
        set file [open $path]
        set name ""
        foreach line [split [read $file] "\n"] {
            if {[regexp -nocase {^\.subckt\s+(\S+)} $line -> subcircuit]} {
                set name $subcircuit
                set devices 0
            } elseif {[regexp -nocase {^\.ends} $line] && $name ne ""} {
                lappend known $name
                if {!$devices} { lappend empty $name }
                set name ""
            } elseif {$name ne "" && [regexp -nocase {^[mdrcqx]} $line]} {
                set devices 1
            }
        }
        close $file
    }
    return [list $known $empty]
}

lassign [empty_subcircuits $::env(CAF_CDL)] known empty

# ------------------------------------------------------------------------------
# Placed cells
# ------------------------------------------------------------------------------

read_db $::env(CAF_LAYOUT_ODB)
set block [ord::get_db_block]

set masters {}
set out [open $::env(CAF_PLACED_CELLS) w]
puts $out "# instance master placement (every instance of the final database)"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict incr masters $master
    puts $out "[$inst getName] $master [$inst getPlacementStatus]"
}
close $out

# Spare cells for metal-only changes, with their places
set out [open $::env(CAF_SPARE_LIST) w]
puts $out "# instance master x_um y_um orientation (lower left corner)"
set spares 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    puts $out [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}] \
        [$inst getOrient]]
    incr spares
}
close $out
puts "write_physical: $spares spare cells listed"

set removed {}
foreach master [lsort [dict keys $masters]] {
    if {$master ni $known} { error "write_physical: $master has no subcircuit in the kit's CDL" }
    if {$master in $empty} { lappend removed $master }
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

write_verilog -include_pwr_gnd -remove_cells $removed $::env(CAF_PHYSICAL)
set left 0
foreach master $removed { incr left [dict get $masters $master] }
puts "write_physical: [llength [$block getInsts]] instances, $left left out as cells without devices\
    ([join $removed {, }])"
