# ----------------------------------------------------------------------------
# handoff.mk   Hand-off folder for chip integration and its pin table
# ----------------------------------------------------------------------------

# ============================================================================
# Views
# ============================================================================

HANDOFF         ?= $(or $(BUILD),build)/handoff
HANDOFF_RESULTS ?= $(or $(FLOW_RESULTS),$(or $(BUILD),build)/flow)
HANDOFF_TOP     := $(or $(TOP),rdo_core)

# Targets that write the views, and the checks that must pass on them
HANDOFF_STAGES ?= flow views handoff-sdc
HANDOFF_CHECKS ?= view-check skew-table

# Files that those targets write
HANDOFF_GDS      ?= $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_ABSTRACT ?= $(HANDOFF_RESULTS)/6_final.lef
HANDOFF_DEF      ?= $(HANDOFF_RESULTS)/6_final.def
HANDOFF_NETLIST  ?= $(HANDOFF_RESULTS)/6_final.v
HANDOFF_SKEW     ?= $(or $(CHECKS_DIR),build/checks)/skew_table.rst
handoff_lib       = $(HANDOFF_RESULTS)/6_final_$(1)_$(2).lib
handoff_spef      = $(HANDOFF_RESULTS)/6_final_$(1).spef
handoff_sdc       = $(HANDOFF_RESULTS)/handoff_sdc/rdo_core_$(1)_$(2).sdc

# Liberty views by mode and corner, SPEF by corner
HANDOFF_LIB_VIEWS  := func:slow func:typ func:fast shift:slow shift:fast
HANDOFF_SPEF_VIEWS := slow typ fast
HANDOFF_MODES      := func shift

# Cell views for the antenna figures, searched as the layout flow reads them
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
HANDOFF_CELLS    := --cell-lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef \
    --macro-dir $(HANDOFF_PLATFORM)/lef --macro-dir $(HANDOFF_KIT)/sg13g2_sram/lef

PIN_TABLE     := doc/integration_pins.rst
PIN_TABLE_SDC := --func-sdc $(or $(FLOW_SDC),constraints/rdo_core_func.sdc) \
    --shift-sdc $(or $(FLOW_SHIFT_SDC),constraints/rdo_core_shift.sdc)

.PHONY: handoff handoff-folder lef-pins-check pin-table

# ============================================================================
# Manifest entries
# ============================================================================

# KIND:MODE:CORNER:SOURCE:NAME, one per file of the folder
HANDOFF_STAGING := $(HANDOFF).new
handoff_lib_entry = liberty:$(1):$(2):$(call handoff_lib,$(1),$(2)):$(HANDOFF_TOP)_$(1)_$(2).lib
HANDOFF_VIEWS = \
    gds:-:-:$(HANDOFF_GDS):$(HANDOFF_TOP).gds \
    lef:-:-:$(HANDOFF_STAGING)/$(HANDOFF_TOP).lef:$(HANDOFF_TOP).lef \
    $(foreach view,$(HANDOFF_LIB_VIEWS),$(call handoff_lib_entry,$(word 1,$(subst :, ,$(view))),$(word 2,$(subst :, ,$(view))))) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SPEF_VIEWS),sdc:$(mode):$(corner):$(call handoff_sdc,$(mode),$(corner)):$(HANDOFF_TOP)_$(mode)_$(corner).sdc)) \
    $(foreach corner,$(HANDOFF_SPEF_VIEWS),spef:-:$(corner):$(call handoff_spef,$(corner)):$(HANDOFF_TOP)_$(corner).spef) \
    netlist:-:-:$(HANDOFF_NETLIST):$(HANDOFF_TOP).v \
    skew-table:func:slow,fast:$(HANDOFF_SKEW):$(HANDOFF_TOP)_lane_skew.rst \
    pin-table:func,shift:-:$(HANDOFF_STAGING)/$(HANDOFF_TOP)_pins.rst:$(HANDOFF_TOP)_pins.rst \
    lef-check:-:-:$(HANDOFF_STAGING)/$(HANDOFF_TOP)_lef_check.txt:$(HANDOFF_TOP)_lef_check.txt

# ============================================================================
# Hand-off folder
# ============================================================================

# The folder is put together in $(HANDOFF).new and renamed only when every
# view is present and every check has passed, so a failed run leaves no
# folder that could be taken for a checked one. make handoff writes it for
# the layout of the current release.
handoff-folder:
	@rm -rf $(HANDOFF) $(HANDOFF_STAGING)
	$(if $(strip $(HANDOFF_STAGES)),$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(HANDOFF_STAGES))
	@mkdir -p $(HANDOFF_STAGING)
	@failed=""; \
	echo "==== LEF antenna figures"; \
	python3 scripts/lef_antenna.py --lef $(HANDOFF_ABSTRACT) --def $(HANDOFF_DEF) $(HANDOFF_CELLS) \
	    --output $(HANDOFF_STAGING)/$(HANDOFF_TOP).lef || failed="$$failed lef-antenna"; \
	echo "==== LEF check"; \
	python3 scripts/check_lef.py $(HANDOFF_STAGING)/$(HANDOFF_TOP).lef > $(HANDOFF_STAGING)/$(HANDOFF_TOP)_lef_check.txt 2>&1; \
	status=$$?; cat $(HANDOFF_STAGING)/$(HANDOFF_TOP)_lef_check.txt; test $$status -eq 0 || failed="$$failed lef-check"; \
	for check in $(HANDOFF_CHECKS); do \
	    echo "==== $$check"; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	echo "==== pin table"; \
	python3 scripts/pin_table.py --lef $(HANDOFF_STAGING)/$(HANDOFF_TOP).lef $(PIN_TABLE_SDC) \
	    --output $(HANDOFF_STAGING)/$(HANDOFF_TOP)_pins.rst || failed="$$failed pin-table"; \
	if ! cmp -s $(HANDOFF_STAGING)/$(HANDOFF_TOP)_pins.rst $(PIN_TABLE); then \
	    echo "FAIL: $(PIN_TABLE) differs from the pin table of this LEF, make pin-table rewrites it"; \
	    failed="$$failed pin-table"; \
	fi; \
	echo "==== manifest"; \
	python3 scripts/handoff_manifest.py --folder $(HANDOFF_STAGING) $(HANDOFF_VIEWS) || failed="$$failed views"; \
	if [ -n "$$failed" ]; then echo "HANDOFF FAIL:$$failed, folder left in $(HANDOFF_STAGING)"; exit 1; fi
	@mv $(HANDOFF_STAGING) $(HANDOFF)
	@echo "HANDOFF PASS: $(HANDOFF)"

# The chip places the block from the abstract of release 1.2, so the LEF
# check runs first and stops the hand-off on any pin or size change.
handoff: flow
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lef-pins-check \
	    || { echo "HANDOFF FAIL: lef-pins-check"; exit 1; }
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-folder

# ============================================================================
# Pins and size against the integrated release
# ============================================================================

LEF_PINS_RELEASE   := 1.2
LEF_PINS_REFERENCE := doc/$(HANDOFF_TOP)_pins_$(LEF_PINS_RELEASE).txt
LEF_PINS_LEF       ?= $(HANDOFF_ABSTRACT)

lef-pins-check:
	$(call check_inputs,$(LEF_PINS_LEF),make flow writes it)
	$(call check_inputs,$(LEF_PINS_REFERENCE),scripts/lef_pins.py writes it from the LEF of release $(LEF_PINS_RELEASE))
	@echo "lef-pins-check on $(LEF_PINS_LEF)"
	@python3 scripts/lef_pins.py --release $(LEF_PINS_RELEASE) --reference $(LEF_PINS_REFERENCE) $(LEF_PINS_LEF)

# ============================================================================
# Pin table of the integration notes
# ============================================================================

pin-table:
	$(call check_inputs,$(HANDOFF_ABSTRACT),make flow writes it)
	python3 scripts/pin_table.py --lef $(HANDOFF_ABSTRACT) $(PIN_TABLE_SDC) --output $(PIN_TABLE)
