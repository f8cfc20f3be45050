# ------------------------------------------------------------------------------
# caf.limits.toml : Runoff-CAF block targets
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000                        # ceiling: twice the 32,000-instance estimate

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 7.5                   # bound on a crossing or an asynchronous input

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func", "shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.0]

# West samples, the down-converter abuts
[[timing.port]]
name     = ["smp_*"]
modes    = ["func"]
input_ns = [0.0, 3.4]

# East streams, across a channel to the recorder
[[timing.port]]
name      = ["chn_*", "det_*", "rpl_*"]
modes     = ["func"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]
load_ff   = 20

# Register ring
[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Scan ports outside shift
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every other port in shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_dwell_cycles"        # workload run: FIGURE dwell_cycles N
max    = 40000

[[goal]]
figure = "macro_area_um2"            # five 256x64 SRAMs
min    = 465000

[[goal]]
figure = "die_area_um2"              # outline fixed at RTL freeze: 2105.36 x 1315.85 um
min    = 2770000
max    = 2770700
