# ==============================================================================
# eco_route.tcl : timing repair on the routed layout
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Extracted parasitics at each corner. Sign-off scales the nominal
# extraction's capacitance by 1.12 at the slow corner and by 0.88 at the
# fast one, and the same is done here. Extraction drops the routed wires'
# patches, so this database is not written again unless it is routed again
# below.
define_process_corner -ext_model_index 0 X

proc read_extracted {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    set file [open $::env(RESULTS_DIR)/$name.spef]
    set text [read $file]
    close $file
    foreach {corner unit} {slow 1.12 fast 0.88} {
        set scaled $::env(RESULTS_DIR)/${name}_$corner.spef
        if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF" corner_text] != 1} {
            error "eco_route: no capacitance unit line in $name.spef"
        }
        set file [open $scaled w]
        puts -nonewline $file $corner_text
        close $file
        read_spef -corner $corner $scaled
    }
}
read_extracted 5_5_eco_before

puts "eco_route: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Cells as routed, to find what the repair resized
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

remove_fillers
global_route -start_incremental

# Hold first, on the extracted parasitics, where the SRAM clocks' lead over
# the registers is read as routed. The new nets have no parasitics here,
# which can only understate the delay that a hold buffer adds.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# The hold buffers' nets are routed before the estimates read them, which
# otherwise stopped on a net with one pin more than its route (RSZ-0074).
global_route -end_incremental
global_route -start_incremental

# Slew, load and setup on the extraction as well. The placement estimates
# are made first, so that every net that the repair changes is estimated
# again with the fitted wire values: read alone, the extraction left new
# nets with no parasitics, and a buf_1 drove 0.21 pF into an SRAM input.
# The global-route estimates stopped on a four-pin net inside one routing
# cell (RSZ-0074).
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_5_eco_before_$corner.spef
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose

# Setup is repaired by sizing and pin swaps only. With buffering allowed
# the repair strung 35 buf_1 on one CFAR multiplier path, which it read as
# met and which extracted at -2.267 ns. Buffer removal crashes on the
# extracted nets (in stitchTrees).
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffering \
    -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        incr changed
    }
}
puts "eco_route: $changed cells added or resized"

# Only new and resized cells move: the rest is locked while legalising.
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    $inst setPlacementStatus LOCKED
    lappend kept $inst
}
detailed_placement
foreach inst $kept { $inst setPlacementStatus PLACED }

# Decap back into the gaps, ahead of the routing
if {[info exists ::env(CAF_DECAP_CELLS)]} {
    source $::env(CAF_FLOW)/decap.tcl
    caf_place_decap
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Every wire is taken up and the design routed again on the new guides. Kept
# wires stopped the router on connections to the SRAM and block pins, read
# back as diagonal wires (DRT-1010), and clashed with the guides of the whole
# design that the incremental global route writes (172,663 markers).
# With nothing changed the routed database goes on as it is.
if {$changed == 0} {
    puts "eco_route: nothing to route"
    file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/6_1_fill.odb
    file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    exit
}

set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco_route: $destroyed wires taken up"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

# New long nets can break the antenna rule again: a few rounds of diodes
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# The filler placer reuses the grid of the last legalisation, which lacks
# the decap placed since (DPL-0005 in the clock stage of base 1.2); only the
# antenna repair happened to refresh it there. On base 1.3 checking the
# placement reads the database again, as in the slew and clock stages; base
# 1.2 keeps its released steps.
if {[info exists ::env(CAF_GATE_PLACEMENT)]} { check_placement }
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {![design_is_routed]} {
    error "eco_route: design has unrouted nets"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

# The finishing steps take the result in place of the density fill's copy.
# It is written ahead of the extraction, which drops the wires' patches.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

read_extracted 5_5_eco_after
puts "eco_route: after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
