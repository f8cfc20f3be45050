# ==============================================================================
# caf_shift.sdc : scan shift mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold  0.050 [get_clocks clk]
set_clock_uncertainty -setup 1.000 [get_clocks ring_clk]
set_clock_uncertainty -hold  0.050 [get_clocks ring_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode: every flop takes its scan input, and the clock gates are open
set_case_analysis 1 [get_ports scan_en]
# Shift mode: reset synchronizers bypassed, so the reset pins reach the flops
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 0.020 [get_ports {chn_* det_* rpl_*}]
set_load 0.010 [get_ports {clk rst_n scan_* test_mode smp_* ring_*}]

# Data slew is held to a tenth of the core period, below the cells' 2.5 ns
# at the slow corner (specification section 11). Clock pins have sign-off's
# own, tighter bar.
set_max_transition 0.75 -data_path [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# clk: every core port, 40% of the period
# ------------------------------------------------------------------------------

set core [at_mean_arrival clk]

set core_inputs [get_ports {rst_n scan_en test_mode smp_* det_ready rpl_ready \
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {chn_* det_valid det_data* rpl_valid rpl_last rpl_path rpl_data* \
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core -max 16.0 $core_inputs
set_input_delay  {*}$core -min 0.00 $core_inputs
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min 0.00 $core_outputs

# ------------------------------------------------------------------------------
# ring_clk: ring ports and chain 7, 40% of the period
# ------------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {ring_rst_n ring_in_* scan_in[7]}]
set ring_outputs [get_ports {ring_out_* scan_out[7]}]

set_input_delay  {*}$ring -max 16.0 $ring_inputs
set_input_delay  {*}$ring -min 0.00 $ring_inputs
set_output_delay {*}$ring -max 16.0 $ring_outputs
set_output_delay {*}$ring -min 0.00 $ring_outputs

# ------------------------------------------------------------------------------
# clk and ring_clk crossings
# ------------------------------------------------------------------------------

# No chain mixes the clocks, so only functional paths cross, and they carry no
# shift data. Register-to-register crossings keep the functional bound of one
# core period. The bound is not put on ports: with test_mode high, rst_n
# reaches the ring-domain synchronizer of the core's reset state through the
# synchronizer bypass, and that port path keeps the shift mode's 40% budget.
set core_flops [all_registers -clock clk -clock_pins]
set ring_flops [all_registers -clock ring_clk -clock_pins]
set_max_delay 7.5 -ignore_clock_latency -from $core_flops -to [get_clocks ring_clk]
set_max_delay 7.5 -ignore_clock_latency -from $ring_flops -to [get_clocks clk]

# The two clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
