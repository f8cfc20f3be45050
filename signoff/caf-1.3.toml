# ==============================================================================
# caf-1.3.toml : Runoff-CAF sign-off configuration of layout base 1.3
# ==============================================================================
# Base 1.3 gates the clock of every register bank of 8 or more (specification,
# section 14). Its configuration is base 1.2's with the power target of the
# clock gating as a goal. make signoff LAYOUT=1.3 runs it.

include = "signoff/caf.toml"
name    = "caf"

# The layout's folder comes from make signoff (-D flow=...), which names
# base 1.3's results.

# Total power on the workload at the typical corner, from the power check on
# the final layout: at most 94.0 mW (base 1.2: 99.71 mW).
[[goal]]
figure = "power_mw"
max    = 94.0
