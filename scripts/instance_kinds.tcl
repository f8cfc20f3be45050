# ==============================================================================
# instance_kinds.tcl : every instance of a layout by kind, with its area
# ==============================================================================
# openroad -exit scripts/instance_kinds.tcl, with
#   CAF_LAYOUT_ODB       layout database
#   CAF_INSTANCE_KINDS   TSV written: instance, master, kind, area (um2)
# Kinds: sram (macro), clock_gate, clock_tree (a buffer or inverter that
# drives a clock net), register (any other sequential cell), physical (fill,
# decap, tap, antenna diode), logic (the rest, tie cells and spares too).

read_db $::env(CAF_LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(CAF_INSTANCE_KINDS) w]
puts $out "instance\tmaster\tkind\tarea"
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "BLOCK"} {
        set kind sram
    } elseif {[string match *lgcp* $name]} {
        set kind clock_gate
    } elseif {[regexp {^sg13g2_(fill|decap|antennanp)} $name] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
        set kind physical
    } elseif {[$master isSequential]} {
        set kind register
    } else {
        set kind logic
        if {[regexp {^sg13g2_(buf_|inv_)} $name]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    set kind clock_tree
                }
            }
        }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts $out [join [list [$inst getName] $name $kind [format %.4f $area]] \t]
    dict incr counts $kind
}
close $out
if {![dict exists $counts register]} { error "instance_kinds: no register found" }
puts "instance_kinds: $counts"
