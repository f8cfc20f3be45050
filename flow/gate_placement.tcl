# ==============================================================================
# gate_placement.tcl : each clock gate at the registers that it clocks
# ==============================================================================
# Sourced after global placement (layout base 1.3). Global placement pulls a
# gate towards its enable's driver and its clock as much as towards its bank.
# Each gate goes to the mean place of the registers and gates on its output
# net, so that the tree below it starts among its loads. Detailed placement
# legalises it.

proc caf_place_clock_gates {} {
    set block [ord::get_db_block]
    set moved 0
    set far 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        set output [$inst findITerm GCLK]
        if {[$output getNet] eq "NULL"} {
            error "gate_placement: [$inst getName] clocks nothing"
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set box [[$iterm getInst] getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
        if {$count == 0} {
            error "gate_placement: [$inst getName] clocks nothing"
        }
        set master [$inst getMaster]
        set x [expr {int($sum_x / $count - [$master getWidth] / 2.0)}]
        set y [expr {int($sum_y / $count - [$master getHeight] / 2.0)}]
        lassign [$inst getLocation] old_x old_y
        set far [expr {max($far, [caf_um [expr {abs($x - $old_x) + abs($y - $old_y)}]])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
    puts [format "gate_placement: %d clock gates at their banks, farthest move %.1f um" $moved $far]
}
caf_place_clock_gates
