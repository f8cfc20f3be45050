# ==============================================================================
# caf.toml : Runoff-CAF sign-off configuration
# ==============================================================================

include = "signoff/caf.limits.toml"
design  = "design.json"
patience = 4

[vars]
flow = "build/flow/results/ihp-sg13g2/caf/base"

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
