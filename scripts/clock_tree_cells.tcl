# ==============================================================================
# clock_tree_cells.tcl : the clock tree's cells of a layout and what they drive
# ==============================================================================
# openroad -exit scripts/clock_tree_cells.tcl, with
#   CAF_LAYOUT_ODB  layout database
#   CAF_TREE_CELLS  TSV written: cell, master, loads, registers, gates, tree
#                   cells and macros on its output net
# A tree cell is a buffer, inverter or clock gate that drives a clock net.

read_db $::env(CAF_LAYOUT_ODB)
set block [ord::get_db_block]
set out [open $::env(CAF_TREE_CELLS) w]
puts $out "inst\tmaster\tloads\tregisters\tgates\tcells\tmacros"
set count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf_|inv_|slgcp)} $master]} continue
    set net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
    }
    if {$net eq "" || [$net getSigType] ne "CLOCK"} continue
    set registers 0; set gates 0; set cells 0; set macros 0; set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set load [[$iterm getInst] getMaster]
        if {[$load getType] eq "BLOCK"} {
            incr macros
        } elseif {[string match *slgcp* [$load getName]]} {
            incr gates
        } elseif {[$load isSequential]} {
            incr registers
        } else {
            incr cells
        }
    }
    puts $out [join [list [$inst getName] $master $loads $registers $gates $cells $macros] \t]
    incr count
}
close $out
if {$count == 0} { error "clock_tree_cells: no clock tree cell found" }
puts "clock_tree_cells: $count tree cells"
