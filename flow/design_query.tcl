# ==============================================================================
# design_query.tcl : unit instances, macros and floorplan anchors
# ==============================================================================

# Instance paths of the modules whose name matches a pattern, from the
# synthesized netlist. Slang names each elaborated module MODULE$PATH, so the
# pattern is matched against the part before the dollar sign.
proc caf_module_paths {pattern} {
    if {![info exists ::caf_hierarchy]} {
        set netlist $::env(RESULTS_DIR)/1_2_yosys.v
        set file [open $netlist]
        set text [read $file]
        close $file

        set modules {}
        foreach {match name} [regexp -all -inline -line {^module\s+\\?(\S+)\s*\(} $text] {
            dict set modules $name {}
        }
        set current ""
        foreach line [split $text "\n"] {
            if {[regexp {^module\s+\\?(\S+)\s*\(} $line -> name]} {
                set current $name
            } elseif {[regexp {^\s+\\?(\S+)\s+\\?(\S+)\s*\($} $line -> type instance]} {
                if {[dict exists $modules $type]} {
                    dict lappend modules $current [list $type $instance]
                }
            }
        }

        set ::caf_hierarchy {}
        set pending [list [list $::env(DESIGN_NAME) ""]]
        while {[llength $pending]} {
            set pending [lassign $pending entry]
            lassign $entry type path
            lappend ::caf_hierarchy [list [lindex [split $type {$}] 0] $path]
            foreach child [dict get $modules $type] {
                lassign $child child_type child_name
                set child_path [expr {$path eq "" ? $child_name : "$path/$child_name"}]
                lappend pending [list $child_type $child_path]
            }
        }
    }

    set paths {}
    foreach entry $::caf_hierarchy {
        lassign $entry module path
        if {$path ne "" && [string match $pattern $module]} {
            lappend paths $path
        }
    }
    return [lsort $paths]
}

# Leaf instances under one of the given paths, deepest path first, so that a
# unit nested in another is not counted twice.
proc caf_instances_under {paths {exclude {}}} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set inside 0
        foreach path $paths {
            if {[string first "$path/" $name] == 0} {
                set inside 1
                break
            }
        }
        if {!$inside} continue
        foreach path $exclude {
            if {[string first "$path/" $name] == 0} {
                set inside 0
                break
            }
        }
        if {$inside} {
            lappend found $inst
        }
    }
    return $found
}

# The SRAM macro inside a caf_sram_256x64 wrapper
proc caf_macro {wrapper} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" && [string first "$wrapper/" [$inst getName]] == 0} {
            return $inst
        }
    }
    error "no macro inside $wrapper"
}

proc caf_um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc caf_dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Core box in microns
proc caf_core {} {
    set core [[ord::get_db_block] getCoreArea]
    return [list [caf_um [$core xMin]] [caf_um [$core yMin]] [caf_um [$core xMax]] [caf_um [$core yMax]]]
}

# Bounding box of an instance in microns
proc caf_box {inst} {
    set box [$inst getBBox]
    return [list [caf_um [$box xMin]] [caf_um [$box yMin]] [caf_um [$box xMax]] [caf_um [$box yMax]]]
}

proc caf_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [caf_um [$master getWidth]] * [caf_um [$master getHeight]]}]
    }
    return $area
}

# Half-perimeter of a net's pins in microns
proc caf_net_hpwl {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} { return 0.0 }
    return [caf_um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Summed half-perimeter of the signal nets that touch a set of instances
proc caf_net_length {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            dict set nets $net 1
        }
    }
    set length 0.0
    foreach net [dict keys $nets] { set length [expr {$length + [caf_net_hpwl $net]}] }
    return $length
}

# Signal nets with pins on both sides of an SRAM and within its span on both
# sides, which must route round one of its ends. Returns count, summed
# half-perimeter and summed routed length (0 where not routed) in microns.
proc caf_sram_crossings {macro} {
    lassign [caf_box $macro] x0 y0 x1 y1
    set count 0
    set hpwl 0.0
    set routed 0.0
    set wired {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set above 0
        set below 0
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set x [caf_um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [caf_um [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {$x <= $x0 || $x >= $x1} continue
            if {$y >= $y1} { set above 1 } elseif {$y <= $y0} { set below 1 }
        }
        if {!($above && $below)} continue
        incr count
        set hpwl [expr {$hpwl + [caf_net_hpwl $net]}]
        if {[$net getWire] ne "NULL"} { lappend wired [$net getName] }
    }

    # Routed lengths as the router reports them
    if {[llength $wired]} {
        set file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] caf_crossings_[pid].csv]
        report_wire_length -net $wired -detailed_route -file $file
        set handle [open $file]
        foreach line [split [read $handle] "\n"] {
            if {[regexp {^drt: \S+ ([0-9.]+)} $line -> length]} { set routed [expr {$routed + $length}] }
        }
        close $handle
        file delete $file
    }
    return [list $count $hpwl $routed]
}

proc caf_report_sram_crossings {tag} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        lassign [caf_sram_crossings $inst] count hpwl routed
        puts [format "%s: %d nets cross %s, %.0f um half-perimeter, %.0f um routed" \
            $tag $count [lindex [split [$inst getName] /] 0] $hpwl $routed]
    }
}
