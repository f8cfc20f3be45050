# ==============================================================================
# Makefile : caf implementation flow and checks
# ==============================================================================

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

NUM_CORES ?= 8
RTL       ?= rtl
VARIANT   ?= base

# Layout base: 1.2 with spare cells and decap, or 1.1 without them. Each
# base builds in a folder of its own. Release 1.1's own layout is rebuilt
# from its commit.
LAYOUT    ?= 1.2
WORK      ?= $(if $(filter 1.1,$(LAYOUT)),build/flow,build/flow-$(LAYOUT))
# Base 1.3 has a sign-off configuration of its own, with its power goal.
SIGNOFF_CONFIG ?= $(if $(filter 1.3,$(LAYOUT)),signoff/caf-1.3.toml,signoff/caf.toml)

STAMPS  = $(WORK)/stamps
RESULTS = $(WORK)/results/ihp-sg13g2/caf/$(VARIANT)

FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(abspath $(WORK)) \
    FLOW_VARIANT=$(VARIANT) \
    NUM_CORES=$(NUM_CORES) \
    CAF_LAYOUT=$(LAYOUT) \
    CAF_RTL=$(abspath $(RTL))

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

# The tree's repair reads only these. Placement also checks the shift mode's.
FLOW_SDC = constraints/caf_func.sdc constraints/caf_flow.sdc

SYNTH_INPUTS     = $(sort $(wildcard $(RTL)/*.sv)) constraints/caf_func.sdc constraints/caf_flow.sdc $(STAMPS)/synth.settings \
    $(if $(filter 1.3,$(LAYOUT)),flow/synth_gated.tcl)
FLOORPLAN_INPUTS = $(RESULTS)/1_2_yosys.v flow/config.mk flow/caf.pins flow/floorplan_size.tcl \
    flow/make_tracks.tcl flow/fastroute.tcl flow/pins.tcl flow/macros.tcl flow/tapcell.tcl \
    flow/regions.tcl flow/pdn.tcl flow/check_grid.tcl flow/design_query.tcl
GPLACE_INPUTS    = flow/config.mk flow/set_rc.tcl flow/check_setup.tcl flow/design_query.tcl flow/place_units.tcl \
    flow/scan_chains.tcl flow/spare_cells.tcl flow/gate_placement.tcl $(wildcard constraints/*.sdc) $(STAMPS)/layout.settings
DPLACE_INPUTS    = flow/config.mk flow/set_rc.tcl flow/check_placement.tcl flow/repair_placed.tcl flow/buffer_chains.tcl
CTS_INPUTS       = flow/config.mk flow/set_rc.tcl flow/cts_macros.tcl flow/post_cts.tcl flow/clock_balance.tcl flow/buffer_chains.tcl $(FLOW_SDC)
GRT_INPUTS       = flow/config.mk flow/set_rc.tcl flow/fastroute.tcl flow/global_route.tcl flow/buffer_chains.tcl
ROUTE_INPUTS     = flow/config.mk flow/route_decap.tcl flow/decap.tcl
ECO_INPUTS       = flow/config.mk flow/set_rc.tcl flow/eco_route.tcl flow/decap.tcl $(FLOW_SDC)
ECO_SLEW_INPUTS  = flow/config.mk flow/set_rc.tcl flow/eco_slew.tcl flow/decap.tcl $(FLOW_SDC)
ECO_CLOCK_INPUTS = flow/config.mk flow/eco_clock.tcl flow/clock_balance.tcl flow/design_query.tcl flow/read_net_split.tcl \
    flow/decap.tcl $(FLOW_SDC)
ECO_ANTENNA_INPUTS = flow/config.mk flow/eco_antenna.tcl flow/design_query.tcl flow/decap.tcl
ECO_ANTENNA_SLEW_INPUTS = flow/config.mk flow/set_rc.tcl flow/eco_antenna_slew.tcl flow/design_query.tcl flow/decap.tcl \
    $(FLOW_SDC)
FINAL_INPUTS     = flow/config.mk

# A stage runs again only when the content of its inputs or of the stage
# before it changes. Its key is a hash of both, kept in build/flow/stamps.
#   $(1) stage  $(2) stage before  $(3) inputs  $(4) commands
define stage
	@mkdir -p $(STAMPS)
	@key=$$( { cat $(STAMPS)/$(2).key 2>/dev/null; cat $(3); } | sha256sum | cut -c1-16 ); \
	if [ "$$(cat $(STAMPS)/$(1).key 2>/dev/null)" = "$$key" ]; then \
	    echo "$(1): up to date ($$key)"; \
	else \
	    rm -f $(STAMPS)/$(1).key && \
	    { $(4); } && echo $$key > $(STAMPS)/$(1).key; \
	fi
endef

.PHONY: synth floorplan gplace place cts grt route eco eco-slew eco-clock eco-antenna final layout ci-flow check-floorplan check-floorplan-fail \
    stage-timing layout-image clean-flow

# ------------------------------------------------------------------------------
# SRAM views
# ------------------------------------------------------------------------------

SRAM_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_VIEWS   = $(addprefix $(WORK)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_, \
    slow_1p08V_125C.lib fast_1p32V_m55C.lib typ_1p20V_25C.lib)

# max_capacitance is written in farads in a picofarad library: scale it.
$(WORK)/lib/%.lib: $(SRAM_LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	perl -pe 's/(max_capacitance\s*:\s*)"?([0-9.eE+-]+)"?/$$1 . ($$2 < 1e-6 ? $$2 * 1e12 : $$2)/e' $< > $@

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------

# Synthesis reads only these settings, so other edits of config.mk keep it.
SYNTH_SETTINGS = ^export (DESIGN|PLATFORM|SRAM|VERILOG|SDC|SYNTH|ABC|ADDITIONAL_(LIBS|TYP)|CAF_RTL)

synth: $(SRAM_VIEWS)
	@mkdir -p $(STAMPS)
	@grep -E '$(SYNTH_SETTINGS)' flow/config.mk > $(STAMPS)/synth.settings
	@echo "LAYOUT=$(LAYOUT)" > $(STAMPS)/layout.settings
	$(call stage,synth,none,$(SYNTH_INPUTS), \
	    $(FLOW_MAKE) clean_synth && $(FLOW_MAKE) synth && \
	    cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v)

floorplan: synth
	$(call stage,floorplan,synth,$(FLOORPLAN_INPUTS), \
	    $(FLOW_MAKE) do-floorplan)

gplace: floorplan
	$(call stage,gplace,floorplan,$(GPLACE_INPUTS), \
	    $(FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place: gplace
	$(call stage,place,gplace,$(DPLACE_INPUTS), \
	    $(FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

cts: place
	$(call stage,cts,place,$(CTS_INPUTS), \
	    $(FLOW_MAKE) do-cts)

grt: cts
	$(call stage,grt,cts,$(GRT_INPUTS), \
	    $(FLOW_MAKE) do-5_1_grt)

route: grt
	$(call stage,route,grt,$(ROUTE_INPUTS), \
	    $(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Repair on the routed layout with extracted parasitics, and routing of what
# it changed. Its result stands in for the density fill's copy.
eco: route
	$(call stage,eco,route,$(ECO_INPUTS), \
	    $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco > /dev/null && \
	    cp $(RESULTS)/6_1_fill.odb $(RESULTS)/5_5_eco.odb)

# Slew and load repair on the extraction of the ECO's result, in two rounds,
# the second on the first one's extraction. A round with nothing to repair
# passes its start on as it is.
eco-slew: eco
	$(call stage,eco_slew,eco,$(ECO_SLEW_INPUTS), \
	    cp $(RESULTS)/5_5_eco.odb $(RESULTS)/6_1_fill.odb && \
	    $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_slew.tcl RUN_LOG_NAME_STEM=5_6_eco_slew > /dev/null && \
	    cp $(RESULTS)/6_1_fill.odb $(RESULTS)/5_6_eco_round1.odb && \
	    $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_slew.tcl RUN_LOG_NAME_STEM=5_6_eco_slew2 \
	        CAF_SLEW_ROUND=2 > /dev/null && \
	    cp $(RESULTS)/6_1_fill.odb $(RESULTS)/5_6_eco.odb)

# Early clock branches delayed on the routed layout, from the ECO's result
eco-clock: eco-slew
	$(call stage,eco_clock,eco_slew,$(ECO_CLOCK_INPUTS), \
	    $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_clock.tcl RUN_LOG_NAME_STEM=5_7_eco_clock > /dev/null && \
	    cp $(RESULTS)/6_1_fill.odb $(RESULTS)/5_7_eco_clock.odb)

# Diodes at the SRAM pins and at the gates that SRAM outputs drive, from the
# clock stage's result, then two rounds of slew and load repair on the nets
# that the diodes' routing changed
eco-antenna: eco-clock
	$(call stage,eco_antenna,eco_clock,$(ECO_ANTENNA_INPUTS), \
	    $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_antenna.tcl RUN_LOG_NAME_STEM=5_8_eco_antenna > /dev/null && \
	    cp $(RESULTS)/6_1_fill.odb $(RESULTS)/5_8_eco_antenna.odb)
	$(call stage,eco_antenna_slew,eco_antenna,$(ECO_ANTENNA_SLEW_INPUTS), \
	    $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_antenna_slew.tcl RUN_LOG_NAME_STEM=5_8_eco_antenna_slew > /dev/null && \
	    cp $(RESULTS)/6_1_fill.odb $(RESULTS)/5_8_eco_antenna_slew1.odb && \
	    $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_antenna_slew.tcl RUN_LOG_NAME_STEM=5_8_eco_antenna_slew2 \
	        CAF_SLEW_ROUND=2 > /dev/null)

final: eco-antenna
	$(call stage,final,eco_antenna_slew,$(FINAL_INPUTS), \
	    $(FLOW_MAKE) do-6_final.sdc do-6_report elapsed && $(FLOW_MAKE) do-gds)

layout: final

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# make views builds the layout and writes its views. make handoff writes them
# from a finished layout in RESULTS and runs no flow stage.
HANDOFF         ?= $(if $(filter 1.1,$(LAYOUT)),build/handoff,build/handoff-$(LAYOUT))
HANDOFF_SPOILED ?= $(HANDOFF)-spoiled
HANDOFF_SDC_DIR ?= constraints/handoff
HANDOFF_ODB     ?= $(RESULTS)/6_final.odb
HANDOFF_SPEF    ?= $(RESULTS)/6_final.spef
HANDOFF_NETLIST ?= $(RESULTS)/6_final.v
HANDOFF_LOGS     = $(HANDOFF)/logs
HANDOFF_OPENROAD = openroad -exit -no_splash -threads 1
HANDOFF_STA      = sta -exit -no_splash
# A read that warns has named something that is not there.
HANDOFF_ALARM    = grep -E '^(Error|Warning)|\[(ERROR|WARNING)' 
KIT_CDL          = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/cdl/RM_IHPSG13_1P_256x64_c2_bm_bist.cdl

.PHONY: views handoff views-check views-check-fail

views: final
	$(MAKE) --no-print-directory handoff

handoff: $(SRAM_VIEWS)
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF_LOGS) $(HANDOFF_SDC_DIR)
	@for file in $(HANDOFF_ODB) $(HANDOFF_SPEF) $(HANDOFF_NETLIST) $(RESULTS)/6_final.gds; do \
	    [ -f $$file ] || { echo "handoff: $$file is missing"; exit 1; }; \
	done

	@echo "handoff: mean clock arrival, each mode and corner"
	@$(foreach mode,func shift,$(foreach corner,slow fast, \
	CAF_HANDOFF_STEP=measure CAF_CORNER=$(corner) CAF_LIBS="$(CLOCK_LIBS_$(corner))" \
	    CAF_LAYOUT_ODB=$(HANDOFF_ODB) CAF_SPEF=$(HANDOFF_SPEF) CAF_MODE_SDC=constraints/caf_$(mode).sdc \
	    CAF_ARRIVAL_FILE=$(HANDOFF_LOGS)/arrival_$(mode)_$(corner).txt \
	    $(HANDOFF_OPENROAD) scripts/write_handoff_sdc.tcl > $(HANDOFF_LOGS)/measure_$(mode)_$(corner).log 2>&1 \
	    || { echo "handoff: measure $(mode) $(corner) failed, see $(HANDOFF_LOGS)"; exit 1; }; \
	grep '^measure:' $(HANDOFF_LOGS)/measure_$(mode)_$(corner).log;))

	@echo "handoff: SDC of each mode"
	@CAF_HANDOFF_STEP=write \
	    CAF_LAYOUT_HASH=$$(sha256sum $(HANDOFF_ODB) | cut -c1-16) CAF_CONSTRAINTS=constraints \
	    CAF_ARRIVALS=$(HANDOFF_LOGS) CAF_HANDOFF_SDC_DIR=$(HANDOFF_SDC_DIR) \
	    $(HANDOFF_OPENROAD) scripts/write_handoff_sdc.tcl > $(HANDOFF_LOGS)/write_sdc.log 2>&1 \
	    || { cat $(HANDOFF_LOGS)/write_sdc.log; exit 1; }
	cp $(HANDOFF_SDC_DIR)/caf_func.sdc $(HANDOFF_SDC_DIR)/caf_shift.sdc $(HANDOFF)/

	@echo "handoff: timing models, one mode and corner a session, and the LEF"
	@mkdir -p $(HANDOFF_LOGS)/models
	@$(foreach mode,func shift,$(foreach corner,slow fast, \
	CAF_MODE=$(mode) CAF_CORNER=$(corner) CAF_LIBS="$(CLOCK_LIBS_$(corner))" CAF_LAYOUT_ODB=$(HANDOFF_ODB) \
	    CAF_SPEF=$(HANDOFF_SPEF) CAF_SDC=$(HANDOFF)/caf_$(mode).sdc \
	    CAF_LIBERTY=$(HANDOFF_LOGS)/models/written_$(mode)_$(corner).lib \
	    CAF_LEF=$(if $(filter func-slow,$(mode)-$(corner)),$(HANDOFF)/caf.lef) \
	    $(HANDOFF_OPENROAD) scripts/write_views.tcl > $(HANDOFF_LOGS)/write_views_$(mode)_$(corner).log 2>&1 \
	    || { echo "handoff: views $(mode) $(corner) failed, see $(HANDOFF_LOGS)"; exit 1; }; \
	grep '^write_views:' $(HANDOFF_LOGS)/write_views_$(mode)_$(corner).log; \
	CAF_TIMING_STEP=block CAF_MODE=$(mode) CAF_CORNER=$(corner) CAF_LIBS="$(CLOCK_LIBS_$(corner))" \
	    CAF_LAYOUT_ODB=$(HANDOFF_ODB) CAF_SPEF=$(HANDOFF_SPEF) CAF_SDC=$(HANDOFF)/caf_$(mode).sdc \
	    CAF_TIMING_FILE=$(HANDOFF)/port_slacks_$(mode)_$(corner).txt \
	    $(HANDOFF_OPENROAD) scripts/port_timing.tcl > $(HANDOFF_LOGS)/port_slacks_$(mode)_$(corner).log 2>&1 \
	    && ! $(HANDOFF_ALARM) $(HANDOFF_LOGS)/port_slacks_$(mode)_$(corner).log \
	    || { echo "handoff: block port slacks $(mode) $(corner) failed, see $(HANDOFF_LOGS)"; exit 1; }; \
	grep '^port_timing:' $(HANDOFF_LOGS)/port_slacks_$(mode)_$(corner).log; \
	python3 scripts/correct_model.py --raw $(HANDOFF_LOGS)/models/written_$(mode)_$(corner).lib \
	    --block $(HANDOFF)/port_slacks_$(mode)_$(corner).txt --netlist $(HANDOFF_NETLIST) \
	    --sdc $(HANDOFF)/caf_$(mode).sdc --mode $(mode) --corner $(corner) --work $(HANDOFF_LOGS)/models \
	    --out $(HANDOFF)/caf_$(mode)_$(corner).lib || exit 1;))

	@echo "handoff: physical netlist"
	@CAF_CDL="$(KIT_CDL)" CAF_LAYOUT_ODB=$(HANDOFF_ODB) CAF_PLACED_CELLS=$(HANDOFF)/placed_cells.txt \
	    CAF_PHYSICAL=$(HANDOFF)/caf_physical.v CAF_SPARE_LIST=$(HANDOFF)/caf_spares.txt \
	    $(HANDOFF_OPENROAD) scripts/write_physical.tcl > $(HANDOFF_LOGS)/write_physical.log 2>&1 \
	    || { cat $(HANDOFF_LOGS)/write_physical.log; exit 1; }
	@grep '^write_physical:' $(HANDOFF_LOGS)/write_physical.log

	@echo "handoff: models and SDC read back in plain sta sessions"
	@$(foreach mode,func shift,$(foreach corner,slow fast, \
	CAF_READ_BACK=$(HANDOFF)/caf_$(mode)_$(corner).lib \
	    $(HANDOFF_STA) scripts/write_views.tcl > $(HANDOFF_LOGS)/read_liberty_$(mode)_$(corner).log 2>&1 \
	    && ! $(HANDOFF_ALARM) $(HANDOFF_LOGS)/read_liberty_$(mode)_$(corner).log \
	    || { echo "handoff: caf_$(mode)_$(corner).lib does not read cleanly, see $(HANDOFF_LOGS)"; exit 1; }; \
	grep '^write_views:' $(HANDOFF_LOGS)/read_liberty_$(mode)_$(corner).log;))
	@$(foreach mode,func shift,$(foreach corner,slow fast, \
	CAF_HANDOFF_STEP=read CAF_CORNER=$(corner) CAF_LIBS="$(CLOCK_LIBS_$(corner))" \
	    CAF_NETLIST=$(HANDOFF_NETLIST) CAF_SPEF=$(HANDOFF_SPEF) CAF_SDC=$(HANDOFF)/caf_$(mode).sdc \
	    $(HANDOFF_STA) scripts/write_handoff_sdc.tcl > $(HANDOFF_LOGS)/read_$(mode)_$(corner).log 2>&1 \
	    && ! $(HANDOFF_ALARM) $(HANDOFF_LOGS)/read_$(mode)_$(corner).log \
	    || { echo "handoff: caf_$(mode).sdc does not read cleanly at $(corner)"; exit 1; }; \
	grep '^read:' $(HANDOFF_LOGS)/read_$(mode)_$(corner).log;))

	cp $(HANDOFF_NETLIST) $(HANDOFF)/caf.v
	cp $(HANDOFF_SPEF) $(HANDOFF)/caf.spef
	cp $(RESULTS)/6_final.gds $(HANDOFF)/caf.gds
	cp flow/caf.pins $(HANDOFF)/caf.pins
	$(MAKE) --no-print-directory views-check

views-check:
	python3 scripts/check_views.py $(HANDOFF) | tee $(HANDOFF)/check_views.log

# The check must reject a copy of the views with one view spoiled, and on
# the check that the fault belongs to. Each copy is spoiled in one way.
views-check-fail:
	python3 scripts/spoil_views.py $(HANDOFF) $(HANDOFF_SPOILED)
	@failed=""; \
	for copy in $(HANDOFF_SPOILED)/*/; do \
	    name=$$(basename $$copy); log=$$copy/check_views.log; \
	    if python3 scripts/check_views.py $$copy > $$log 2>&1; then \
	        echo "views-check-fail: $$name: the check passed a spoiled copy"; failed="$$failed $$name"; continue; \
	    fi; \
	    while read -r check; do \
	        if grep -q "^$$check .*MISS$$" $$log; then \
	            grep "^$$check .*MISS$$" $$log; \
	        else \
	            echo "views-check-fail: $$name: no MISS on '$$check', see $$log"; failed="$$failed $$name"; \
	        fi; \
	    done < $$copy/expected; \
	done; \
	if [ -n "$$failed" ]; then echo "views-check-fail: FAIL:$$failed"; exit 1; fi; \
	echo "views-check-fail: the check rejected every spoiled copy, as expected"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

CHECK_ODB ?= $(RESULTS)/3_3_place_gp.odb

# Nets across u_list: 469 on the 6ef0993 placement, 267 on the floorplan of
# review R15 (ring writer and replay to u_ring_b1), held there as a bar.
LIST_CROSSINGS ?= 280

check-floorplan:
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl CAF_LIST_CROSSINGS=$(LIST_CROSSINGS) \
	    RUN_LOG_NAME_STEM=check_floorplan CAF_CHECK_ODB=$(abspath $(CHECK_ODB))

# The check must fail on a database with a macro moved and a pin on the wrong
# side. This target builds one in build/ and expects the check to reject it.
check-floorplan-fail:
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/spoil_floorplan.tcl \
	    RUN_LOG_NAME_STEM=spoil_floorplan CAF_CHECK_ODB=$(abspath $(CHECK_ODB)) \
	    CAF_SPOILED_ODB=$(abspath $(WORK))/spoiled.odb
	@if $(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(WORK)/spoiled.odb; then \
	    echo "check-floorplan-fail: the check passed a spoiled database"; exit 1; \
	else \
	    echo "check-floorplan-fail: the check rejected the spoiled database, as expected"; \
	fi

ci-flow: gplace
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(RESULTS)/3_3_place_gp.odb
ifneq ($(LAYOUT),1.1)
	$(MAKE) --no-print-directory spares-check spares-check-fail SPARE_ODB=$(RESULTS)/3_3_place_gp.odb
endif

# ------------------------------------------------------------------------------
# Spare cells and decap
# ------------------------------------------------------------------------------

# Both checks read the final layout by default. The spare check also runs on
# the global placement in CI. Each -fail target spoils a copy (one spare group
# or the decap west of the centre line taken out) and expects its check to
# miss for that reason.
SPARE_ODB   ?= $(RESULTS)/6_final.odb
DECAP_CELLS  = $(shell sed -n 's/^export CAF_DECAP_CELLS *= *//p' flow/config.mk)
KIT_MOS      = $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/models/sg13g2_moslv_parm.lib
SPARE_WORK   = $(WORK)/spares

.PHONY: spares-check spares-check-fail decap-check decap-check-fail

spares-check:
	CAF_SPARE_ODB=$(SPARE_ODB) CAF_SCAN_CHAINS=$(RESULTS)/scan_chains.tsv \
	    $(OWN_OPENROAD) scripts/check_spares.tcl 2>&1 | $(OWN_FILTER)

decap-check:
	CAF_DECAP_ODB=$(SPARE_ODB) CAF_DECAP_CELLS="$(DECAP_CELLS)" CAF_CDL=$(word 1,$(KIT_CDL)) CAF_MOS_MODELS=$(KIT_MOS) \
	    CAF_LEAKAGE_LIBS="$(addprefix $(PLATFORM_LIB_DIR)/,sg13g2_stdcell_typ_1p20V_25C.lib sg13g2_stdcell_slow_1p08V_125C.lib)" \
	    $(OWN_OPENROAD) scripts/check_decap.tcl 2>&1 | $(OWN_FILTER)

spares-check-fail decap-check-fail: %-check-fail:
	@mkdir -p $(SPARE_WORK)
	CAF_SPOIL=$* CAF_LAYOUT_ODB=$(SPARE_ODB) CAF_SPOILED_ODB=$(SPARE_WORK)/spoiled_$*.odb \
	    CAF_DECAP_CELLS="$(DECAP_CELLS)" $(OWN_OPENROAD) scripts/spoil_spares.tcl > $(SPARE_WORK)/spoil_$*.log 2>&1
	@grep '^spoil_spares:' $(SPARE_WORK)/spoil_$*.log
	@log=$(SPARE_WORK)/check_$*_spoiled.log; \
	if $(MAKE) --no-print-directory $*-check SPARE_ODB=$(SPARE_WORK)/spoiled_$*.odb > $$log 2>&1; then \
	    echo "$*-check-fail: the check passed a spoiled layout"; exit 1; \
	fi; \
	grep 'MISS$$' $$log; \
	case $* in spares) reason='^farthest site from a group' ;; decap) reason='^decap share of the whitespace' ;; esac; \
	if grep -q "$$reason .*MISS$$" $$log; then \
	    echo "$*-check-fail: the check rejected the spoiled layout, as expected"; \
	else \
	    echo "$*-check-fail: the check failed, but not on the planted fault, see $$log"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Antenna ratios on the GDS
# ------------------------------------------------------------------------------

# Sign-off's antenna check reads the routed database, where an SRAM is an
# abstract without its own metal. This one runs the kit's deck on the GDS,
# counting a driver or diode only from the layer that joins it, and names
# the cell under each gate that it reports. The -fail target runs it on a
# generated gate under a Metal2 plate at a ratio of 300, and on one at 210,
# which may stand.
ANTENNA_GDS     ?= $(RESULTS)/6_final.gds
ANTENNA_ODB     ?= $(RESULTS)/6_final.odb
ANTENNA_WORK    ?= $(WORK)/antenna
ANTENNA_THREADS ?= $(NUM_CORES)

.PHONY: antenna-check antenna-check-fail

antenna-check:
	@mkdir -p $(ANTENNA_WORK)
	@status=0; \
	python3 scripts/check_antenna_gds.py $(ANTENNA_GDS) caf $(ANTENNA_WORK) $(ANTENNA_THREADS) || status=1; \
	if [ -s $(ANTENNA_WORK)/antenna_sites.txt ]; then \
	    CAF_LAYOUT_ODB=$(ANTENNA_ODB) CAF_ANTENNA_SITES=$(ANTENNA_WORK)/antenna_sites.txt \
	        $(OWN_OPENROAD) scripts/antenna_sites.tcl 2>&1 | grep '^antenna_sites' || status=1; \
	fi; \
	exit $$status

antenna-check-fail:
	@mkdir -p $(ANTENNA_WORK)/cases
	@failed=""; \
	for ratio in 300 210; do \
	    case=$(ANTENNA_WORK)/cases/gate_$$ratio; \
	    python3 tests/cases/antenna/antenna_case.py $$case.gds $$ratio || failed="$$failed $$ratio"; \
	    python3 scripts/check_antenna_gds.py $$case.gds antenna_case $$case 2 > $$case.log; status=$$?; \
	    cat $$case.log; \
	    if [ $$ratio = 300 ] && ! { [ $$status = 1 ] && grep -q 'from Metal2, worst ratio 300.8, MISS$$' $$case.log; }; then \
	        failed="$$failed $$ratio"; \
	    fi; \
	    if [ $$ratio = 210 ] && ! { [ $$status = 0 ] && grep -q 'from Metal2, worst ratio 210.8, stands$$' $$case.log; }; then \
	        failed="$$failed $$ratio"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "antenna-check-fail: wrong verdict at ratio$$failed"; exit 1; fi; \
	echo "antenna-check-fail: the check rejected the gate at 300 and let the one at 210 stand, as expected"

# Setup at the slow corner in the sign-off mode and with the flow's
# constraints, one session each: on the detailed placement by default, or on
# a later stage with CLOCK_TREE_BUILT=1.
TIMING_ODB       ?= $(RESULTS)/3_place.odb
CLOCK_TREE_BUILT ?= 0
TIMING_LOG        = $(WORK)/logs/ihp-sg13g2/caf/$(VARIANT)/timing_$(basename $(notdir $(TIMING_ODB)))

stage-timing:
	for sdc in caf_func caf_flow; do \
	    $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/stage_timing.tcl \
	        RUN_LOG_NAME_STEM=$(notdir $(TIMING_LOG))_$$sdc CAF_CHECK_ODB=$(abspath $(TIMING_ODB)) \
	        CAF_TIMING_SDC=$(CURDIR)/constraints/$$sdc.sdc CAF_CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT) \
	        > /dev/null || exit 1; \
	    grep -E '^(stage_timing|worst slack|tns)' $(TIMING_LOG)_$$sdc.log; \
	done

LAYOUT_IMAGE ?= $(WORK)/caf_layout.png

SPARE_MARKS   = $(LAYOUT_IMAGE:.png=_spares.txt)
GATE_MARKS    = $(LAYOUT_IMAGE:.png=_gates.txt)

# A second copy marks each spare group with a red box, and a third each
# clock gate with a white one, where there are any.
layout-image:
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/save_layout.tcl \
	    RUN_LOG_NAME_STEM=save_layout CAF_CHECK_ODB=$(abspath $(CHECK_ODB)) \
	    CAF_IMAGE=$(abspath $(LAYOUT_IMAGE)) CAF_SPARE_MARKS=$(abspath $(SPARE_MARKS)) \
	    CAF_GATE_MARKS=$(abspath $(GATE_MARKS))
	@if [ -s $(GATE_MARKS) ]; then \
	    convert $(LAYOUT_IMAGE) -fill none -stroke '#ffffff' -strokewidth 3 \
	        -draw "$$(awk '{printf "rectangle %d,%d %d,%d ", $$2, $$3, $$4, $$5}' $(GATE_MARKS))" \
	        $(LAYOUT_IMAGE:.png=_gates.jpg) && echo "layout-image: $(LAYOUT_IMAGE:.png=_gates.jpg)"; \
	fi
	@if [ -s $(SPARE_MARKS) ]; then \
	    convert $(LAYOUT_IMAGE) -fill none -stroke '#ff3030' -strokewidth 3 \
	        -draw "$$(awk '{printf "rectangle %d,%d %d,%d ", $$2, $$3, $$4, $$5}' $(SPARE_MARKS))" \
	        $(LAYOUT_IMAGE:.png=_spares.jpg) && echo "layout-image: $(LAYOUT_IMAGE:.png=_spares.jpg)"; \
	fi

clean-flow:
	rm -rf $(WORK)

# ------------------------------------------------------------------------------
# Model, vectors and sign-off groups
# ------------------------------------------------------------------------------

.PHONY: ci model-test vectors vectors-check function early

model-test:
	python3 -m pytest -q tests/test_model.py

vectors:
	python3 model/make_vectors.py

# The committed cases must be exactly what the generator writes now. The
# antenna cases are written by their own script at run time.
vectors-check:
	rm -rf build/vectors
	python3 model/make_vectors.py --out build/vectors > build/vectors.log
	diff -r -q tests/cases build/vectors --exclude README.rst --exclude antenna

function:
	signoff run signoff/caf.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

early: gplace
	signoff run $(SIGNOFF_CONFIG) -D flow=$(RESULTS) --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early

ci:
	scripts/ci.sh model-test vectors-check wrap antenna-check-fail function ci-flow early

# ------------------------------------------------------------------------------
# Lane count simulations
# ------------------------------------------------------------------------------

# The search at several lane counts, outside the sign-off bench. The design
# is built once per LANES, and one dwell is compared with the model.
LANES_LIST   ?= 3 4 5
LANES_CASE   ?= tests/cases/dwell32
LANES_DIR     = build/lanes
LANES_SRAM    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LANES_RTL     = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
LANES_SOURCES = tests/lanes/caf_lanes_tb.sv $(LANES_RTL) tests/models/sg13g2_slgcp_1.sv \
    $(LANES_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(LANES_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: lanes

lanes:
	@mkdir -p $(LANES_DIR)
	@status=0; \
	for lanes in $(LANES_LIST); do \
	    python3 tests/lanes/make_metrics.py $(notdir $(LANES_CASE)) --lanes $$lanes \
	        --out $(LANES_DIR)/metrics$$lanes.hex || exit 1; \
	    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -DFUNCTIONAL \
	        --top-module caf_lanes_tb -GLANES=$$lanes -Mdir $(LANES_DIR)/obj$$lanes -o caf_lanes_tb \
	        $(LANES_SOURCES) > $(LANES_DIR)/build$$lanes.log 2>&1 || { echo "lanes $$lanes: build failed"; exit 1; }; \
	    if $(LANES_DIR)/obj$$lanes/caf_lanes_tb +case=$(LANES_CASE) \
	           +metrics=$(LANES_DIR)/metrics$$lanes.hex > $(LANES_DIR)/lanes$$lanes.log 2>&1 \
	       && grep -q "^LANES PASS" $(LANES_DIR)/lanes$$lanes.log; then \
	        echo "lanes $$lanes: pass"; \
	    else \
	        echo "lanes $$lanes: FAIL, see $(LANES_DIR)/lanes$$lanes.log"; status=1; \
	    fi; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Clock gating analysis (specification, section 14)
# ------------------------------------------------------------------------------

# Synthesis with a gate on every bank (smallest bank 1) in a folder of its
# own, the banks behind each gate, the share of edges that each gate passes
# on the workload run, and the estimate against base 1.2's tree power, read
# from its final layout and its sign-off power report by cell.
GATE_WORK       ?= build/gate-analysis
# Base 1.2's final layout and the power report by cell and activity of its
# sign-off run, saved where the next run does not empty them
GATE_BASE_ODB   ?= build/gate-base/6_final_base12.odb
GATE_BASE_POWER ?= build/gate-base/power/instances.tsv
GATE_TABLE      ?= runs/clock_gating_estimate.tsv
KIT_LIBS         = $(PDK_ROOT)/ihp-sg13g2/libs.ref

GATE_BASE_ACTIVITY ?= $(dir $(GATE_BASE_POWER))../activity/activity.tcl
GATE_SIGNOFF       ?= build/signoff/caf

.PHONY: gate-analysis gating-report

gate-analysis:
	@for file in $(GATE_BASE_ODB) $(GATE_BASE_POWER); do \
	    [ -f $$file ] || { echo "gate-analysis: $$file is missing (base 1.2 layout and its sign-off)"; exit 1; }; \
	done
	$(MAKE) --no-print-directory synth LAYOUT=1.3 WORK=$(GATE_WORK) CAF_GATE_MIN_BANK=1
	yosys -q -p "read_liberty -lib $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	    read_liberty -lib $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib; \
	    read_verilog $(GATE_WORK)/results/ihp-sg13g2/caf/$(VARIANT)/1_2_yosys.v; hierarchy -top caf; \
	    setattr -mod -unset keep_hierarchy *; flatten; opt_clean -purge; write_verilog -noattr $(GATE_WORK)/flat.v"
	CAF_NETLIST=$(GATE_WORK)/flat.v CAF_BANKS=$(GATE_WORK)/banks.tsv \
	    sta -exit -no_splash scripts/clock_gate_banks.tcl > $(GATE_WORK)/banks.log 2>&1 \
	    || { cat $(GATE_WORK)/banks.log; exit 1; }
	@grep '^clock_gate_banks:' $(GATE_WORK)/banks.log
	scripts/gate_activity --netlist $(GATE_WORK)/results/ihp-sg13g2/caf/$(VARIANT)/1_2_yosys.v \
	    --out $(GATE_WORK)/activity --jobs $(NUM_CORES)
	CAF_LAYOUT_ODB=$(GATE_BASE_ODB) CAF_TREE_CELLS=$(GATE_WORK)/tree_base.tsv \
	    openroad -exit -no_splash -threads 1 scripts/clock_tree_cells.tcl > $(GATE_WORK)/tree.log 2>&1 \
	    || { cat $(GATE_WORK)/tree.log; exit 1; }
	python3 scripts/gate_estimate.py --banks $(GATE_WORK)/banks.tsv \
	    --activity $(GATE_WORK)/activity/gate_activity.tsv --tree $(GATE_WORK)/tree_base.tsv \
	    --power $(GATE_BASE_POWER) --liberty $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	    --table $(GATE_TABLE) | tee $(GATE_WORK)/estimate.txt

# The effect of the gating on the final layout, from this layout's sign-off
# run (GATE_SIGNOFF) against base 1.2's (GATE_BASE_*): gates, register
# clock-pin toggles removed on the workload, power by group.
gating-report:
	@mkdir -p $(GATE_WORK)
	CAF_LAYOUT_ODB=$(GATE_BASE_ODB) CAF_INSTANCE_KINDS=$(GATE_WORK)/kinds_base.tsv \
	    openroad -exit -no_splash -threads 1 scripts/instance_kinds.tcl > $(GATE_WORK)/kinds_base.log 2>&1 \
	    || { cat $(GATE_WORK)/kinds_base.log; exit 1; }
	CAF_LAYOUT_ODB=$(LAYOUT_ODB) CAF_INSTANCE_KINDS=$(GATE_WORK)/kinds.tsv \
	    openroad -exit -no_splash -threads 1 scripts/instance_kinds.tcl > $(GATE_WORK)/kinds.log 2>&1 \
	    || { cat $(GATE_WORK)/kinds.log; exit 1; }
	python3 scripts/gating_report.py \
	    --before-kinds $(GATE_WORK)/kinds_base.tsv --before-activity $(GATE_BASE_ACTIVITY) \
	    --before-power $(GATE_BASE_POWER) \
	    --after-kinds $(GATE_WORK)/kinds.tsv --after-activity $(GATE_SIGNOFF)/activity/activity.tcl \
	    --after-power $(GATE_SIGNOFF)/power/instances.tsv | tee $(GATE_WORK)/gating_report.txt

# ------------------------------------------------------------------------------
# Scan chains and reset, on gate netlists
# ------------------------------------------------------------------------------

.PHONY: scan-sim scan-sim-fail reset-sim reset-sim-fail

DFT_WORK      ?= build/dft
SCAN_NETLIST  ?= $(RESULTS)/6_final.v
SCAN_CHAINS   ?= $(RESULTS)/scan_chains.tsv
RESET_NETLIST ?= $(SCAN_NETLIST)

scan-sim:
	scripts/scan_shift_sim --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(DFT_WORK)/scan_sim

# The simulation must reject a netlist with one chain link cut. Exit code 3
# is a wrong shift; any other failure is trouble with the tools.
scan-sim-fail:
	scripts/break_scan_chain --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --out $(DFT_WORK)/broken/scan_cut.v
	@scripts/scan_shift_sim --netlist $(DFT_WORK)/broken/scan_cut.v --chains $(SCAN_CHAINS) \
	    --out $(DFT_WORK)/scan_sim_cut; status=$$?; \
	if [ $$status -eq 3 ]; then \
	    echo "scan-sim-fail: the shift rejected the cut chain, as expected"; \
	else \
	    echo "scan-sim-fail: expected a wrong shift (3), got exit $$status"; exit 1; \
	fi

reset-sim:
	scripts/reset_xsim --netlist $(RESET_NETLIST) --out $(DFT_WORK)/reset_sim

# The simulation must reject a netlist whose det_valid flop has no reset.
reset-sim-fail:
	scripts/break_output_reset --netlist $(RESET_NETLIST) --port det_valid \
	    --out $(DFT_WORK)/broken/reset_cut.v
	@scripts/reset_xsim --netlist $(DFT_WORK)/broken/reset_cut.v --out $(DFT_WORK)/reset_sim_cut; status=$$?; \
	if [ $$status -eq 3 ]; then \
	    echo "reset-sim-fail: the simulation showed X behind the unreset flop, as expected"; \
	else \
	    echo "reset-sim-fail: expected X on a control output (3), got exit $$status"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Own layout and clock checks, and sign-off
# ------------------------------------------------------------------------------

.PHONY: own-checks own-checks-fail signoff

OWN_WORK       ?= build/ownchecks
LAYOUT_ODB     ?= $(RESULTS)/6_final.odb
# Base 1.3: every SRAM clock leads the registers by 0.05 ns at fast too
SRAM_MIN_FAST_LEAD ?= $(if $(filter 1.3,$(LAYOUT)),0.05,0.0)
FINAL_NETLIST  ?= $(RESULTS)/6_final.v
FINAL_SPEF     ?= $(RESULTS)/6_final.spef
OWN_OPENROAD    = openroad -exit -no_splash -threads 4
OWN_FILTER      = grep -v '^\[INFO'

PLATFORM_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
CLOCK_LIBS_slow  = $(PLATFORM_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(WORK)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
CLOCK_LIBS_fast  = $(PLATFORM_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(WORK)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib

# The flow's own extraction is used when it is as new as the database, and
# placement estimates otherwise. Every part runs even after a failure. The
# GDS antenna check, the longest, runs beside the others.
own-checks: $(SRAM_VIEWS)
	@mkdir -p $(OWN_WORK)
	@failed=""; \
	$(MAKE) --no-print-directory antenna-check ANTENNA_GDS=$(LAYOUT_ODB:.odb=.gds) ANTENNA_ODB=$(LAYOUT_ODB) \
	    ANTENNA_THREADS=4 > $(OWN_WORK)/check_antenna.log 2>&1 & antenna=$$!; \
	CAF_LAYOUT_ODB=$(LAYOUT_ODB) $(OWN_OPENROAD) scripts/check_layout.tcl 2>&1 \
	    | tee $(OWN_WORK)/check_layout.log | $(OWN_FILTER) || failed="$$failed check_layout"; \
	spef=""; \
	if [ -f $(FINAL_SPEF) ] && [ ! $(FINAL_SPEF) -ot $(LAYOUT_ODB) ]; then spef=$(FINAL_SPEF); fi; \
	$(foreach corner,slow fast, \
	CAF_CORNER=$(corner) CAF_LIBS="$(CLOCK_LIBS_$(corner))" CAF_SPEF=$$spef CAF_CLOCK_ODB=$(LAYOUT_ODB) \
	    CAF_SRAM_MIN_FAST_LEAD=$(SRAM_MIN_FAST_LEAD) $(OWN_OPENROAD) scripts/check_clocks.tcl 2>&1 \
	    | tee $(OWN_WORK)/check_clocks_$(corner).log | $(OWN_FILTER) || failed="$$failed check_clocks_$(corner)";) \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(FINAL_NETLIST) || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory reset-sim SCAN_NETLIST=$(FINAL_NETLIST) || failed="$$failed reset-sim"; \
	if [ "$(LAYOUT)" != 1.1 ]; then \
	    $(MAKE) --no-print-directory spares-check SPARE_ODB=$(LAYOUT_ODB) > $(OWN_WORK)/check_spares.log 2>&1 \
	        || failed="$$failed spares-check"; \
	    grep -E '^(check_spares|farthest|share|groups)' $(OWN_WORK)/check_spares.log; \
	    $(MAKE) --no-print-directory decap-check SPARE_ODB=$(LAYOUT_ODB) > $(OWN_WORK)/check_decap.log 2>&1 \
	        || failed="$$failed decap-check"; \
	    grep -E '^(check_decap|decap|fill runs)' $(OWN_WORK)/check_decap.log; \
	fi; \
	wait $$antenna || failed="$$failed antenna-check"; \
	grep -E '^(check_antenna_gds|gates over|other antenna|antenna_sites)' $(OWN_WORK)/check_antenna.log; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# The layout check must reject a copy of the database with smp_sync on the
# east edge and one read-port net 500 um longer, and for those two reasons.
own-checks-fail:
	@mkdir -p $(OWN_WORK)
	CAF_LAYOUT_ODB=$(LAYOUT_ODB) CAF_SPOILED_ODB=$(OWN_WORK)/spoiled.odb \
	    $(OWN_OPENROAD) scripts/spoil_layout.tcl > $(OWN_WORK)/spoil_layout.log 2>&1
	@log=$(OWN_WORK)/check_layout_spoiled.log; \
	if CAF_LAYOUT_ODB=$(OWN_WORK)/spoiled.odb $(OWN_OPENROAD) scripts/check_layout.tcl > $$log 2>&1; then \
	    echo "own-checks-fail: check_layout passed a spoiled layout"; exit 1; \
	fi; \
	grep 'MISS$$' $$log; \
	if grep -q '^pin sides .*MISS$$' $$log && grep -q '^read-port length .*MISS$$' $$log; then \
	    echo "own-checks-fail: check_layout rejected the spoiled layout, as expected"; \
	else \
	    echo "own-checks-fail: check_layout failed, but not on both planted faults, see $$log"; exit 1; \
	fi

# The layout and its views, then the whole sign-off and the own checks. The
# verdict of the sign-off command does not stop the own checks, but either
# one failing fails the target. SIGNOFF_FLAGS passes flags to the sign-off
# command (--record for the run that writes runs/signoff.csv, --release for
# a release). The hand-off SDC files name the layout by its hash, so a
# rebuild of a committed layout must leave them as committed. A run on a new
# layout sets HANDOFF_UPDATE=1 and commits them.
HANDOFF_UPDATE ?= 0

.PHONY: handoff-unchanged

handoff-unchanged:
	@if [ "$(HANDOFF_UPDATE)" != 1 ] && ! git diff --quiet -- $(HANDOFF_SDC_DIR); then \
	    git diff --stat -- $(HANDOFF_SDC_DIR); \
	    echo "signoff: FAIL: make views rewrote the committed hand-off SDC, so this layout is not the"; \
	    echo "signoff: committed one. Find the changed input, or rerun with HANDOFF_UPDATE=1 and commit."; \
	    exit 1; \
	fi

signoff:
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory handoff-unchanged
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(RESULTS) -j $(NUM_CORES) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: PASS"

# ------------------------------------------------------------------------------
# Sample counter and frame number wrap
# ------------------------------------------------------------------------------

# The ring writer's testbench across the frame number wrap and the frame count
# proof. wrap-fail runs both on copies of the RTL with one fault planted each,
# and passes only when every copy is rejected.
WRAP_DIR             = build/wrap
WRAP_WRITER_MUTANTS  = tests/ring_writer/mutants.txt
WRAP_COUNT_MUTANTS   = tests/frame_count/mutants.txt

.PHONY: wrap wrap-fail

wrap:
	@start=$$(date +%s); failed=""; \
	tests/ring_writer/run_bench.sh rtl $(WRAP_DIR)/bench || failed="$$failed bench"; \
	tests/frame_count/run_proof.sh rtl $(WRAP_DIR)/proof prove wrap || failed="$$failed proof"; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ -n "$$failed" ]; then echo "wrap: FAIL:$$failed ($$seconds s)"; exit 1; fi; \
	echo "wrap: PASS ($$seconds s)"

wrap-fail:
	@start=$$(date +%s); failed=""; \
	while read -r name expression; do \
	    mutant=$(WRAP_DIR)/mutants/$$name; \
	    rm -rf $$mutant && mkdir -p $$mutant/rtl; \
	    sed -e "$$expression" rtl/caf_ring_writer.sv > $$mutant/rtl/caf_ring_writer.sv; \
	    if cmp -s rtl/caf_ring_writer.sv $$mutant/rtl/caf_ring_writer.sv; then \
	        echo "wrap-fail: $$name: the fault does not apply"; failed="$$failed $$name"; continue; \
	    fi; \
	    tests/ring_writer/run_bench.sh $$mutant/rtl $$mutant/bench > $$mutant/result.log; status=$$?; \
	    if [ $$status -eq 1 ]; then \
	        echo "wrap-fail: $$name: rejected, $$(grep -c ' new miss ' $$mutant/result.log) cases miss:" \
	            "$$(sed -n 's/^ring writer bench: new miss //p' $$mutant/result.log | tr '\n' ' ')"; \
	    else \
	        cat $$mutant/result.log; echo "wrap-fail: $$name: not rejected (exit $$status)"; failed="$$failed $$name"; \
	    fi; \
	done < <(grep -v -E '^[[:space:]]*(#|$$)' $(WRAP_WRITER_MUTANTS)); \
	while read -r name file tasks expression; do \
	    mutant=$(WRAP_DIR)/mutants/$$name; \
	    rm -rf $$mutant && mkdir -p $$mutant/rtl && cp rtl/caf_ingress.sv rtl/caf_pfb.sv rtl/caf_fft8.sv $$mutant/rtl/; \
	    sed -e "$$expression" rtl/$$file > $$mutant/rtl/$$file; \
	    if cmp -s rtl/$$file $$mutant/rtl/$$file; then \
	        echo "wrap-fail: $$name: the fault does not apply"; failed="$$failed $$name"; continue; \
	    fi; \
	    for task in $${tasks//,/ }; do \
	        tests/frame_count/run_proof.sh $$mutant/rtl $$mutant/$$task $$task > $$mutant/$$task.log; status=$$?; \
	        sed "s/^frame count proof /wrap-fail: $$name: /" $$mutant/$$task.log; \
	        if [ $$status -eq 1 ]; then \
	            echo "wrap-fail: $$name: rejected by $$task"; \
	        else \
	            echo "wrap-fail: $$name: not rejected by $$task (exit $$status)"; failed="$$failed $$name"; \
	        fi; \
	    done; \
	done < <(grep -v -E '^[[:space:]]*(#|$$)' $(WRAP_COUNT_MUTANTS)); \
	seconds=$$(( $$(date +%s) - start )); \
	if [ -n "$$failed" ]; then echo "wrap-fail: FAIL:$$failed ($$seconds s)"; exit 1; fi; \
	echo "wrap-fail: every mutant rejected, as expected ($$seconds s)"
