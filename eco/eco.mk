# ----------------------------------------------------------------------------
# eco.mk   Metal-only ECOs on the spare cells of the routed layout
# ----------------------------------------------------------------------------

# ============================================================================
# Settings
# ============================================================================

ECO         ?=
ECO_DIR     := eco/$(ECO)
ECO_BUILD   := $(or $(BUILD),build)/eco/$(ECO)
ECO_RESULTS := $(ECO_BUILD)/flow
ECO_BASE    ?= $(or $(BUILD),build)/flow
ECO_HOOKS   ?= $(wildcard tools/eco_hooks.tcl)
ECO_FINAL   := $(ECO_RESULTS)/6_final.odb

.PHONY: eco-layout eco-views eco-spares

# ============================================================================
# ECO layout
# ============================================================================

# The ECO's database is the final stage of its own results folder, so the
# flow's GDS, view and picture rules run on it with FLOW_RESULTS pointed
# there. Make must take that folder's 6_final.odb as given, or it would run
# the whole flow behind it. make passes -o to no recursive call, so MAKE
# carries it.
ECO_MAKE = $(MAKE) --no-print-directory FLOW_RESULTS=$(ECO_RESULTS) -o $(ECO_FINAL) \
           MAKE="$(MAKE) -o $(ECO_FINAL)"

ifeq ($(strip $(ECO)),)
eco-layout eco-views:
	@echo "FAIL: no ECO named, make $@ ECO=NAME runs eco/NAME/metal_eco.tcl"; exit 1
else

ifneq ($(abspath $(FLOW_RESULTS)),$(abspath $(ECO_RESULTS)))
$(ECO_FINAL): $(ECO_BASE)/6_final.odb flow-always
	@$(FLOW_RUN) $@ $(ECO_RESULTS)/6_final.log $< $(ECO_BASE)/6_final_slow.spef $(ECO_BASE)/6_final_fast.spef \
	    $(FLOW_COMMON) $(ECO_HOOKS) eco/metal_eco.tcl $(ECO_DIR)/metal_eco.tcl -- \
	    env FLOW_INPUT=$< FLOW_RESULTS=$(ECO_RESULTS) ECO_HOOKS=$(ECO_HOOKS) \
	    $(FLOW_PNR) $(ECO_DIR)/metal_eco.tcl
endif

eco-layout:
	$(call check_inputs,$(ECO_DIR)/metal_eco.tcl,the ECO's script)
	@$(MAKE) --no-print-directory $(ECO_FINAL)
	$(ECO_MAKE) $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/final.png

eco-views: eco-layout
	$(ECO_MAKE) final

endif

# ============================================================================
# Spare cells of the current layout
# ============================================================================

# The layout is only read. The nets that release 1.2 wired are looked up
# again by their truth tables, to test the queries on a new layout.
# ECO_SPARES_INPUT may name a DEF instead.
ECO_SPARES_INPUT ?= $(ECO_BASE)/6_final.odb
ECO_SPARES_LOG   := $(or $(BUILD),build)/eco/spares.log

eco-spares:
	$(call check_inputs,$(ECO_SPARES_INPUT),make flow writes it)
	@mkdir -p $(dir $(ECO_SPARES_LOG))
	@echo "eco-spares on $(ECO_SPARES_INPUT)"
	@env ECO_SPARES_INPUT=$(ECO_SPARES_INPUT) FLOW_CORNERS=slow FLOW_THREADS=4 \
	    $(CHECK_PNR) eco/spares.tcl > $(ECO_SPARES_LOG) 2>&1; \
	grep -v -e '^Warning' -e '^\[INFO' -e '^\[WARNING' $(ECO_SPARES_LOG); \
	grep -q '^ECO-SPARES PASS' $(ECO_SPARES_LOG) || { grep -q '^FAIL' $(ECO_SPARES_LOG) \
	    || echo "FAIL: eco-spares ended without a verdict, see $(ECO_SPARES_LOG)"; exit 1; }
