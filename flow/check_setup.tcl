# ==============================================================================
# check_setup.tcl : constraints and macros after global placement
# ==============================================================================

source $::env(CAF_FLOW)/design_query.tcl

set block [ord::get_db_block]
set failures {}

# ------------------------------------------------------------------------------
# Unconstrained endpoints, missing delays, loops
# ------------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]
puts $report

# Spare flops have their clock pins tied, so they are the only unclocked
# registers that may stand.
set warning ""
set items {}
foreach line [concat [split $report "\n"] [list "Warning: end"]] {
    if {[regexp {^\s+(\S+)$} $line -> item] && $warning ne ""} {
        lappend items $item
        continue
    }
    if {$warning ne ""} {
        set spares [llength [lsearch -all -regexp $items {^spare_g\d+_flop\d+/CLK$}]]
        if {[string match "*unclocked register/latch pins*" $warning] && $spares == [llength $items]} {
            puts "check_setup: $spares unclocked spare flops, as placed"
        } else {
            lappend failures "check_setup: $warning"
        }
    }
    set warning ""
    set items {}
    if {[regexp {^Warning: .*} $line] && $line ne "Warning: end"} { set warning $line }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# ------------------------------------------------------------------------------
# Constraints read afresh: every object named must exist
# ------------------------------------------------------------------------------

# The flow reads a canonical copy of the SDC, which drops what matched nothing,
# so the source files are read again here, the mode files last.
foreach sdc [list caf_flow.sdc caf_func.sdc caf_shift.sdc] {
    sta::redirect_string_begin
    set read_error [catch {read_sdc $::env(CAF_CONSTRAINTS)/$sdc} message]
    set report [sta::redirect_string_end]
    if {$read_error} {
        lappend failures "$sdc: $message"
    }
    foreach line [split $report "\n"] {
        if {[regexp {WARNING|ERROR} $line]} {
            lappend failures "$sdc: $line"
        }
    }
}

foreach failure $failures {
    puts "check_setup: $failure"
}
if {[llength $failures]} {
    error "check_setup: [llength $failures] problems"
}
puts "check_setup: constraints and macros clean"
