# ==============================================================================
# synth_gated.tcl : the platform's synthesis script with clock gates
# ==============================================================================
# Layout base 1.3. Yosys's clockgate pass runs just ahead of flop mapping: each
# bank of flops that shares a clock and a load enable, and is at least
# CAF_GATE_MIN_BANK flops wide, loses the enable and gets a latch-based gate
# sg13g2_slgcp_1 on its clock instead. The gate's test enable SCE is tied low
# here; the floorplan hook joins it to scan_en, as the RTL's own gates have it
# (flow/gate_test_enable.tcl). The bank size is chosen in the specification,
# section 14.

set ::caf_gate_min_bank 8
if {[info exists ::env(CAF_GATE_MIN_BANK)] && $::env(CAF_GATE_MIN_BANK) ne ""} {
    set ::caf_gate_min_bank $::env(CAF_GATE_MIN_BANK)
}

# Yosys's own commands reach Tcl through its unknown handler, so a procedure
# of the same name runs first and passes the call on by 'yosys'.
proc dfflibmap {args} {
    yosys log -header "Clock gates ahead of flop mapping (banks of $::caf_gate_min_bank or more)"
    yosys clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::caf_gate_min_bank
    yosys tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -list t:sg13g2_slgcp_1
    yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
