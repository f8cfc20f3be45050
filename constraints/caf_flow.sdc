# ==============================================================================
# caf_flow.sdc : implementation constraints, functional plus shift
# ==============================================================================

source $::env(CAF_CONSTRAINTS)/caf_func.sdc

# The flow times both modes in one session: scan_en is left free so that the
# shift paths through the scan inputs get hold repair after the clock tree.
unset_case_analysis [get_ports scan_en]
