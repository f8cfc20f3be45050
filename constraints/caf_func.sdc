# ==============================================================================
# caf_func.sdc : functional mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period 7.5  [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold  0.050 [get_clocks clk]
set_clock_uncertainty -setup 1.000 [get_clocks ring_clk]
set_clock_uncertainty -hold  0.050 [get_clocks ring_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: scan shift off, so the flops take their functional data
set_case_analysis 0 [get_ports scan_en]
# Functional mode: reset synchronizers in circuit, clock gates under their enables
set_case_analysis 0 [get_ports test_mode]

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
# clk: west samples
# ------------------------------------------------------------------------------

set core [at_mean_arrival clk]

set_input_delay {*}$core -max 3.40 [get_ports smp_*]
set_input_delay {*}$core -min 0.00 [get_ports smp_*]

# ------------------------------------------------------------------------------
# clk: east streams
# ------------------------------------------------------------------------------

set east_outputs [get_ports {chn_* det_valid det_data* rpl_valid rpl_last rpl_path rpl_data*}]
set east_inputs  [get_ports {det_ready rpl_ready}]

set_output_delay {*}$core -max 3.75 $east_outputs
set_output_delay {*}$core -min 0.00 $east_outputs
set_input_delay  {*}$core -max 3.75 $east_inputs
set_input_delay  {*}$core -min 0.00 $east_inputs

# ------------------------------------------------------------------------------
# clk: scan and test ports, 40% of the period
# ------------------------------------------------------------------------------

set core_scan_inputs  [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core -max 3.00 $core_scan_inputs
set_input_delay  {*}$core -min 0.00 $core_scan_inputs
set_output_delay {*}$core -max 3.00 $core_scan_outputs
set_output_delay {*}$core -min 0.00 $core_scan_outputs

# ------------------------------------------------------------------------------
# clk: core reset
# ------------------------------------------------------------------------------

set_input_delay {*}$core 0.00 [get_ports rst_n]

# rst_n is asynchronous to clk and enters only the core reset synchronizer.
# Its assertion is bounded like a crossing, and its release is timed by the
# synchronizer, so no hold check applies at the pin.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------------------
# ring_clk: register ring
# ------------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

set_input_delay  {*}$ring -max 16.0 [get_ports ring_in_*]
set_input_delay  {*}$ring -min 0.00 [get_ports ring_in_*]
set_output_delay {*}$ring -max 16.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0.00 [get_ports ring_out_*]

# Chain 7 holds the ring_clk flops, so its scan ports take 40% of ring_clk.
set_input_delay  {*}$ring -max 16.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring -min 0.00 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0.00 [get_ports {scan_out[7]}]

# ------------------------------------------------------------------------------
# ring_clk: ring reset
# ------------------------------------------------------------------------------

set_input_delay {*}$ring 0.00 [get_ports ring_rst_n]

# ring_rst_n is asynchronous to ring_clk and enters only the ring reset
# synchronizer. It is bounded like a crossing, without a hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ------------------------------------------------------------------------------
# clk and ring_clk crossings
# ------------------------------------------------------------------------------

# The register handshake crosses through two-stage synchronizers, and the held
# address, data and read data are stable while the synchronized request or
# acknowledge is seen. The delay is bounded to one core period so that the
# held values settle before the receiver copies them.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# The two clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
