# ----------------------------------------------------------------------------
# breakdown.mk   Power and repair cell breakdown of a layout
# ----------------------------------------------------------------------------

# ============================================================================
# Inputs
# ============================================================================

# BREAKDOWN_POWER is the per-instance table of the sign-off power check run on
# the same layout. The report takes its name from the results folder's path
# below the build folder (base for build/base/flow, flow for build/flow).
BREAKDOWN_RESULTS ?= $(FLOW_RESULTS)
BREAKDOWN_POWER   ?= $(or $(BUILD),build)/signoff/full/power/instances.tsv
BREAKDOWN_SYNTH   ?= $(CHECK_SYNTH)
BREAKDOWN_NAME    ?= $(subst /,_,$(patsubst %/flow,%,$(patsubst $(or $(BUILD),build)/%,%,$(BREAKDOWN_RESULTS))))

BREAKDOWN_DIR    = $(CHECKS_DIR)/breakdown/$(BREAKDOWN_NAME)
BREAKDOWN_REPORT = $(CHECKS_DIR)/breakdown/$(BREAKDOWN_NAME).txt
BREAKDOWN_DEF    = $(BREAKDOWN_RESULTS)/6_final.def
BREAKDOWN_SPEF   = $(BREAKDOWN_RESULTS)/6_final_fast.spef

breakdown_env = CHECK_DEF=$(BREAKDOWN_DEF) CHECK_SYNTH=$(BREAKDOWN_SYNTH) \
    CHECK_ORIGINS=$(BREAKDOWN_RESULTS)/6_final_origins.txt

.PHONY: breakdown

# ============================================================================
# Breakdown
# ============================================================================

# The power table is read first, to stop early on a broken one. The repair
# table comes from a run of the utilization check of its own, as
# project-checks makes it. The layout script sources the same check again
# for the class of every cell, and the tables must agree.
breakdown:
	$(call check_inputs,$(BREAKDOWN_DEF) $(BREAKDOWN_RESULTS)/6_final_origins.txt $(BREAKDOWN_SPEF),make flow writes them)
	$(call check_inputs,$(BREAKDOWN_SYNTH),make synth writes it)
	$(call check_inputs,$(BREAKDOWN_POWER),the power check of the sign-off command writes it)
	@python3 scripts/breakdown.py --power $(BREAKDOWN_POWER) --power-only
	@mkdir -p $(BREAKDOWN_DIR)
	@$(call check_log,$(breakdown_env) $(CHECK_PNR) scripts/utilization.tcl,$(BREAKDOWN_DIR)/utilization.txt,3,UTILIZATION)
	@$(call check_log,$(breakdown_env) CHECK_SPEF=$(BREAKDOWN_SPEF) CHECK_SDC=$(CHECK_SDC) CHECK_OUTPUT=$(BREAKDOWN_DIR) \
	    $(CHECK_PNR) scripts/breakdown.tcl,$(BREAKDOWN_DIR)/layout.log,3,BREAKDOWN LAYOUT)
	@python3 scripts/breakdown.py --power $(BREAKDOWN_POWER) --dumps $(BREAKDOWN_DIR) \
	    --utilization $(BREAKDOWN_DIR)/utilization.txt --layout $(BREAKDOWN_DEF) --synth $(BREAKDOWN_SYNTH) \
	    --spef $(BREAKDOWN_SPEF) --sdc $(CHECK_SDC) --output $(BREAKDOWN_REPORT)
