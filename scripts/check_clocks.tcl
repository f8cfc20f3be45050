# ==============================================================================
# check_clocks.tcl : clock latency, skew and tree slew at one corner
# ==============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner   [setting CAF_CORNER slow]
set database [setting CAF_CLOCK_ODB build/flow-1.2/results/ihp-sg13g2/caf/base/6_final.odb]
set sdc      [setting CAF_CLOCK_SDC constraints/caf_func.sdc]
set spef     [setting CAF_SPEF ""]
set set_rc   [setting CAF_SET_RC [file join [setting FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2 setRC.tcl]]
set clocks   [setting CAF_CLOCKS {clk ring_clk}]
# Least lead of an SRAM clock at the fast corner (base 1.3: 0.05 ns)
set fast_lead [setting CAF_SRAM_MIN_FAST_LEAD 0.0]

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

foreach library $::env(CAF_LIBS) {
    read_liberty $library
}
read_db $database

# The port delays follow the built tree's mean arrival.
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

if {$spef ne ""} {
    read_spef $spef
    set parasitics "from [file tail $spef]"
} else {
    source $set_rc
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

puts "check_clocks: [file tail $database], corner $corner, [file tail $sdc], parasitics $parasitics"

set misses 0

proc figure {name value limit pass} {
    upvar #0 misses misses
    set verdict [expr {$pass ? "ok" : "MISS"}]
    if {!$pass} { incr misses }
    puts [format "%-30s %-46s %-18s %s" $name $value $limit $verdict]
}

# ------------------------------------------------------------------------------
# Clock slew limits from the SDC
# ------------------------------------------------------------------------------

# set_max_transition -clock_path VALUE [get_clocks NAMES] or [all_clocks]
set slew_limit {}
set file [open $sdc]
set text [read $file]
close $file
foreach line [split [string map {"\\\n" " "} $text] "\n"] {
    if {![regexp {^\s*set_max_transition\s+(.*)$} $line -> arguments]} continue
    if {![regexp {(^|\s)-clock_path(\s|$)} $arguments]} continue
    regexp {(?:^|\s)([0-9]*\.?[0-9]+)(?:\s|$)} $arguments -> value
    if {[regexp {get_clocks\s+\{?([^\]\}]+)} $arguments -> names]} {
        set targets $names
    } else {
        set targets [lmap clock [all_clocks] {get_name $clock}]
    }
    foreach name $targets { dict set slew_limit $name $value }
}

# The register arrivals of clk may spread by 0.5 ns at the slow corner, the
# budget that the SRAM read path leaves. Other spreads are reported.
set spread_limit [expr {$corner eq "slow" ? {clk 0.5} : {}}]

if {[dict size $slew_limit]} {
    puts "limits: clock-path transition from the SDC ([join [lmap {name value} $slew_limit {string cat "$name $value ns"}] ", "])"
} else {
    puts "limits: none, the SDC sets no clock-path transition"
}
puts ""

# ------------------------------------------------------------------------------
# Insertion delay, skew and tree slew by clock
# ------------------------------------------------------------------------------

# Clock network pins from the source: every load of a clock net, and every
# output that carries the clock on (buffers, inverters, gates and muxes).
proc tree_pins {clock} {
    set pins {}
    set pending [get_property $clock sources]
    while {[llength $pending]} {
        set pending [lassign $pending driver]
        dict set pins $driver 1
        # The tree's dummy loads have no net on their outputs.
        set net [expr {[$driver is_top_level_port] ? [get_nets -quiet [get_full_name $driver]] : [$driver net]}]
        if {$net eq "" || $net eq "NULL"} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            if {[dict exists $pins $load]} continue
            dict set pins $load 1
            foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction==output"] {
                if {[sta::is_clock $output] && ![dict exists $pins $output]} {
                    lappend pending $output
                }
            }
        }
    }
    return [dict keys $pins]
}

proc stats {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

foreach name $clocks {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
        figure "$name" "not defined in [file tail $sdc]" "defined" 0
        continue
    }

    # Register and macro clock pins, by the late arrival of the rising edge
    set flops {}
    set macros {}
    foreach pin [all_registers -clock $name -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
        # A clock gate's latch is no register of the spread.
        if {[string match *lgcp* [$master getName]]} continue
        if {[$master getType] eq "BLOCK"} {
            dict set macros [get_full_name $pin] $arrival
        } else {
            dict set flops [get_full_name $pin] $arrival
        }
    }
    if {[dict size $flops] == 0} {
        figure "$name sinks" "no register clock pin reached" "> 0" 0
        continue
    }
    lassign [stats [dict values $flops]] early mean late
    figure "$name sinks" "[dict size $flops] registers, [dict size $macros] macros" "reported" 1
    figure "$name insertion delay" [format "%.3f min %.3f mean %.3f max ns, late" $early $mean $late] "reported" 1
    set spread [expr {$late - $early}]
    if {[dict exists $spread_limit $name]} {
        set limit [dict get $spread_limit $name]
        figure "$name skew at registers" [format "%.3f ns" $spread] [format "<= %.3f ns" $limit] \
            [expr {$spread <= $limit}]
    } else {
        figure "$name skew at registers" [format "%.3f ns" $spread] "reported" 1
    }
    # The SRAM read path leaves about 1.4 ns, so an SRAM clock may lead the
    # registers by up to 0.5 ns, taken from its address and data slack, and
    # never lag them.
    # At the fast corner the lead must be at least CAF_SRAM_MIN_FAST_LEAD.
    set least [expr {$corner eq "fast" ? $fast_lead : 0.0}]
    dict for {pin arrival} $macros {
        set offset [expr {$arrival - $mean}]
        figure "$name at [lindex [split $pin /] 0]" [format "%+.3f ns from the register mean" $offset] \
            [format "-0.500 to %.3f ns" [expr {-$least}]] [expr {$offset >= -0.5 && $offset <= -$least}]
    }

    # Slew at every pin of the tree, late
    set pins [tree_pins $clock]
    set found 0
    foreach pin $pins {
        set pin_name [get_full_name $pin]
        if {[dict exists $flops $pin_name] || [dict exists $macros $pin_name]} { incr found }
    }
    set sinks [expr {[dict size $flops] + [dict size $macros]}]
    figure "$name tree" "[llength $pins] pins, reaches $found of $sinks sinks" "every sink" [expr {$found == $sinks}]
    set worst 0.0
    set worst_pin ""
    set over {}
    set limit [expr {[dict exists $slew_limit $name] ? [dict get $slew_limit $name] : ""}]
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew eq ""} continue
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$limit ne "" && $slew > $limit} { lappend over [list [get_full_name $pin] $slew] }
    }
    if {$limit eq ""} {
        figure "$name tree slew" [format "%.3f ns worst of %d pins" $worst [llength $pins]] "no SDC limit" 1
    } else {
        figure "$name tree slew" [format "%.3f ns worst of %d pins, %d over" $worst [llength $pins] [llength $over]] \
            "<= $limit ns" [expr {[llength $over] == 0}]
        foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
            puts [format "    %.3f ns  %s" [lindex $item 1] [lindex $item 0]]
        }
    }
    puts "    worst slew at $worst_pin"
}

# ------------------------------------------------------------------------------
# Clock gate enables
# ------------------------------------------------------------------------------

# A gate's clock arrives before its registers', so its enable has less time
# than their data. The worst setup slack at the gates' enable pins, with the
# SDC's uncertainty and derates, must not be negative.
set enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ *lgcp*"] \
    -filter "lib_pin_name == GATE"]
if {[llength $enables]} {
    set worst ""
    set worst_pin ""
    foreach pin $enables {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
    }
    if {$worst eq ""} {
        figure "clock gate enables" "[llength $enables] gates, none timed" "timed" 0
    } else {
        figure "clock gate enables" [format "%.3f ns worst setup of %d gates" $worst [llength $enables]] \
            ">= 0.000 ns" [expr {$worst >= 0.0}]
        puts "    worst enable at $worst_pin"
        report_checks -to $worst_pin -path_delay max -format end
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts ""
if {$misses} {
    puts "check_clocks: FAIL at $corner, $misses misses"
    exit 1
}
puts "check_clocks: PASS at $corner"
exit 0
