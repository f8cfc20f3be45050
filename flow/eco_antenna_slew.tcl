# ==============================================================================
# eco_antenna_slew.tcl : slew and load repair after the SRAM pin diodes
# ==============================================================================

# Every net that the antenna stage gives a diode is routed again, and a long
# net into an SRAM can then come out over the pin's slew limit, since the
# router takes it round the SRAM on a different path. This round reads the
# stage's extraction, repairs slew and load, and routes only the nets whose
# pins changed. A violating SRAM input gets a buffer beside the pin that
# drives the pin and its diode, so the long wire ends at a standard cell
# input, whose limit is looser, and the short net keeps the diode. Any
# other violating net gets a stronger driver, or a buf_8 at the centre of
# its loads.
#
# Round 1 starts from the antenna stage's result, round 2 (CAF_SLEW_ROUND 2)
# from round 1's. A round with nothing to repair passes its start on as it
# is.
set round [expr {[info exists ::env(CAF_SLEW_ROUND)] ? $::env(CAF_SLEW_ROUND) : 1}]
set start      [expr {$round == 1 ? "5_8_eco_antenna" : "5_8_eco_antenna_slew1"}]
set start_spef [expr {$round == 1 ? "5_8_eco_antenna" : "5_8_eco_antenna_slew"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $start.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
source $::env(CAF_FLOW)/design_query.tcl

foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/${start_spef}_$corner.spef
}
report_check_types -max_slew -max_capacitance -violators -digits 3
set before_count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco_antenna_slew: round $round, $before_count slew and load violations on the extraction"
if {$before_count == 0} {
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    foreach corner {slow fast} {
        file copy -force $::env(RESULTS_DIR)/${start_spef}_$corner.spef \
            $::env(RESULTS_DIR)/5_8_eco_antenna_slew_$corner.spef
    }
    puts "eco_antenna_slew: nothing to repair"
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

set decap [info exists ::env(CAF_DECAP_CELLS)]
if {$decap} {
    source $::env(CAF_FLOW)/decap.tcl
    set decap_before [caf_decap_sites]
}

remove_fillers
global_route -start_incremental

# Violating pins by net, read on the extraction
set file [file join $::env(RESULTS_DIR) eco_antenna_slew_violators.rpt]
sta::redirect_file_begin $file
report_check_types -max_slew -max_capacitance -violators -digits 3
sta::redirect_file_end
set handle [open $file]
set text [read $handle]
close $handle
set nets {}
set sta_nets {}
foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    # A bracket is a bus bit on a macro pin and part of the name elsewhere
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
    if {$pin eq ""} { error "eco_antenna_slew: no pin $name" }
    set net [get_nets -of_objects $pin]
    dict lappend nets [get_full_name $net] [sta::sta_to_db_pin $pin]
    dict set sta_nets [get_full_name $net] $net
}

proc move_loads {iterms branch} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $branch
    }
}

set pin_master    [[ord::get_db] findMaster sg13g2_buf_4]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set pin_buffers 0
set sized 0
set buffered 0
dict for {name pins} $nets {
    set net [dict get $sta_nets $name]
    set dbnet [sta::sta_to_db_net $net]
    set macro_pins [lmap iterm [lsort -unique $pins] {
        expr {[[[$iterm getInst] getMaster] getType] eq "BLOCK" && [$iterm isInputSignal] ? $iterm : [continue]}
    }]

    # SRAM input: a buf_4 under the pin takes the pin and the net's diodes
    if {[llength $macro_pins]} {
        set diodes [lmap iterm [$dbnet getITerms] {
            expr {[string match sram_diode_* [[$iterm getInst] getName]] ? $iterm : [continue]}
        }]
        set index [expr {$pin_buffers + $buffered}]
        set buffer [odb::dbInst_create $block $pin_master "eco_antenna_buffer_${round}_$index"]
        set branch [odb::dbNet_create $block "eco_antenna_net_${round}_$index"]
        move_loads [concat $macro_pins $diodes] $branch
        [$buffer findITerm A] connect $dbnet
        [$buffer findITerm X] connect $branch
        set macro [[lindex $macro_pins 0] getInst]
        lassign [[lindex $macro_pins 0] getAvgXY] found x y
        set box [$macro getBBox]
        if {$y - [$box yMin] < [$box yMax] - $y} {
            set y [expr {[$box yMin] - [caf_dbu $::env(CAF_MACRO_HALO)] - [$pin_master getHeight]}]
        } else {
            set y [expr {[$box yMax] + [caf_dbu $::env(CAF_MACRO_HALO)]}]
        }
        $buffer setLocation [expr {$x - [$pin_master getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        incr pin_buffers
        puts "eco_antenna_slew: $name into [join [lmap iterm $macro_pins {$iterm getName}]], [llength $diodes]\
            diodes, behind [$buffer getName]"
        continue
    }

    # Other nets: a stronger driver, up to four times its drive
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
        puts "eco_antenna_slew: $name driven by [get_full_name $cell], $master to $stronger"
        continue
    }

    # No stronger form: a buf_8 at the centre of the loads takes them over
    set index [expr {$pin_buffers + $buffered}]
    set buffer [odb::dbInst_create $block $buffer_master "eco_antenna_buffer_${round}_$index"]
    set branch [odb::dbNet_create $block "eco_antenna_net_${round}_$index"]
    set loads [lmap iterm [$dbnet getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    move_loads $loads $branch
    foreach bterm [$dbnet getBTerms] {
        $bterm disconnect
        $bterm connect $branch
    }
    [$buffer findITerm A] connect $dbnet
    [$buffer findITerm X] connect $branch
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found ix iy
        if {$found} { lappend xs $ix; lappend ys $iy }
    }
    if {[llength $xs]} {
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    } else {
        lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffered
    puts "eco_antenna_slew: $name driven by [get_full_name $cell] ($master), behind [$buffer getName]"
}
puts "eco_antenna_slew: [dict size $nets] nets, $pin_buffers SRAM pin buffers, $sized drivers sized,\
    $buffered load buffers"
global_connect

# The estimates are made once the incremental global route is open, or the
# repair stops on the parasitics' state (EST-0104).
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/${start_spef}_$corner.spef
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose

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

set farthest 0.0
foreach inst [$block getInsts] {
    if {![string match eco_antenna_buffer_${round}_* [$inst getName]]} continue
    lassign [[$inst findITerm X] getAvgXY] found bx by
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found ix iy
        set farthest [expr {max($farthest, [caf_um [expr {abs($ix - $bx) + abs($iy - $by)}]])}]
    }
}
puts [format "eco_antenna_slew: farthest load %.1f um from its new buffer" $farthest]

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
puts "eco_antenna_slew: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_antenna_slew.rpt

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/5_8_eco_antenna_slew_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

for {set antenna_round 0} {$antenna_round < 3 && [check_antennas]} {incr antenna_round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna_slew_antennas.log

# The filler placer reuses the grid of the last legalisation, which lacks
# the decap placed since (DPL-0005). Checking the placement reads the
# database again.
check_placement
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {![design_is_routed]} {
    error "eco_antenna_slew: design has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_8_eco_antenna_slew.spef
set file [open $::env(RESULTS_DIR)/5_8_eco_antenna_slew.spef]
set text [read $file]
close $file
foreach {corner unit} {slow 1.12 fast 0.88} {
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF" corner_text] != 1} {
        error "eco_antenna_slew: no capacitance unit line in 5_8_eco_antenna_slew.spef"
    }
    set scaled $::env(RESULTS_DIR)/5_8_eco_antenna_slew_$corner.spef
    set file [open $scaled w]
    puts -nonewline $file $corner_text
    close $file
    read_spef -corner $corner $scaled
}
report_check_types -max_slew -max_capacitance -violators -digits 3
puts "eco_antenna_slew: [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] slew and\
    load violations after, $before_count before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
