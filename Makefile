# ----------------------------------------------------------------------------
# Makefile   Build, test and sign-off targets of rdo_core
# ----------------------------------------------------------------------------

TOP     := rdo_core
BUILD   := build
SIGNOFF := signoff run signoff/$(TOP).toml

.PHONY: all ci function early signoff clean

all: flow

# Tools, flow, testbench and models
include tools/tools.mk
include tools/checks.mk
include flow/flow.mk
include tb/tb.mk
include model/murphi/model.mk
include scripts/checks.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: function place eqcheck early check-floorplan

function:
	$(SIGNOFF) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

early: place
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_place.def --out $(BUILD)/signoff/early

# ----------------------------------------------------------------------------
# Sign-off from a clean checkout
# ----------------------------------------------------------------------------

signoff: flow
	$(SIGNOFF) --out $(BUILD)/signoff/full
	$(MAKE) project-checks

clean:
	rm -rf $(BUILD)/*
