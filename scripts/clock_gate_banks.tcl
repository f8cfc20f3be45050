# ==============================================================================
# clock_gate_banks.tcl : register banks behind each clock gate of a netlist
# ==============================================================================
# sta -exit scripts/clock_gate_banks.tcl, with
#   CAF_NETLIST  flat netlist
#   CAF_BANKS    TSV written: gate, unit, enable net, registers, gated gates, sample
# A register counts on the gate whose output net (through buffers and
# inverters of the tree, if any) reaches its clock pin directly.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_verilog $::env(CAF_NETLIST)
link_design caf

proc leaf_loads {pin} {
    set loads {}
    foreach net [get_nets -quiet -of_objects $pin] {
        foreach load [get_pins -quiet -of_objects $net] {
            if {[get_property $load direction] eq "input"} { lappend loads $load }
        }
    }
    return $loads
}

set out [open $::env(CAF_BANKS) w]
puts $out "gate\tunit\tenable\tregisters\tgates\tsample"
set total 0
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
foreach gate $gates {
    set name [get_full_name $gate]
    set registers {}
    set nested 0
    set pending [list [get_pins $name/GCLK]]
    while {[llength $pending]} {
        set pending [lassign $pending pin]
        foreach load [leaf_loads $pin] {
            set inst [get_cells -of_objects $load]
            set cell [get_property $inst ref_name]
            set lib [get_lib_cells -quiet */$cell]
            if {$cell eq "sg13g2_slgcp_1"} {
                incr nested
            } elseif {$lib ne "" && ([get_property $lib is_buffer] || [get_property $lib is_inverter])} {
                foreach out [get_pins -of_objects $inst -filter "direction == output"] { lappend pending $out }
            } else {
                lappend registers [get_full_name $inst]
            }
        }
    }
    set enable [get_full_name [get_nets -of_objects [get_pins $name/GATE]]]
    set unit [lindex [split $name ./] 0]
    incr total [llength $registers]
    puts $out [join [list $name $unit $enable [llength $registers] $nested [lindex [lsort $registers] 0]] \t]
}
close $out
puts "clock_gate_banks: [llength $gates] gates, $total registers behind them"
