# ==============================================================================
# pins.tcl : block pins from the pin order file
# ==============================================================================

source $::env(CAF_FLOW)/design_query.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [caf_um [$die xMax]]
set die_y1 [caf_um [$die yMax]]

foreach wrapper [caf_module_paths caf_sram_256x64] {
    set macro_box([lindex [split $wrapper /] end]) [caf_box [caf_macro $wrapper]]
}
foreach name {u_ring_a0 u_ring_a1 u_ring_b0 u_ring_b1 u_list} {
    if {![info exists macro_box($name)]} { error "pins: $name is not in the design" }
}

# ------------------------------------------------------------------------------
# Stretches of each edge
# ------------------------------------------------------------------------------

# Pins keep clear of the stretch ends, where the SRAM pin channels meet.
set clearance 20.0

set stretch(west,middle)     [list [expr {[lindex $macro_box(u_ring_a0) 3] + $clearance}] \
                                   [expr {[lindex $macro_box(u_ring_b0) 1] - $clearance}]]
set stretch(east,above_list) [list [expr {[lindex $macro_box(u_list) 3] + $clearance}] \
                                   [expr {[lindex $macro_box(u_ring_b1) 1] - $clearance}]]
set stretch(east,below_list) [list [expr {[lindex $macro_box(u_ring_a1) 3] + $clearance}] \
                                   [expr {[lindex $macro_box(u_list) 1] - $clearance}]]
set stretch(north,gap)       [list [expr {[lindex $macro_box(u_ring_b0) 2] + $clearance}] \
                                   [expr {[lindex $macro_box(u_ring_b1) 0] - $clearance}]]
set stretch(south,gap)       [list [expr {[lindex $macro_box(u_ring_a0) 2] + $clearance}] \
                                   [expr {[lindex $macro_box(u_ring_a1) 0] - $clearance}]]

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

set file [open $::env(CAF_PIN_ORDER)]
set lines [split [read $file] "\n"]
close $file

set placed 0
foreach line $lines {
    if {[regexp {^\s*(#|$)} $line]} continue
    set pins [lassign $line edge part]
    if {![info exists stretch($edge,$part)]} { error "pins: no stretch $edge $part" }

    set names {}
    foreach pin $pins {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pin -> bus high low]} {
            for {set bit $high} {$bit >= $low} {incr bit -1} {
                lappend names "$bus\[$bit\]"
            }
        } else {
            lappend names $pin
        }
    }

    lassign $stretch($edge,$part) low high
    set step [expr {($high - $low) / [llength $names]}]
    set index 0
    foreach name $names {
        if {[$block findBTerm $name] eq "NULL"} { error "pins: $name is not a port of the block" }
        set along [expr {$low + ($index + 0.5) * $step}]

        # West and east pins run north to south on Metal3 tracks, north and
        # south pins west to east on Metal2 tracks.
        switch $edge {
            west  { set location [list 0.0     [expr {$high - ($along - $low)}]] }
            east  { set location [list $die_x1 [expr {$high - ($along - $low)}]] }
            north { set location [list $along $die_y1] }
            south { set location [list $along 0.0] }
        }
        if {$edge in {west east}} {
            set layer Metal3
            set size {1.2 0.2}
            lset location 1 [expr {round([lindex $location 1] / 0.42) * 0.42}]
        } else {
            set layer Metal2
            set size {0.2 1.2}
            lset location 0 [expr {round([lindex $location 0] / 0.48) * 0.48}]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        incr index
        incr placed
    }
}

set ports [llength [$block getBTerms]]
if {$placed != $ports} {
    error "pins: the pin order places $placed of $ports ports"
}
puts "pins: $placed pins placed from [file tail $::env(CAF_PIN_ORDER)]"
