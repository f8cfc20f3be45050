# ==============================================================================
# caf_flow.sdc : implementation constraints, functional plus shift
# ==============================================================================

source $::env(CAF_CONSTRAINTS)/caf_func.sdc

# The flow times both modes in one session: scan_en is left free so that the
# shift paths through the scan inputs get hold repair after the clock tree.
unset_case_analysis [get_ports scan_en]

# scan_en arrives with no external delay here, in place of the 3.0 ns that
# caf_func.sdc gives the other test inputs. Functional mode holds it at 0, and
# its only budget is the shift mode's 40% of the 40 ns clock, so repair must
# not chase a 7.5 ns path that no mode has. The delay stays at zero rather
# than unset, which would leave every scan enable pin unconstrained.
set_input_delay {*}$core 0.00 [get_ports scan_en]

# No mode checks hold from scan_en, which every sign-off mode holds constant,
# so the flow must not delay its tree to meet the clock tree's latency.
set_false_path -hold -from [get_ports scan_en]

# The shift mode times both resets as ports with a hold check, since the
# reset synchronizers are bypassed there. The flow repairs hold with these
# constraints only, so the functional mode's hold exclusion is taken back.
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]

# The resizer repairs only a design-wide transition limit, not the per-clock
# data limit of the sign-off modes, so the flow repeats it for every pin.
# Clock nets are left to the tree builder.
set_max_transition 0.75 [current_design]
