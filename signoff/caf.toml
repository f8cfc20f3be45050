# ==============================================================================
# caf.toml : Runoff-CAF sign-off configuration
# ==============================================================================

include = "signoff/caf.limits.toml"
design  = "design.json"
patience = 4

[vars]
flow = "build/flow-1.2/results/ihp-sg13g2/caf/base"

[files]
synth = "$flow/1_synth.v"
odb   = "$flow/6_final.odb"
gds   = "$flow/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/caf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/caf_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The flow swaps every flop for a scan flop at the floorplan and stitches eight chains after global placement, so only the layout has them. The RTL ties scan_out low."

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "Core reset, asserted asynchronously and released through the two-stage synchronizer u_core_reset."

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "Ring reset, asserted asynchronously and released through the two-stage synchronizer u_ring_reset."

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "With test_mode high both reset synchronizers are bypassed, so the reset pins reach the flops directly. The tester holds both resets high while shifting."

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node/acc_req*"]
to     = ["u_regs/u_req_sync/stage1_q*"]
reason = "Register access request, ring_clk to clk, one phase of the four-phase handshake."

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs/acc_ack*"]
to     = ["u_ring_node/u_ack_sync/stage1_q*"]
reason = "Register access acknowledge, clk to ring_clk, the other phase of the handshake."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset/stage2_q*"]
to     = ["u_ring_node/u_ready_sync/stage1_q*"]
reason = "Core reset state, clk to ring_clk, so that the ring node answers with an error flag while the core is in reset."

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node/acc_write*", "u_ring_node/acc_addr*", "u_ring_node/acc_wdata*"]
reason = "Held by the ring node from the request until the acknowledge. The core copies them in the first cycle that it sees the synchronized request."

[[crossing]]
scheme = "qualified"
from   = ["u_regs/acc_rdata*"]
reason = "Held by the core from the access until the next one. The ring node copies it in the cycle that the synchronized acknowledge completes the access."

# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------

# Two runs of the same testbench beyond the twelve of design.json. A random
# start needs Verilator's own plusargs, and LIST_DROPS saturation takes 130
# dwells (about 20 s), too long for the gate-level repeats of the bench.
[[extra_bench]]
top      = "caf_tb"
files    = ["tb/caf_tb_pkg.sv", "tb/caf_tb.sv"]
plusargs = [
  "+test=random_start +seed=15 +verilator+rand+reset+2 +verilator+seed+15",
  "+test=drops +seed=18",
]
