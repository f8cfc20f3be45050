# ==============================================================================
# Makefile : caf implementation flow and checks
# ==============================================================================

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

NUM_CORES ?= 6
WORK      ?= build/flow
RTL       ?= rtl
VARIANT   ?= base

STAMPS  = $(WORK)/stamps
RESULTS = $(WORK)/results/ihp-sg13g2/caf/$(VARIANT)

FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(abspath $(WORK)) \
    FLOW_VARIANT=$(VARIANT) \
    NUM_CORES=$(NUM_CORES) \
    CAF_RTL=$(abspath $(RTL))

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

SYNTH_INPUTS     = $(sort $(wildcard $(RTL)/*.sv)) constraints/caf_func.sdc constraints/caf_flow.sdc $(STAMPS)/synth.settings
FLOORPLAN_INPUTS = $(RESULTS)/1_2_yosys.v flow/config.mk flow/caf.pins flow/floorplan_size.tcl \
    flow/make_tracks.tcl flow/fastroute.tcl flow/pins.tcl flow/macros.tcl flow/tapcell.tcl \
    flow/regions.tcl flow/pdn.tcl flow/check_grid.tcl flow/design_query.tcl
GPLACE_INPUTS    = flow/config.mk flow/check_setup.tcl flow/design_query.tcl $(wildcard constraints/*.sdc)
DPLACE_INPUTS    = flow/config.mk flow/check_placement.tcl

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

.PHONY: synth floorplan gplace place ci-flow check-floorplan check-floorplan-fail layout-image clean-flow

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

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

CHECK_ODB ?= $(RESULTS)/3_3_place_gp.odb

check-floorplan:
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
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

layout-image:
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/save_layout.tcl \
	    RUN_LOG_NAME_STEM=save_layout CAF_CHECK_ODB=$(abspath $(CHECK_ODB)) \
	    CAF_IMAGE=$(abspath $(WORK))/caf_layout.png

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

# The committed cases must be exactly what the generator writes now.
vectors-check:
	rm -rf build/vectors
	python3 model/make_vectors.py --out build/vectors > build/vectors.log
	diff -r -q tests/cases build/vectors --exclude README.rst

function:
	signoff run signoff/caf.toml --only lock,design,bench --out build/signoff/function

early: gplace
	signoff run signoff/caf.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early

ci:
	scripts/ci.sh model-test vectors-check function ci-flow early
