# ==============================================================================
# write_views.tcl : timing model of one mode and corner, and the LEF
# ==============================================================================

# ------------------------------------------------------------------------------
# Read-back of written models
# ------------------------------------------------------------------------------

# With CAF_READ_BACK set, a plain sta session reads one model. Models of one
# cell in one session are taken as corners of each other, and warn where
# their arcs differ.
if {[info exists ::env(CAF_READ_BACK)]} {
    foreach library $::env(CAF_READ_BACK) {
        set name [file rootname [file tail $library]]
        read_liberty $library
        set pins [get_lib_pins -quiet $name/caf/*]
        if {![llength $pins]} { error "write_views: $library holds no cell caf with pins" }
        puts "write_views: $library reads, [llength $pins] pins"
    }
    exit 0
}

# ------------------------------------------------------------------------------
# Corner
# ------------------------------------------------------------------------------

# Only this corner's Liberty is loaded. With both corners in one session the
# fast model took the slow corner's clock-to-output.
set corner $::env(CAF_CORNER)
set mode   $::env(CAF_MODE)
foreach library $::env(CAF_LIBS) { read_liberty $library }
read_db $::env(CAF_LAYOUT_ODB)

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------

# The hand-off SDC sets no driving cell, so every input arc of the model
# starts at the pin. Its loads are read ahead of the parasitics, which must
# see them.
set ::caf_corner $corner
read_sdc $::env(CAF_SDC)

# The shift model must carry the arcs of scan_en and test_mode, which the
# mode's case analysis would remove. The chip's own case analysis turns them
# off where it holds the ports.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports {scan_en test_mode}]
}
read_spef $::env(CAF_SPEF)
set_propagated_clock [all_clocks]

# write_timing_model counts a clock's source latency into the model.
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# No timing query may come ahead of the model: one report_net before it
# moved the clock-to-output of det_data[1] by 0.09 ns.
write_timing_model -library_name caf_${mode}_$corner $::env(CAF_LIBERTY)

# ------------------------------------------------------------------------------
# Liberty fix-up
# ------------------------------------------------------------------------------

# The model gives the supply ports as signal inputs and leaves the area
# without its semicolon. The supplies become pg_pins on a voltage map.
set file [open $::env(CAF_LIBERTY)]
set text [read $file]
close $file

if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} { error "write_views: no nom_voltage in the model" }
set voltage_map "  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n"
set fixes 0
incr fixes [regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$voltage_map" text]
incr fixes [regsub {(\n    area\s*:\s*[0-9.]+)\s*\n} $text "\\1;\n" text]
foreach {supply type} {VDD primary_power VSS primary_ground} {
    set pattern [string map [list NAME $supply] {\n    pin\("NAME"\) \{[^\}]*\}}]
    set pg_pin [string map [list NAME $supply TYPE $type] \
        "\n    pg_pin(\"NAME\") \{\n      voltage_name : NAME;\n      pg_type : TYPE;\n    \}"]
    incr fixes [regsub $pattern $text $pg_pin text]
}
if {$fixes != 4} { error "write_views: the model's layout has changed, $fixes of 4 fix-ups applied" }

set file [open $::env(CAF_LIBERTY) w]
puts -nonewline $file $text
close $file
puts "write_views: $::env(CAF_LIBERTY)"

if {[info exists ::env(CAF_LEF)] && $::env(CAF_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(CAF_LEF)
    puts "write_views: $::env(CAF_LEF)"
}
