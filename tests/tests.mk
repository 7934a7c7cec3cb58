# ----------------------------------------------------------------------------
# tests.mk   Project tests outside the release testbench
# ----------------------------------------------------------------------------

# SIM_RUN comes from tools/tools.mk and takes the file list, the top module,
# the seed and the plusargs of one run.

.PHONY: link-reset link-reset-verilator link-reset-case crosstalk-case spef-classes-case clock-rules-case

# ============================================================================
# Link reset losses
# ============================================================================

LINK_RESET_DIR    ?= build/tests/link_reset
LINK_RESET_RTL    ?= rtl
LINK_RESET_SEEDS  ?= 1 2 3 4
LINK_RESET_RESETS ?= 2000
LINK_RESET_TOP    := link_reset_loss_tb
LINK_RESET_FILES  := $(LINK_RESET_DIR)/files.f
LINK_RESET_ARGS    = +seed=$(1) +resets=$(LINK_RESET_RESETS)

# Link path modules whose clock gates take scan_en once the RTL has the port
LINK_RESET_SCAN_EN := packet_queue link_fifo

LINK_RESET_VERILATOR_FLAGS := --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal \
                              -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY

# A run passes when it exits with 0 and its last verdict line is BENCH PASS
link_reset_verdict = verdict=$$(grep '^BENCH ' $(1) | tail -n 1); \
                     if [ $$rc -eq 0 ] && [ "$$verdict" = 'BENCH PASS' ]; then \
                       echo "$(2): pass ($$(($$(date +%s) - start)) s)"; \
                     else \
                       echo "$(2): FAIL (exit $$rc), see $(1)"; grep -m 5 '^ERROR' $(1); status=1; \
                     fi

# The list is rewritten for the RTL folder in use, and a scan_en define is
# added for each module that has the port.
$(LINK_RESET_FILES): tests/link_reset/files.f $(wildcard $(LINK_RESET_RTL)/*.v) tests/tests.mk
	@mkdir -p $(@D)
	@: > $@.new
	@for module in $(LINK_RESET_SCAN_EN); do \
	  if grep -Eq '^[[:space:]]*input[[:space:]]+scan_en' $(LINK_RESET_RTL)/$$module.v; then \
	    echo "-D$$(echo $$module | tr a-z A-Z)_SCAN_EN" >> $@.new; \
	  fi; \
	done
	@sed 's#^rtl/#$(LINK_RESET_RTL)/#' $< >> $@.new
	@mv $@.new $@

# ============================================================================
# Simulator
# ============================================================================

link-reset: $(LINK_RESET_FILES)
	$(if $(value SIM_RUN),,$(error SIM_RUN is not defined, tools/tools.mk defines it))
	@status=0; \
	for seed in $(LINK_RESET_SEEDS); do \
	  log=$(LINK_RESET_DIR)/sim_$$seed.log; \
	  start=$$(date +%s); \
	  rc=0; \
	  $(call SIM_RUN,$(LINK_RESET_FILES),$(LINK_RESET_TOP),$$seed,$(call LINK_RESET_ARGS,$$seed)) \
	    > $$log 2>&1 || rc=$$?; \
	  $(call link_reset_verdict,$$log,seed $$seed); \
	done; \
	exit $$status

# ============================================================================
# Verilator
# ============================================================================

LINK_RESET_BIN := $(LINK_RESET_DIR)/verilator/$(LINK_RESET_TOP)

$(LINK_RESET_BIN): $(LINK_RESET_FILES) tests/link_reset/link_reset_loss_tb.sv tb/line_code_pkg.sv
	verilator $(LINK_RESET_VERILATOR_FLAGS) --top-module $(LINK_RESET_TOP) -f $< \
	  --Mdir $(@D) -o $(LINK_RESET_TOP) > $(LINK_RESET_DIR)/verilator_build.log 2>&1 \
	  || { tail -n 20 $(LINK_RESET_DIR)/verilator_build.log; exit 1; }

link-reset-verilator: $(LINK_RESET_BIN)
	@status=0; \
	for seed in $(LINK_RESET_SEEDS); do \
	  log=$(LINK_RESET_DIR)/verilator_$$seed.log; \
	  start=$$(date +%s); \
	  rc=0; \
	  $< $(call LINK_RESET_ARGS,$$seed) +verilator+seed+$$seed > $$log 2>&1 || rc=$$?; \
	  $(call link_reset_verdict,$$log,seed $$seed); \
	done; \
	exit $$status

# ============================================================================
# Failure case
# ============================================================================

# An arbiter that keeps the tail of a cut packet must make the bench fail
link-reset-case:
	MAKE="$(MAKE)" tests/cases/link_reset_no_discard.sh $(LINK_RESET_DIR)/no_discard

# ============================================================================
# Crosstalk estimate
# ============================================================================

# The estimate's report must fail on a negative slack and on a coupling-off
# reading that strays from the plain one. XTALK_DIR holds a finished estimate.
crosstalk-case:
	tests/cases/crosstalk_bad_reading.sh $(XTALK_DIR) build/tests/crosstalk

# A SPEF with a damaged coupling line must stop the comparison by class
spef-classes-case:
	tests/cases/spef_unparsed_line.sh $(SKEW_DEF) $(SPEF_LAYOUT) build/tests/spef_classes $(SPEF_LEFS)

# A spine net that lost the clock rule must fail the rule check
clock-rules-case:
	tests/cases/clock_rule_dropped.sh $(SKEW_DEF) build/tests/clock_rules
