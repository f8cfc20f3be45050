# ==============================================================================
# write_handoff_sdc.tcl : hand-off SDC with measured clock arrivals
# ==============================================================================

# The Makefile runs each step in its own session (CAF_HANDOFF_STEP).
set step $::env(CAF_HANDOFF_STEP)

# ------------------------------------------------------------------------------
# Project constraints
# ------------------------------------------------------------------------------

set helper_line {^\s*source\s+/opt/signoff/sdc\.tcl\s*$}

proc read_lines {path} {
    set file [open $path]
    set lines [split [string trimright [read $file] "\n"] "\n"]
    close $file
    return $lines
}

# ------------------------------------------------------------------------------
# Step: measure
# ------------------------------------------------------------------------------

if {$step eq "measure"} {
    foreach library $::env(CAF_LIBS) { read_liberty $library }
    read_db $::env(CAF_LAYOUT_ODB)

    # The mode's clocks, case analysis, drivers, loads and derates are the
    # lines of its SDC ahead of the helper. They alone set the clock arrival,
    # so it is measured as the helper measures it.
    set prefix {}
    set found 0
    foreach line [read_lines $::env(CAF_MODE_SDC)] {
        if {[regexp $helper_line $line]} { set found 1; break }
        lappend prefix $line
    }
    if {!$found} { error "measure: $::env(CAF_MODE_SDC) does not source the helper, so its arrival point is unknown" }
    eval [join $prefix "\n"]

    read_spef $::env(CAF_SPEF)
    set_propagated_clock [all_clocks]

    # Each register's arrival is midway between its early and late latency
    # of the rising edge, and the clock's is the mean over its registers.
    # SRAM clock pins are no sinks of the register tree and are left out.
    set out [open $::env(CAF_ARRIVAL_FILE) w]
    foreach clock {clk ring_clk} {
        set sum 0.0
        set count 0
        foreach pin [all_registers -clock $clock -clock_pins] {
            set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
            if {[$master isBlock]} continue
            set early [get_property $pin arrival_min_rise]
            set late  [get_property $pin arrival_max_rise]
            set sum [expr {$sum + ($early + $late) / 2.0}]
            incr count
        }
        if {$count == 0} { error "measure: $clock reaches no register" }
        set mean [expr {$sum / $count}]
        puts $out [format "%s %.6f %d" $clock $mean $count]
        puts [format "measure: %s %s %s mean arrival %.3f ns over %d registers" \
            [file rootname [file tail $::env(CAF_MODE_SDC)]] $::env(CAF_CORNER) $clock $mean $count]
    }
    close $out
    exit 0
}

# ------------------------------------------------------------------------------
# Step: write
# ------------------------------------------------------------------------------

if {$step eq "write"} {
    set hash $::env(CAF_LAYOUT_HASH)

    foreach mode {func shift} {
        set source_sdc $::env(CAF_CONSTRAINTS)/caf_$mode.sdc
        set name caf_$mode.sdc

        foreach corner {slow fast} {
            set file [open $::env(CAF_ARRIVALS)/arrival_${mode}_$corner.txt]
            foreach {clock mean count} [read $file] {
                set arrival($corner,$clock) [format %.3f $mean]
                set registers($corner,$clock) $count
            }
            close $file
        }

        # Arrival table
        set table [list \
            "# ------------------------------------------------------------------------------" \
            "# Corner and mean clock arrival" \
            "# ------------------------------------------------------------------------------" \
            "" \
            "# Port budgets count from the mean clock arrival at the block's registers," \
            "# which differs by more than a nanosecond between the corners. Set" \
            "# caf_corner to slow or fast before this file is read. The arrivals were" \
            "# measured on that layout with 6_final.spef, one openroad session a" \
            "# corner, under the clocks, drivers, loads and derates of" \
            "# constraints/$name. SRAM clock pins are not counted." \
            "#" \
            "#   clock     corner  arrival (ns)  registers"]
        foreach clock {clk ring_clk} {
            foreach corner {slow fast} {
                lappend table [format "#   %-8s  %-6s  %12s  %9d" $clock $corner \
                    $arrival($corner,$clock) $registers($corner,$clock)]
            }
        }
        lappend table "" \
            "if {!\[info exists ::caf_corner\] || \$::caf_corner ni {slow fast}} \{" \
            "    error \"$name: set caf_corner to slow or fast before reading it\"" \
            "\}" \
            "array set ::caf_arrival \[dict get \{" \
            "    slow \{clk $arrival(slow,clk) ring_clk $arrival(slow,ring_clk)\}" \
            "    fast \{clk $arrival(fast,clk) ring_clk $arrival(fast,ring_clk)\}" \
            "\} \$::caf_corner\]"

        # Transformed constraints
        set lines [read_lines $source_sdc]
        set output {}
        set clock_of {}
        set skip_blank 0
        set index 0
        foreach line $lines {
            incr index
            if {$skip_blank && $line eq ""} { set skip_blank 0; continue }
            set skip_blank 0

            if {$index == 2} {
                if {![regexp {^# (\S+) : (.*)$} $line -> file_name description]} {
                    error "write: $source_sdc has no banner on line 2"
                }
                lappend output "# $name : hand-off $description"
                continue
            }
            if {$index == 3} {
                lappend output $line
                lappend output "# Generated by scripts/write_handoff_sdc.tcl from the layout whose"
                lappend output "# 6_final.odb has the SHA-256 prefix $hash."
                lappend output ""
                set output [concat $output $table]
                continue
            }
            if {[regexp $helper_line $line]} { set skip_blank 1; continue }
            if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
                dict set clock_of $variable $clock
                set skip_blank 1
                continue
            }
            if {[regexp {^\s*set_driving_cell\s} $line]} {
                lappend output "# No driving cell is set: the chip's own drivers time the inputs."
                continue
            }
            if {[regexp {^(set_(input|output)_delay\s+)\{\*\}\$(\w+)(\s+-(max|min))?\s+([0-9.]+)(\s+.*)$} \
                    $line -> command kind variable side_text side delay rest]} {
                if {![dict exists $clock_of $variable]} { error "write: $source_sdc:$index: \$$variable is no clock arrival" }
                set clock [dict get $clock_of $variable]
                if {$kind eq "input"} {
                    set value "\[expr {\$::caf_arrival($clock) + $delay}\]"
                } else {
                    set value "\[expr {$delay - \$::caf_arrival($clock)}\]"
                }
                lappend output "${command}-clock $clock$side_text $value$rest"
                continue
            }
            if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff|\{\*\}\$} $line]} {
                error "write: $source_sdc:$index: cannot write without the helper: $line"
            }
            lappend output $line
        }

        set file [open $::env(CAF_HANDOFF_SDC_DIR)/$name w]
        puts $file [join $output "\n"]
        close $file
        puts "write: $::env(CAF_HANDOFF_SDC_DIR)/$name"
    }
    exit 0
}

# ------------------------------------------------------------------------------
# Step: read
# ------------------------------------------------------------------------------

if {$step eq "read"} {
    foreach library $::env(CAF_LIBS) { read_liberty $library }
    read_verilog $::env(CAF_NETLIST)
    link_design caf

    # Any warning while the SDC is read means a name that matches nothing.
    set ::caf_corner $::env(CAF_CORNER)
    sta::redirect_string_begin
    set failed [catch { read_sdc $::env(CAF_SDC) } message]
    set text [sta::redirect_string_end]
    if {$failed} { error "read: [file tail $::env(CAF_SDC)]: $message" }
    set warnings [regexp -all -inline -line {^.*(?:Warning|Error).*$} $text]
    if {[llength $warnings]} { error "read: [file tail $::env(CAF_SDC)]: [join $warnings "; "]" }

    # The netlist leaves out the antenna diodes, the router's (ANTENNA_n)
    # and those at the SRAM pins (sram_diode_n), which the SPEF still names.
    # Warnings on them are counted, and any other stops the read.
    sta::redirect_string_begin
    set failed [catch { read_spef $::env(CAF_SPEF) } message]
    set text [sta::redirect_string_end]
    if {$failed} { error "read: [file tail $::env(CAF_SPEF)]: $message" }
    set warnings [regexp -all -inline -line {^.*(?:Warning|Error).*$} $text]
    set others [lsearch -all -inline -not -regexp $warnings {(instance|net) (ANTENNA|sram_diode)_\d+(:\w+)? not found}]
    if {[llength $others]} { error "read: [file tail $::env(CAF_SPEF)]: [lindex $others 0]" }
    set_propagated_clock [all_clocks]

    puts "read: [file tail $::env(CAF_SDC)] $::env(CAF_CORNER): [llength [all_clocks]] clocks,\
        [llength $warnings] SPEF warnings, all on antenna diodes"
    exit 0
}

error "write_handoff_sdc: unknown step $step"
