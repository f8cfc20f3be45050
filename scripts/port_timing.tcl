# ==============================================================================
# port_timing.tcl : port slacks of the block or of its model
# ==============================================================================

# CAF_TIMING_STEP block reads the routed database and its parasitics in
# openroad. CAF_TIMING_STEP model reads a timing model and a wrapper netlist
# that instantiates it once, in a plain sta session.
set step   $::env(CAF_TIMING_STEP)
set mode   $::env(CAF_MODE)
set corner $::env(CAF_CORNER)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {$step eq "block"} {
    foreach library $::env(CAF_LIBS) { read_liberty $library }
    read_db $::env(CAF_LAYOUT_ODB)
} elseif {$step eq "model"} {
    read_liberty $::env(CAF_MODEL)
    read_verilog $::env(CAF_WRAPPER)
    link_design caf_chip
} else {
    error "port_timing: unknown step $step"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::caf_corner $corner
read_sdc $::env(CAF_SDC)

# The shift models are written with scan_en and test_mode free, so that they
# carry the arcs of both ports. Both sides of a comparison are timed alike.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports {scan_en test_mode}]
}

# The shift SDC bounds the crossings between the block's registers, which it
# finds with all_registers. On a model that call returns the model's own
# clock pins, which launch every port path, so the bounds are taken back.
if {$step eq "model" && $mode eq "shift"} {
    unset_path_exceptions -from [all_registers -clock clk -clock_pins] -to [get_clocks ring_clk]
    unset_path_exceptions -from [all_registers -clock ring_clk -clock_pins] -to [get_clocks clk]
}

# Margins of a model count its delay arcs without the chip's own derates.
if {[info exists ::env(CAF_NO_DERATE)] && $::env(CAF_NO_DERATE)} {
    unset_timing_derate
}

if {$step eq "block"} {
    read_spef $::env(CAF_SPEF)
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Slacks
# ------------------------------------------------------------------------------

# One line per port, clock, check and edge at the port: the worst slack and
# the arrival at its endpoint. Paths to an endpoint without a clock, such as
# the end of a set_max_delay at a constant, are left out.
set out [open $::env(CAF_TIMING_FILE) w]
puts $out "# port direction clock check edge slack arrival ($step, $mode, $corner)"
set lines 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        foreach {check delay} {setup max hold min} {
            foreach edge {rise fall} {
                if {$direction eq "input"} {
                    set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay \
                        -group_path_count 1 -endpoint_path_count 1]
                } else {
                    set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay \
                        -group_path_count 1 -endpoint_path_count 1]
                }
                if {![llength $ends]} continue
                set end [lindex $ends 0]
                set arrival [get_property [lindex [get_property $end points] end] arrival]
                puts $out [format "%s %s %s %s %s %.6f %.6f" $name $direction $clock_name $check $edge \
                    [get_property $end slack] $arrival]
                incr lines
            }
        }
    }
}
close $out
puts "port_timing: $step $mode $corner, $lines slacks in [file tail $::env(CAF_TIMING_FILE)]"
