# ==============================================================================
# eco_slew.tcl : slew and load repair on the rerouted layout
# ==============================================================================

# The repair in eco_route.tcl reads placement estimates for the nets that it
# creates, and the second routing took some of them round u_list: 23 pins of
# the 9c48141 layout extracted over the 0.75 ns data slew limit. This round
# reads the second extraction, repairs slew and load, and routes only the
# nets whose pins changed. It starts from the written database, because the
# extraction in eco_route.tcl drops the routed wires' patches.
#
# A second round (CAF_SLEW_ROUND 2) reads the first round's result and
# extraction. Where a net still misses, the wire is what remains, so its new
# buffer stands at the centre of the loads that it takes over, not at the
# driver.
set round [expr {[info exists ::env(CAF_SLEW_ROUND)] ? $::env(CAF_SLEW_ROUND) : 1}]
set start_db   [expr {$round == 1 ? "5_5_eco.odb" : "5_6_eco_round1.odb"}]
set start_spef [expr {$round == 1 ? "5_5_eco_after" : "5_6_eco_slew"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $start_db 6_1_fill.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/${start_spef}_$corner.spef
}
report_check_types -max_slew -max_capacitance -violators -digits 3
set before_count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco_slew: $before_count slew and load violations on the extraction"
if {$before_count == 0} {
    puts "eco_slew: nothing to repair"
    exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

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

# The resizer estimates every net that it looks at from placement, which
# misses the detours that routing took: it saw none of the 23 pins on the
# 9c48141 layout. So each violating net read on the extraction gets a
# stronger driver, up to four times its drive, or, where the driver has no
# stronger form, a buf_8 next to it that takes over the net's loads.
set file [file join $::env(RESULTS_DIR) eco_slew_violators.rpt]
sta::redirect_file_begin $file
report_check_types -max_slew -max_capacitance -violators -digits 3
sta::redirect_file_end
set handle [open $file]
set text [read $handle]
close $handle
set nets {}
foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    # A bracket is a bus bit on a macro pin and part of the name elsewhere
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
    if {$pin eq ""} { error "eco_slew: no pin $name" }
    dict set nets [get_full_name [get_nets -of_objects $pin]] [get_nets -of_objects $pin]
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set sized 0
set buffered 0
dict for {name net} $nets {
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} continue
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set stronger ""
    if {[regexp {^(sg13g2_\w+)_([0-9]+)$} $master -> base drive]} {
        foreach size {2 4 8 16} {
            if {$size > $drive && $size <= 4 * $drive && [get_lib_cells -quiet */${base}_$size] ne ""} {
                set stronger ${base}_$size
            }
        }
    }
    if {$stronger ne ""} {
        replace_cell $cell [lindex [get_lib_cells */$stronger] 0]
        incr sized
        puts "eco_slew: $name driven by [get_full_name $cell], $master to $stronger"
        continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set dbnet [sta::sta_to_db_net $net]
    set buffer [odb::dbInst_create $block $buffer_master "eco_slew${round}_buffer_$buffered"]
    set branch [odb::dbNet_create $block "eco_slew${round}_net_$buffered"]
    foreach iterm [$dbnet getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $branch
        }
    }
    foreach bterm [$dbnet getBTerms] {
        $bterm disconnect
        $bterm connect $branch
    }
    [$buffer findITerm A] connect $dbnet
    [$buffer findITerm X] connect $branch
    lassign [$inst getLocation] x y
    if {$round > 1} {
        set xs {}
        set ys {}
        foreach iterm [$branch getITerms] {
            if {$iterm eq [$buffer findITerm X]} continue
            lassign [$iterm getAvgXY] found ix iy
            if {$found} { lappend xs $ix; lappend ys $iy }
        }
        if {[llength $xs]} {
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffered
    puts "eco_slew: $name driven by [get_full_name $cell] ($master), behind [$buffer getName]"
}
puts "eco_slew: [dict size $nets] nets, $sized drivers sized, $buffered buffers"
global_connect

# The estimates are made once the incremental global route is open, or the
# repair stops on the parasitics' state (EST-0104).
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/${start_spef}_$corner.spef
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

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
if {$decap} {
    foreach net [caf_decap_neighbour_nets $decap_before] { dict set touched $net 1 }
}
foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco_slew: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_slew.rpt

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/5_6_eco_slew_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_slew_antennas.log

# The filler placer reuses the grid of the last legalisation, which lacks
# the decap placed since and overlapped it (DPL-0005). Checking the placement
# reads the database again.
check_placement
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {![design_is_routed]} {
    error "eco_slew: design has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_6_eco_slew.spef
set file [open $::env(RESULTS_DIR)/5_6_eco_slew.spef]
set text [read $file]
close $file
foreach {corner unit} {slow 1.12 fast 0.88} {
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF" corner_text] != 1} {
        error "eco_slew: no capacitance unit line in 5_6_eco_slew.spef"
    }
    set scaled $::env(RESULTS_DIR)/5_6_eco_slew_$corner.spef
    set file [open $scaled w]
    puts -nonewline $file $corner_text
    close $file
    read_spef -corner $corner $scaled
}
report_check_types -max_slew -max_capacitance -violators -digits 3
puts "eco_slew: [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] slew and load violations after, $before_count before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
