# ==============================================================================
# set_rc.tcl : wire parasitics for estimates, fitted to extraction
# ==============================================================================

# Fitted to the slow-corner extraction of the 6ef0993 layout (runs/estimates.rst).
# Sign-off scales the nominal extraction's capacitance by 1.12 at the slow
# corner and by 0.88 at the fast one, and leaves resistance as extracted, so
# the fast corner takes 0.88 / 1.12 of every capacitance below.
# A session with one corner loaded (checks, views) names it in CAF_CORNER.
set capacitance_scale {slow 1.0 fast 0.7857}
set several [info exists ::env(CORNERS)]
set corners [expr {$several ? $::env(CORNERS) : [expr {[info exists ::env(CAF_CORNER)] ? $::env(CAF_CORNER) : "slow"}]}]
foreach corner $corners {
    set scale [dict get $capacitance_scale $corner]
    set corner_option [expr {$several ? [list -corner $corner] : {}}]
    set_layer_rc {*}$corner_option -layer Metal1 -resistance 4.4E-04 -capacitance [expr {1.6E-04 * $scale}]
    set_layer_rc {*}$corner_option -layer Metal2 -resistance 4.4E-04 -capacitance [expr {1.2E-04 * $scale}]
    set_layer_rc {*}$corner_option -layer Metal3 -resistance 4.4E-04 -capacitance [expr {1.6E-04 * $scale}]
    set_layer_rc {*}$corner_option -layer Metal4 -resistance 4.4E-04 -capacitance [expr {2.3E-04 * $scale}]
    set_layer_rc {*}$corner_option -layer Metal5 -resistance 4.4E-04 -capacitance [expr {2.2E-04 * $scale}]

    # Sign-off takes 20 ohm a cut on Via1 to Via4, ten times the platform's value
    set_layer_rc {*}$corner_option -via Via1    -resistance 2.0E-02
    set_layer_rc {*}$corner_option -via Via2    -resistance 2.0E-02
    set_layer_rc {*}$corner_option -via Via3    -resistance 2.0E-02
    set_layer_rc {*}$corner_option -via Via4    -resistance 2.0E-02
    set_layer_rc {*}$corner_option -via TopVia1 -resistance 4.0E-03
    set_layer_rc {*}$corner_option -via TopVia2 -resistance 2.2E-03

    set_wire_rc {*}$corner_option -signal -resistance 8.0E-04 -capacitance [expr {2.15E-04 * $scale}]
    set_wire_rc {*}$corner_option -clock  -resistance 3.5E-03 -capacitance [expr {1.78E-04 * $scale}]
}
