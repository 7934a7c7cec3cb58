# ----------------------------------------------------------------------------
# views.mk   Timing views, their check and the hand-off constraints
# ----------------------------------------------------------------------------

# ============================================================================
# Settings
# ============================================================================

VIEWS_RESULTS   := $(or $(FLOW_RESULTS),$(or $(BUILD),build)/flow)
VIEW_CHECK_DIR  := $(VIEWS_RESULTS)/view_check
HANDOFF_SDC_DIR := $(VIEWS_RESULTS)/handoff_sdc

VIEW_FILES := $(foreach corner,slow typ fast,$(VIEWS_RESULTS)/6_final_func_$(corner).lib) \
              $(foreach corner,slow fast,$(VIEWS_RESULTS)/6_final_shift_$(corner).lib)

# The views checked against flat timing of their own mode. VIEW_LIB_func_slow
# and the like put another view in the place of one.
VIEW_CHECK_VIEWS := func_slow func_fast shift_slow shift_fast
VIEW_CHECK_LIMIT := 30
view_lib          = $(or $(VIEW_LIB_$(1)),$(VIEWS_RESULTS)/6_final_$(1).lib)
view_sdc          = $(if $(filter shift_%,$(1)),$(FLOW_SHIFT_SDC),$(FLOW_SDC))
view_corner       = $(lastword $(subst _, ,$(1)))

HANDOFF_SDC_FILES := $(foreach mode,func shift,$(foreach corner,slow typ fast,\
                         $(HANDOFF_SDC_DIR)/rdo_core_$(mode)_$(corner).sdc))

# The plain timer, as sign-off times the block
VIEW_STA := sta -no_splash -no_init -threads 4 -exit

.PHONY: views view-check handoff-sdc handoff-sdc-check

# ============================================================================
# Views
# ============================================================================

views: $(VIEW_FILES)

# ============================================================================
# View check
# ============================================================================

# Flat port timing of the routed block in one mode at one corner
$(VIEW_CHECK_DIR)/flat_%.txt: $(VIEWS_RESULTS)/6_final.odb flow-always
	@$(FLOW_RUN) $@ $(VIEW_CHECK_DIR)/flat_$*.log $(VIEWS_RESULTS)/6_final.v \
	    $(VIEWS_RESULTS)/6_final_$(call view_corner,$*).spef $(call view_sdc,$*) \
	    scripts/view_flat.tcl scripts/block_session.tcl -- \
	    env BLOCK_CORNER=$(call view_corner,$*) BLOCK_NETLIST=$(VIEWS_RESULTS)/6_final.v \
	    BLOCK_SPEF=$(VIEWS_RESULTS)/6_final_$(call view_corner,$*).spef \
	    BLOCK_OUTPUT=$@ VIEW_SDC=$(call view_sdc,$*) $(VIEW_STA) scripts/view_flat.tcl

# The same figures of the view, timed as the one cell of a wrapper
$(VIEW_CHECK_DIR)/view_%.txt: $(VIEWS_RESULTS)/6_final_%.lib flow-always
	@$(FLOW_RUN) $@ $(VIEW_CHECK_DIR)/view_$*.log $(call view_lib,$*) $(VIEWS_RESULTS)/6_final.v \
	    $(call view_sdc,$*) scripts/view_flat.tcl -- \
	    env BLOCK_CORNER=$(call view_corner,$*) BLOCK_NETLIST=$(VIEWS_RESULTS)/6_final.v VIEW_LIB=$(call view_lib,$*) \
	    BLOCK_OUTPUT=$@ VIEW_SDC=$(call view_sdc,$*) $(VIEW_STA) scripts/view_flat.tcl

view-check: $(foreach view,$(VIEW_CHECK_VIEWS),$(VIEW_CHECK_DIR)/flat_$(view).txt $(VIEW_CHECK_DIR)/view_$(view).txt)
	@python3 scripts/view_check.py --limit $(VIEW_CHECK_LIMIT) --table $(VIEW_CHECK_DIR)/table.txt \
	    $(foreach view,$(VIEW_CHECK_VIEWS),$(view)=$(call view_lib,$(view)),$(VIEW_CHECK_DIR)/flat_$(view).txt,$(VIEW_CHECK_DIR)/view_$(view).txt)

# ============================================================================
# Hand-off constraints
# ============================================================================

# One session writes the file from the committed constraints with their
# port slacks, and a plain session reads it alone and compares the slacks.
handoff_write = $(FLOW_RUN) $@ $@.log $(VIEWS_RESULTS)/6_final.v $(VIEWS_RESULTS)/6_final_$(2).spef $(3) \
    scripts/handoff_sdc.tcl scripts/block_session.tcl -- \
    env BLOCK_CORNER=$(2) BLOCK_NETLIST=$(VIEWS_RESULTS)/6_final.v BLOCK_SPEF=$(VIEWS_RESULTS)/6_final_$(2).spef \
    BLOCK_OUTPUT=$@ HANDOFF_SDC=$(3) HANDOFF_MODE=$(1) $(VIEW_STA) scripts/handoff_sdc.tcl

handoff_check = env BLOCK_CORNER=$(2) BLOCK_NETLIST=$(VIEWS_RESULTS)/6_final.v \
    BLOCK_SPEF=$(VIEWS_RESULTS)/6_final_$(2).spef BLOCK_OUTPUT=$(basename $(1)).check HANDOFF_SDC=$(1) \
    $(VIEW_STA) scripts/handoff_check.tcl

$(HANDOFF_SDC_DIR)/rdo_core_func_%.sdc: $(VIEWS_RESULTS)/6_final.odb flow-always
	@$(call handoff_write,func,$*,$(FLOW_SDC))

$(HANDOFF_SDC_DIR)/rdo_core_shift_%.sdc: $(VIEWS_RESULTS)/6_final.odb flow-always
	@$(call handoff_write,shift,$*,$(FLOW_SHIFT_SDC))

$(HANDOFF_SDC_DIR)/rdo_core_%.check: $(HANDOFF_SDC_DIR)/rdo_core_%.sdc flow-always
	@$(FLOW_RUN) $@ $@.log $< $(basename $<).slacks $(VIEWS_RESULTS)/6_final_$(lastword $(subst _, ,$*)).spef \
	    scripts/handoff_check.tcl scripts/block_session.tcl -- \
	    $(call handoff_check,$<,$(lastword $(subst _, ,$*)))

handoff-sdc: $(HANDOFF_SDC_FILES) $(HANDOFF_SDC_FILES:.sdc=.check)

.PRECIOUS: $(VIEW_CHECK_DIR)/%.txt $(HANDOFF_SDC_DIR)/%.sdc $(HANDOFF_SDC_DIR)/%.check

# HANDOFF_CHECK names one file, whose corner ends its name
handoff-sdc-check:
	$(call check_inputs,$(HANDOFF_CHECK),a hand-off SDC and its .slacks file beside it)
	@$(call handoff_check,$(HANDOFF_CHECK),$(lastword $(subst _, ,$(basename $(notdir $(HANDOFF_CHECK))))))
