# ----------------------------------------------------------------------------
# Makefile   Build, test and sign-off targets of rdo_core
# ----------------------------------------------------------------------------

TOP     := rdo_core
BUILD   := build
SIGNOFF := signoff run signoff/$(TOP).toml
JOBS    ?= 8

.PHONY: all ci function early signoff clean

all: flow

# Tools, flow, testbench and models
include tools/tools.mk
include tools/checks.mk
include flow/flow.mk
include tb/tb.mk
include tests/tests.mk
include model/murphi/model.mk
include scripts/checks.mk
include scripts/breakdown.mk
include scripts/views.mk
include scripts/handoff.mk
include eco/eco.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_STEPS := function link-reset bench-queue-depth place equivalence early check-floorplan

# Every step runs, and the count is that of the steps that passed or failed
ci:
	@passed=0; failed=""; \
	for step in $(CI_STEPS); do \
	    echo "==== $$step"; \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed="$$failed $$step"; \
	    fi; \
	done; \
	echo "ci: $$passed passed, $$(echo $$failed | wc -w) failed$${failed:+ ($${failed# })}"; \
	test -z "$$failed"

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/function

early: place
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_place.def -j 4 --out $(BUILD)/signoff/early

# ----------------------------------------------------------------------------
# Sign-off from a clean checkout
# ----------------------------------------------------------------------------

# The drop is judged with the chip's supply fed where its TopMetal2 straps,
# 100 um apart for each net, cross the block's TopMetal1 straps.
signoff/$(TOP)_sources.toml: $(FLOW_RESULTS)/6_final.def scripts/feed_points.py
	python3 scripts/feed_points.py $< --output $@

signoff: flow signoff/$(TOP)_sources.toml
	$(SIGNOFF) -j $(JOBS) --out $(BUILD)/signoff/full
	$(MAKE) project-checks

# The README's picture, reduced from the picture of the current layout
doc/layout.png: $(FLOW_RESULTS)/final.png
	convert $< -resize 1200x -colors 64 $@

clean:
	rm -rf $(BUILD)/*
