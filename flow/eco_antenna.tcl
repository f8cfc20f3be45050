# ==============================================================================
# eco_antenna.tcl : diodes at the SRAM pins on the routed layout
# ==============================================================================

# The SRAM abstract gives each pin's gate area, but not the metal inside the
# macro, which takes up to 41% of the antenna limit. A net into an SRAM
# whose driver joins it only on a higher metal can then break the rule in
# the GDS while check_antennas passes, and a net out of an SRAM can do the
# same at the gates that it drives. Each SRAM input gets an
# sg13g2_antennanp beside its pin, and each gate driven by an SRAM output
# one beside its input pin, whatever the route, since any new route moves
# such faults to other nets. Inputs held by a tie cell get none: the tie
# is a diffusion of its own on the net, joined on Metal1. Starts from the
# clock stage's result (5_7_eco_clock.odb), so the stage gives the same
# result when run again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_7_eco_clock.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_7_eco_clock_$corner.spef
}
puts "eco_antenna: before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

source $::env(CAF_FLOW)/design_query.tcl

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set decap [info exists ::env(CAF_DECAP_CELLS)]
if {$decap} {
    source $::env(CAF_FLOW)/decap.tcl
    set decap_before [caf_decap_sites]
}

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Diodes
# ------------------------------------------------------------------------------

set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width  [$::diode_master getWidth]
set diode_height [$::diode_master getHeight]
set halo         [caf_dbu $::env(CAF_MACRO_HALO)]

# Pin and diode pairs, to measure how far legalising took each diode
set ::diodes {}

proc add_diode {net x y pin} {
    set inst [odb::dbInst_create [ord::get_db_block] $::diode_master "sram_diode_[llength $::diodes]"]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::diodes [list $inst $pin]
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tied {net} {
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : [continue]} }]
set inputs 0
set ties 0
set sinks 0
foreach macro $macros {
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set direction [[$iterm getMTerm] getIoType]

        # Input: a diode in the first row outside the halo, under the pin
        if {$direction eq "INPUT" && [tied $net]} {
            incr ties
            continue
        }
        if {$direction eq "INPUT"} {
            lassign [pin_center $iterm] x y
            if {$y - [$box yMin] < [$box yMax] - $y} {
                set y [expr {[$box yMin] - $halo - $diode_height}]
            } else {
                set y [expr {[$box yMax] + $halo}]
            }
            add_diode $net [expr {$x - $diode_width / 2}] $y $iterm
            incr inputs
            continue
        }

        # Output: a diode beside each gate input that the net reaches
        if {$direction ne "OUTPUT"} continue
        foreach sink [$net getITerms] {
            if {[[[$sink getInst] getMaster] getType] eq "BLOCK"} continue
            if {[[$sink getMTerm] getIoType] ne "INPUT"} continue
            lassign [pin_center $sink] x y
            add_diode $net [expr {$x - $diode_width / 2}] $y $sink
            incr sinks
        }
    }
}
puts "eco_antenna: [llength $::diodes] diodes, $inputs at SRAM inputs and $sinks at gates driven by SRAM\
    outputs, $ties SRAM inputs on tie nets"

# Only the diodes move
set kept {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [string match sram_diode_* [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend kept $inst
}
detailed_placement
foreach inst $kept { $inst setPlacementStatus PLACED }
global_connect

set far 0
set farthest 0.0
foreach pair $::diodes {
    lassign $pair inst pin
    lassign [pin_center $pin] px py
    lassign [pin_center [$inst findITerm A]] dx dy
    set distance [caf_um [expr {abs($px - $dx) + abs($py - $dy)}]]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > 20.0} { incr far }
}
puts [format "eco_antenna: farthest diode %.1f um from its pin, %d beyond 20 um" $farthest $far]

if {$decap} { caf_place_decap }

# Wires of every net with a diode or a new neighbour are taken up
set touched {}
foreach pair $::diodes {
    dict set touched [[[lindex $pair 0] findITerm A] getNet] 1
}
if {$decap} {
    foreach net [caf_decap_neighbour_nets $decap_before] { dict set touched $net 1 }
}
foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco_antenna: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_antenna.rpt

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/5_8_eco_antenna_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna_antennas.log

check_placement
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {![design_is_routed]} {
    error "eco_antenna: design has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_8_eco_antenna.spef
set file [open $::env(RESULTS_DIR)/5_8_eco_antenna.spef]
set text [read $file]
close $file
foreach {corner unit} {slow 1.12 fast 0.88} {
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF" corner_text] != 1} {
        error "eco_antenna: no capacitance unit line in 5_8_eco_antenna.spef"
    }
    set file [open $::env(RESULTS_DIR)/5_8_eco_antenna_$corner.spef w]
    puts -nonewline $file $corner_text
    close $file
    read_spef -corner $corner $::env(RESULTS_DIR)/5_8_eco_antenna_$corner.spef
}
puts "eco_antenna: after"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
