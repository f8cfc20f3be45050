# ==============================================================================
# set_rc.tcl : wire parasitics for estimates, fitted to extraction
# ==============================================================================

# Fitted to the slow-corner extraction of the 6ef0993 layout (runs/estimates.rst).
# Sign-off scales the nominal extraction's capacitance by 1.12 at the slow
# corner and by 0.88 at the fast one, and leaves resistance as extracted, so
# the fast corner takes 0.88 / 1.12 of every capacitance below.
set capacitance_scale {slow 1.0 fast 0.7857}
foreach corner $::env(CORNERS) {
    set scale [dict get $capacitance_scale $corner]
    set_layer_rc -corner $corner -layer Metal1 -resistance 4.4E-04 -capacitance [expr {1.6E-04 * $scale}]
    set_layer_rc -corner $corner -layer Metal2 -resistance 4.4E-04 -capacitance [expr {1.2E-04 * $scale}]
    set_layer_rc -corner $corner -layer Metal3 -resistance 4.4E-04 -capacitance [expr {1.6E-04 * $scale}]
    set_layer_rc -corner $corner -layer Metal4 -resistance 4.4E-04 -capacitance [expr {2.3E-04 * $scale}]
    set_layer_rc -corner $corner -layer Metal5 -resistance 4.4E-04 -capacitance [expr {2.2E-04 * $scale}]

    # Sign-off takes 20 ohm a cut on Via1 to Via4, ten times the platform's value
    set_layer_rc -corner $corner -via Via1    -resistance 2.0E-02
    set_layer_rc -corner $corner -via Via2    -resistance 2.0E-02
    set_layer_rc -corner $corner -via Via3    -resistance 2.0E-02
    set_layer_rc -corner $corner -via Via4    -resistance 2.0E-02
    set_layer_rc -corner $corner -via TopVia1 -resistance 4.0E-03
    set_layer_rc -corner $corner -via TopVia2 -resistance 2.2E-03

    set_wire_rc -corner $corner -signal -resistance 8.0E-04 -capacitance [expr {2.15E-04 * $scale}]
    set_wire_rc -corner $corner -clock  -resistance 3.5E-03 -capacitance [expr {1.78E-04 * $scale}]
}
