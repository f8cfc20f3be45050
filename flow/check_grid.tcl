# ==============================================================================
# check_grid.tcl : every supply pin on the grid
# ==============================================================================

set block [ord::get_db_block]

# Supply pins left off a net
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            puts "check_grid: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            incr open
        }
    }
}
if {$open} {
    error "check_grid: $open supply pins are unconnected"
}

# Each supply net reaches the macros and the rails from the block pins. Cells
# are not placed yet, so only the grid and the macros are traced.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {![check_power_grid -net [$net getName] -floorplanning]} {
        error "check_grid: [$net getName] has unconnected parts"
    }
}
