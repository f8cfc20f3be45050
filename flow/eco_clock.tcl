# ==============================================================================
# eco_clock.tcl : early clock branches delayed on the routed layout
# ==============================================================================

# On the extraction of the 159f1ce layout the register arrivals of clk
# spread 0.554 ns at slow, and the earliest branches held the worst setup
# path: det_ready to u_list_ctrl/list_count, clocked 0.36 ns before the
# registers' mean to which the port budget counts. Each branch whose
# registers all arrive more than 0.12 ns before the mean gets buf_16 stages
# in front of it, about 0.1 ns each, up to the mean and never past 0.05 ns
# below the latest register. Hold is repaired after, and only the touched
# nets are routed again. Window read address nets longer than 350 um are
# split by a buffer (read_net_split.tcl). Starts from the ECO's result
# (5_6_eco.odb), so the stage gives the same result when run again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_eco.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

# The slew round's extraction where it routed, else the first round's
set stem 5_5_eco_after
set slew_spef $::env(RESULTS_DIR)/5_6_eco_slew_slow.spef
if {[file exists $slew_spef] && [file mtime $slew_spef] >= [file mtime $::env(RESULTS_DIR)/5_5_eco_after_slow.spef]} {
    set stem 5_6_eco_slew
}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

source $::env(CAF_FLOW)/design_query.tcl
source $::env(CAF_FLOW)/clock_balance.tcl
cb_setup
cb_walk clk
set all [cb_arrivals]
set mean [cb_mean $all]
set mean_fast [cb_mean_fast]
set high [tcl::mathfunc::max {*}$all]
puts [format "eco_clock: %s, %.3f min %.3f mean %.3f max ns at the registers" $stem \
    [tcl::mathfunc::min {*}$all] $mean $high]

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Decap as routed, to find the cells beside the decap that is placed anew
set decap [info exists ::env(CAF_DECAP_CELLS)]
if {$decap} {
    source $::env(CAF_FLOW)/decap.tcl
    set decap_before [caf_decap_sites]
}

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Early branches
# ------------------------------------------------------------------------------

set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set stage_delay 0.10
set added 0
foreach net $::cb_nets {
    set inst $::cb_driver($net)
    if {$inst eq "" || ![llength $::cb_arrival($net)]} continue
    set values $::cb_arrival($net)
    if {[tcl::mathfunc::max {*}$values] > $mean - 0.12} continue
    set parent [$::cb_input($inst) getNet]
    if {[tcl::mathfunc::max {*}$::cb_arrival($parent)] <= $mean - 0.12} continue
    set shift [expr {$mean - [cb_mean $values]}]
    set room [expr {$high - 0.05 - [tcl::mathfunc::max {*}$values]}]
    set stages [expr {min(int(round($shift / $stage_delay)), int(floor($room / $stage_delay)))}]
    if {$stages < 1} continue
    lassign [cb_pin_xy $::cb_input($inst)] ux uy
    set iterm $::cb_input($inst)
    set feed $parent
    for {set stage 0} {$stage < $stages} {incr stage} {
        set name "clkbuf_eco_$added"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set branch [odb::dbNet_create $block "clknet_eco_$added"]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm X] connect $branch
        $buffer setLocation [caf_dbu $ux] [caf_dbu $uy]
        $buffer setPlacementStatus PLACED
        set feed $branch
        incr added
    }
    $iterm disconnect
    $iterm connect $feed
    puts [format "eco_clock: %s (%d registers, %+.3f ns to the mean) behind %d stages" \
        [$inst getName] [llength $values] $shift $stages]
}

# Setup ends clocked early: the leaf of each register whose data input
# misses setup, where the leaf's registers arrive before the mean, gets one
# stage more. Hold is repaired below.
set late_leaves {}
foreach pin [get_pins -hierarchical */D] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack >= 0.0} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set net [$clock getNet]
    if {![info exists ::cb_driver($net)] || $::cb_driver($net) eq ""} continue
    if {[tcl::mathfunc::max {*}$::cb_arrival($net)] > $mean + 0.05} continue
    dict set late_leaves $net [format "%.3f" $slack]
}
dict for {net slack} $late_leaves {
    set inst $::cb_driver($net)
    set iterm $::cb_input($inst)
    lassign [cb_pin_xy $iterm] ux uy
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_eco_$added"]
    set branch [odb::dbNet_create $block "clknet_eco_$added"]
    $branch setSigType CLOCK
    set parent [$iterm getNet]
    $iterm disconnect
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $branch
    $iterm connect $branch
    $buffer setLocation [caf_dbu $ux] [caf_dbu $uy]
    $buffer setPlacementStatus PLACED
    incr added
    puts "eco_clock: [$inst getName] ends a setup miss of $slack ns, one stage more"
}

set rerouted {}

# SRAM clocks that lead the mean by less than 0.20 ns at slow lag it at the
# fast corner, where their long wire weighs more (u_list on the 159f1ce
# layout: 0.159 ns at slow, 0.034 ns late at fast). Their tap buffer moves
# to a net of the same tree within 300 um that leads by 0.15 ns more.
foreach sram_inst [$block getInsts] {
    if {![string match clkbuf_tap_* [$sram_inst getName]]} continue
    set output [cb_output_net $sram_inst]
    set load [lindex [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set pin_arrival [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] arrival_max_rise]
    set lead [expr {$mean - $pin_arrival}]
    # Where CAF_SRAM_FAST_LEAD is set (base 1.3), a lead at fast below half
    # of it moves the tap too.
    set short_fast 0
    if {[info exists ::env(CAF_SRAM_FAST_LEAD)]} {
        set pin_fast [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] arrival_min_rise]
        set lead_fast [expr {$mean_fast - $pin_fast}]
        set short_fast [expr {$lead_fast < 0.5 * $::env(CAF_SRAM_FAST_LEAD)}]
        puts [format "eco_clock: %s leads by %.3f ns slow, %.3f ns fast" [$sram_inst getName] $lead $lead_fast]
    }
    if {$lead >= 0.20 && !$short_fast} continue
    set input [$sram_inst findITerm A]
    set parent [$input getNet]
    set parent_arrival [cb_net_arrival $parent]
    lassign [cb_pin_xy $input] ux uy
    set best ""
    set best_error 1e9
    foreach other $::cb_nets {
        if {$other eq $parent || $::cb_domain($other) ne $::cb_domain($parent)} continue
        if {[llength [$other getITerms]] > 8 || [string match clknet_tap_* [$other getName]]} continue
        lassign [cb_driver_xy $other] ox oy
        set way [cb_way $ox $oy $ux $uy]
        if {$way > 300.0 || $way > abs($ox - $ux) + abs($oy - $uy) + 50.0} continue
        set error [expr {abs([cb_net_arrival $other] - ($parent_arrival - 0.15)) + $way / 3000.0}]
        if {$error < $best_error} {
            set best $other
            set best_error $error
        }
    }
    if {$best eq ""} {
        puts [format "eco_clock: %s leads by %.3f ns, no earlier net in reach" [$sram_inst getName] $lead]
        continue
    }
    $input disconnect
    $input connect $best
    lappend rerouted $parent $best
    puts [format "eco_clock: %s leads by %.3f ns, moved from %s to %s" [$sram_inst getName] $lead \
        [$parent getName] [$best getName]]
}

puts "eco_clock: $added buffers"
global_connect

# Hold on the extraction, the new nets estimated
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Window read address nets over 350 um get a buffer for their far loads
source $::env(CAF_FLOW)/read_net_split.tcl
foreach net [caf_split_read_nets 350.0] { lappend rerouted $net }

# Only new and resized cells move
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
if {$decap} { caf_place_decap }

# Wires of every net with a new, resized or moved cell on it are taken up
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched $net 1 }
    }
}
foreach net $rerouted { dict set touched $net 1 }
if {$decap} {
    foreach net [caf_decap_neighbour_nets $decap_before] { dict set touched $net 1 }
}
foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco_clock: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_clock.rpt

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/5_7_eco_clock_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_clock_antennas.log

# The filler placer reuses the grid of the last legalisation, which lacks
# the decap placed since and overlapped it (DPL-0005). Checking the placement
# reads the database again.
check_placement
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {![design_is_routed]} {
    error "eco_clock: design has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_7_eco_clock.spef
set file [open $::env(RESULTS_DIR)/5_7_eco_clock.spef]
set text [read $file]
close $file
foreach {corner unit} {slow 1.12 fast 0.88} {
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF" corner_text] != 1} {
        error "eco_clock: no capacitance unit line in 5_7_eco_clock.spef"
    }
    set scaled $::env(RESULTS_DIR)/5_7_eco_clock_$corner.spef
    set file [open $scaled w]
    puts -nonewline $file $corner_text
    close $file
    read_spef -corner $corner $scaled
}
cb_walk clk
set all [cb_arrivals]
puts [format "eco_clock: after, %.3f min %.3f mean %.3f max ns at the registers" [tcl::mathfunc::min {*}$all] [cb_mean $all] [tcl::mathfunc::max {*}$all]]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
