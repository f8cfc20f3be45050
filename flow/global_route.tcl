# ==============================================================================
# global_route.tcl : routing capacity per layer
# ==============================================================================

# Metal2 carries the cells' pin escapes and the SRAM pins, so it is kept the
# emptiest; detailed routing then takes under half the time of a flat setting.
# Metal3 is left fuller: with the units around u_list in compact boxes, the
# rows beside and over u_list overflowed horizontally at 0.5.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The tree's root nets carry a non-default rule, on which the incremental
# global route of a later repair stopped with GRT-0183 (heap underflow). The
# rule is taken off before the first route.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "global_route: non-default rule taken off $ndr_nets nets"

# The stage's timing repair may string rebuffer cells as it did at
# placement, so its helper is followed by the removal of such chains.
source $::env(CAF_FLOW)/buffer_chains.tcl
if {[info procs ::repair_timing_helper] ne "" && [info procs ::caf_stock_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::caf_stock_repair_timing_helper
    proc ::repair_timing_helper {args} {
        ::caf_stock_repair_timing_helper {*}$args
        caf_remove_buffer_chains
    }
}
