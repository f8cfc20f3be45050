# ==============================================================================
# config.mk : ORFS settings for the caf block
# ==============================================================================

CAF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = caf
export DESIGN_NICKNAME = caf
export PLATFORM        = ihp-sg13g2

export CAF_FLOW        = $(CAF_ROOT)/flow
export CAF_CONSTRAINTS = $(CAF_ROOT)/constraints
export CAF_RTL        ?= $(CAF_ROOT)/rtl

SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export VERILOG_FILES      = $(sort $(wildcard $(CAF_RTL)/*.sv))
export SDC_FILE           = $(CAF_CONSTRAINTS)/caf_flow.sdc
export SYNTH_HDL_FRONTEND = slang

# Units keep their own modules, so that floorplan hooks and checks find their
# cells by instance path.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500
export REMOVE_ABC_BUFFERS     = 1

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

# The SRAM views give max_capacitance in farads on a picofarad scale, which
# stops the resizer (RSZ-0169). The flow reads run-time copies in pF that the
# top Makefile writes to $(WORK_HOME)/lib.
export CAF_SRAM_LIBS = $(WORK_HOME)/lib

export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS      = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS     = $(CAF_SRAM_LIBS)/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(CAF_SRAM_LIBS)/$(SRAM)_typ_1p20V_25C.lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(CAF_SRAM_LIBS)/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(CAF_SRAM_LIBS)/$(SRAM)_fast_1p32V_m55C.lib

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Die and core are computed from the synthesized netlist in the PRE hook.
export CAF_UTILIZATION = 0.53
export CAF_ASPECT      = 1.6
export CAF_RING_MARGIN = 17.5
# Outline fixed at RTL freeze (commit 637fdb1)
export CAF_DIE_SIZE    = 2105.36 1315.85

export PRE_FLOORPLAN_TCL  = $(CAF_FLOW)/floorplan_size.tcl
export MAKE_TRACKS        = $(CAF_FLOW)/make_tracks.tcl
export FASTROUTE_TCL      = $(CAF_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(CAF_FLOW)/macros.tcl
export IO_CONSTRAINTS     = $(CAF_FLOW)/pins.tcl
export CAF_PIN_ORDER      = $(CAF_FLOW)/caf.pins
export TAPCELL_TCL        = $(CAF_FLOW)/tapcell.tcl
export POST_TAPCELL_TCL   = $(CAF_FLOW)/regions.tcl
export PDN_TCL            = $(CAF_FLOW)/pdn.tcl
export POST_PDN_TCL       = $(CAF_FLOW)/check_grid.tcl

# Keep-outs and regions, in um and as fractions
export CAF_MACRO_HALO     = 4.0
export CAF_PIN_CHANNEL    = 30.0
export CAF_LIST_STRIP     = 160.0
export CAF_WINDOW_DENSITY = 0.70
export CAF_UNIT_DENSITY   = 0.65

# Floorplan check limits
export CAF_DENSITY_LIMIT  = 0.80
export CAF_READ_NET_LIMIT = 400

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Wire parasitics of every estimate, fitted to the extraction
export LAYER_PARASITICS_FILE = $(CAF_FLOW)/set_rc.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY        = 0.62
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Window slices and the units around u_list go into boxes of their own.
export POST_GLOBAL_PLACE_TCL  = $(CAF_FLOW)/place_units.tcl
export POST_DETAIL_PLACE_TCL  = $(CAF_FLOW)/repair_placed.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree as well.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# The tree builder balances the SRAMs on a macro tree of their own, which
# clocked them up to 0.8 ns after the registers. Their clock pins are left out
# of the tree and hung on it afterwards, at a tap that leads the registers'
# mean arrival by about CAF_SRAM_CLOCK_LEAD ns (the plan allows up to 0.5).
export PRE_CTS_TCL         = $(CAF_FLOW)/cts_macros.tcl
export CAF_SRAM_CLOCK_LEAD = 0.25

# Repair runs in the hook, after the constraints are read on the built tree.
# SDC_FILE is gone by then, so the hook takes the path under its own name.
export SKIP_CTS_REPAIR_TIMING = 1
export CAF_FLOW_SDC           = $(CAF_CONSTRAINTS)/caf_flow.sdc
export POST_CTS_TCL           = $(CAF_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.06

# Global-route estimates read 0.14 ns (median) to 0.37 ns (p90) better than
# the extraction on the paths that failed (runs/estimates.rst), so every
# setup repair works to 0.3 ns.
export CAF_SETUP_MARGIN       = 0.3
export SETUP_SLACK_MARGIN     = $(CAF_SETUP_MARGIN)

# Slew and load are repaired to 85% of their limits before routing, since
# long nets still grow when routed.
export SLEW_MARGIN = 15
export CAP_MARGIN  = 15

# ------------------------------------------------------------------------------
# Routing and finishing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(CAF_FLOW)/global_route.tcl

# Fill without decap: decap cells break spacing to wires already routed.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ------------------------------------------------------------------------------
# Spare cells and decap (layout bases 1.2 and 1.3)
# ------------------------------------------------------------------------------

ifneq ($(filter 1.2 1.3,$(CAF_LAYOUT)),)
# Spare groups on a 130 um checkerboard lattice after global placement, more
# where the macros leave sites farther than 140 um from every group
export CAF_SPARE_PITCH = 130
export CAF_SPARE_REACH = 140

# Decap in every gap that takes one before detailed routing. Plain fill
# takes the gaps narrower than sg13g2_decap_4 after routing.
export CAF_DECAP_CELLS      = sg13g2_decap_8 sg13g2_decap_4
export PRE_DETAIL_ROUTE_TCL = $(CAF_FLOW)/route_decap.tcl
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2
endif

# ------------------------------------------------------------------------------
# Clock gates inserted by synthesis (layout base 1.3)
# ------------------------------------------------------------------------------

# The platform's synthesis script with Yosys's clockgate ahead of flop
# mapping; the smallest bank gated is set in the script. The floorplan hook
# joins each new gate's test enable to scan_en.
ifeq ($(CAF_LAYOUT),1.3)
  export SYNTH_SCRIPT = $(CAF_FLOW)/synth_gated.tcl
  # Each gate goes to its bank after global placement; a bank wider or
  # taller than CAF_GATE_SPAN um is split, with a copy of its gate a part.
  export CAF_GATE_PLACEMENT = 1
  export CAF_GATE_SPAN      = 300
  # SRAM taps are chosen to lead at fast by this much too (ns).
  export CAF_SRAM_FAST_LEAD = 0.15
endif

# The router stops here with whatever markers remain, to bound the run.
export DETAILED_ROUTE_END_ITERATION = 30
