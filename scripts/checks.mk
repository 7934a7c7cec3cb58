# ----------------------------------------------------------------------------
# checks.mk   Project checks beside the sign-off command
# ----------------------------------------------------------------------------

# ============================================================================
# Inputs
# ============================================================================

CHECKS_DIR    := $(or $(BUILD),build)/checks
CHECK_RESULTS ?= $(or $(FLOW_RESULTS),$(or $(BUILD),build)/flow)
CHECK_RTL     ?= $(sort $(wildcard rtl/*.v))
CHECK_SDC     ?= constraints/rdo_core_func.sdc
CHECK_SYNTH   ?= $(or $(SYNTH_NETLIST),build/synth/rdo_core.v)

FINAL_NETLIST    ?= $(CHECK_RESULTS)/6_final.v
PLACED_DEF       ?= $(CHECK_RESULTS)/3_place.def
STITCHED_NETLIST ?= $(CHECK_RESULTS)/3_place.v
SCAN_CHAINS      ?= $(sort $(wildcard $(CHECK_RESULTS)/scan_chain_*.txt))

TMR_NETLIST   ?= $(FINAL_NETLIST)
RESET_NETLIST ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(CHECK_SYNTH))

# Parasitics of the slow (maximum RC) and fast (minimum RC) corners, as the
# flow writes them
SPEF_SLOW     ?= $(CHECK_RESULTS)/6_final_slow.spef
SPEF_FAST     ?= $(CHECK_RESULTS)/6_final_fast.spef

# The layout tool runs the timing and DEF scripts. Yosys elaborates the RTL
# for the register count, because synthesis writes out no RTL hierarchy.
CHECK_PNR   := $(or $(PNR),openroad) -no_init -no_splash -threads 4 -exit
CHECK_YOSYS := yosys -q

.PHONY: project-checks tmr-count clock-report clock-rules skew-table utilization spef-classes

# ============================================================================
# Recipe parts
# ============================================================================

# Stops a recipe on a missing input, naming it and what makes it
check_inputs = @$(if $(strip $(1)),for file in $(1); do test -f $$file || \
    { echo "FAIL: $$file is missing ($(2))"; exit 1; }; done,echo "FAIL: no input ($(2))"; exit 1)

# Runs a command into a log, shows the end of it without tool warnings and
# passes only on the check's own PASS line
check_log = $(1) > $(2) 2>&1; grep -v -e '^Warning' -e '^\[INFO' -e '^\[WARNING' $(2) | tail -n $(3); grep -q '^$(4) PASS' $(2)

corner_env = CHECK_CORNER=$(1) CHECK_NETLIST=$(FINAL_NETLIST) CHECK_SDC=$(CHECK_SDC) \
    CHECK_SPEF=$(if $(filter slow,$(1)),$(SPEF_SLOW),$(SPEF_FAST))

lane_arrivals = $(call corner_env,$(1)) CHECK_OUTPUT=$(CHECKS_DIR)/skew/lanes_$(1).tsv \
    $(CHECK_PNR) scripts/lane_skew.tcl > $(CHECKS_DIR)/skew/lanes_$(1).log 2>&1 \
    || { grep -v '^Warning' $(CHECKS_DIR)/skew/lanes_$(1).log | tail -20; exit 1; }

# ============================================================================
# All checks
# ============================================================================

# Every check runs, and the target fails if any of them does
project-checks:
	@failed=""; \
	for check in tmr-count reset-sim scan-sim clock-report clock-rules crosstalk skew-table utilization; do \
	    echo "==== $$check"; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "Project checks failed:$$failed"; exit 1; fi; \
	echo "Project checks passed"

# ============================================================================
# Triplicated registers
# ============================================================================

# Point TMR_NETLIST at the synthesized netlist to count before the layout.
$(CHECKS_DIR)/tmr/rtl.json: $(CHECK_RTL)
	@mkdir -p $(@D)
	@$(CHECK_YOSYS) -p "read_verilog $(CHECK_RTL); hierarchy -top rdo_core; proc; write_json $@" \
	    > $(@D)/elaborate.log 2>&1 || { tail -20 $(@D)/elaborate.log; rm -f $@; exit 1; }

tmr-count: $(CHECKS_DIR)/tmr/rtl.json
	$(call check_inputs,$(TMR_NETLIST),make flow writes it; TMR_NETLIST=$(CHECK_SYNTH) counts before the layout)
	@$(call check_log,python3 scripts/tmr_count.py --rtl $< --netlist $(TMR_NETLIST),$(CHECKS_DIR)/tmr/report.txt,40,TMR-COUNT)

# ============================================================================
# Clock trees and lane skew
# ============================================================================

clock-report:
	$(call check_inputs,$(FINAL_NETLIST) $(SPEF_SLOW) $(SPEF_FAST),make flow writes the netlist and SPEF)
	@mkdir -p $(CHECKS_DIR)/clocks
	@$(call check_log,$(call corner_env,slow) $(CHECK_PNR) scripts/clock_report.tcl,$(CHECKS_DIR)/clocks/slow.txt,20,CLOCK-REPORT); \
	slow=$$?; \
	$(call check_log,$(call corner_env,fast) $(CHECK_PNR) scripts/clock_report.tcl,$(CHECKS_DIR)/clocks/fast.txt,20,CLOCK-REPORT); \
	fast=$$?; \
	test $$slow -eq 0 -a $$fast -eq 0

# Wire lengths of the lane paths come from the routed DEF
SKEW_DEF ?= $(CHECK_RESULTS)/6_final.def

# Every core_clk and link_clk net above the leaf level carries the clock
# rule, and no leaf net does
clock-rules:
	$(call check_inputs,$(SKEW_DEF),make flow writes it)
	@mkdir -p $(CHECKS_DIR)
	@$(call check_log,python3 scripts/clock_rules.py --def $(SKEW_DEF) --output $(CHECKS_DIR)/clock_rules.rst,\
	    $(CHECKS_DIR)/clock_rules.log,30,CLOCK-RULES)

# The crosstalk columns come from the lane arrivals of make crosstalk
SKEW_CROSSTALK ?= $(foreach corner,slow fast,$(CHECKS_DIR)/crosstalk/func_$(corner)_estimate/lanes.tsv)

skew-table:
	$(call check_inputs,$(FINAL_NETLIST) $(SKEW_DEF) $(SPEF_SLOW) $(SPEF_FAST),make flow writes the netlist with its DEF and SPEF)
	$(call check_inputs,$(SKEW_CROSSTALK),make crosstalk writes them)
	@mkdir -p $(CHECKS_DIR)/skew
	@$(call lane_arrivals,slow)
	@$(call lane_arrivals,fast)
	@python3 scripts/skew_table.py --output $(CHECKS_DIR)/skew_table.rst --def $(SKEW_DEF) \
	    $(addprefix --crosstalk ,$(SKEW_CROSSTALK)) $(CHECKS_DIR)/skew/lanes_slow.tsv $(CHECKS_DIR)/skew/lanes_fast.tsv

# ============================================================================
# Utilization
# ============================================================================

# One report for each layout, each against the synthesized netlist
UTILIZATION_DEFS ?= $(PLACED_DEF) $(CHECK_RESULTS)/6_final.def

utilization:
	$(call check_inputs,$(UTILIZATION_DEFS),make flow writes them)
	$(call check_inputs,$(CHECK_SYNTH),make synth writes it)
	@mkdir -p $(CHECKS_DIR)/utilization
	@failed=0; \
	for def in $(UTILIZATION_DEFS); do \
	    report=$(CHECKS_DIR)/utilization/$$(basename $$def .def).txt; \
	    origins=$$(dirname $$def)/$$(basename $$def .def)_origins.txt; \
	    [ $$(basename $$def) = 6_final.def ] || origins=; \
	    $(call check_log,CHECK_DEF=$$def CHECK_SYNTH=$(CHECK_SYNTH) CHECK_ORIGINS=$$origins $(CHECK_PNR) scripts/utilization.tcl,$$report,40,UTILIZATION) \
	        || failed=1; \
	done; \
	test $$failed -eq 0

# ============================================================================
# Parasitics by net class
# ============================================================================

# The flow's extraction against the sign-off's, on the same layout. Sign-off
# grounds every coupling under 0.1 fF, so only the totals compare directly.
SPEF_LAYOUT  ?= $(CHECK_RESULTS)/6_final.spef
SPEF_SIGNOFF ?= $(or $(BUILD),build)/signoff/full/parasitics/typ_1p20V_25C.spef
SPEF_LEFS    ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

spef-classes:
	$(call check_inputs,$(SKEW_DEF) $(SPEF_LAYOUT),make flow writes them)
	$(call check_inputs,$(SPEF_SIGNOFF),make signoff extracts it)
	@mkdir -p $(CHECKS_DIR)
	@$(call check_log,python3 scripts/spef_classes.py --def $(SKEW_DEF) $(addprefix --lef ,$(SPEF_LEFS)) \
	    --spef layout=$(SPEF_LAYOUT) --spef signoff=$(SPEF_SIGNOFF) --output $(CHECKS_DIR)/parasitics.rst,\
	    $(CHECKS_DIR)/parasitics.log,30,SPEF-CLASSES)
