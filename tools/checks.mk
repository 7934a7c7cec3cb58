# ----------------------------------------------------------------------------
# checks.mk   Simulator runs of the project checks
# ----------------------------------------------------------------------------

.PHONY: reset-sim scan-sim

# ============================================================================
# Netlist simulation
# ============================================================================

# Poppy runs the netlists in four states, every flop starting unknown. The
# cells run without their specify blocks, and the SRAM wrappers need
# FUNCTIONAL to select their behavioural core.
CHECK_KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_SIM       := $(or $(SIM),poppy sim) $(or $(SIM_FLAGS),--timescale 1ns/1ps --threads 4)
CHECK_SIM_FLAGS := -nospecify -DFUNCTIONAL
CHECK_SIM_MODELS := \
    $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    -v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    -v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# ============================================================================
# Reset simulation
# ============================================================================

reset-sim:
	$(call check_inputs,$(RESET_NETLIST),make synth writes it)
	@mkdir -p $(CHECKS_DIR)/reset
	@echo "reset-sim on $(RESET_NETLIST)"
	@$(call check_log,$(CHECK_SIM) $(CHECK_SIM_FLAGS) $(CHECK_SIM_MODELS) $(RESET_NETLIST) \
	    tb/reset_state_tb.sv --top reset_state_tb,$(CHECKS_DIR)/reset/sim.log,25,RESET-SIM)

# ============================================================================
# Scan shift simulation
# ============================================================================

scan-sim:
	$(call check_inputs,$(STITCHED_NETLIST),make place writes it)
	$(call check_inputs,$(SCAN_CHAINS),make place writes one chain file per chain)
	@mkdir -p $(CHECKS_DIR)/scan
	@echo "scan-sim on $(STITCHED_NETLIST)"
	@python3 scripts/scan_chains.py --netlist $(STITCHED_NETLIST) \
	    --plusargs $(CHECKS_DIR)/scan/chains.f $(SCAN_CHAINS)
	@$(call check_log,$(CHECK_SIM) $(CHECK_SIM_FLAGS) $(CHECK_SIM_MODELS) $(STITCHED_NETLIST) \
	    tb/scan_shift_tb.sv -f $(CHECKS_DIR)/scan/chains.f --top scan_shift_tb,$(CHECKS_DIR)/scan/sim.log,20,SCAN-SIM)

# ============================================================================
# Crosstalk estimate
# ============================================================================

# Each mode, corner and reading is a session of its own on the routed
# database, four at a time. The estimate is not part of the sign-off.
XTALK_DIR     ?= $(CHECKS_DIR)/crosstalk
XTALK_DB      ?= $(CHECK_RESULTS)/6_final.odb
XTALK_SPEF    ?= $(CHECK_RESULTS)/6_final
XTALK_THREADS ?= 3
XTALK_JOBS    ?= 4
XTALK_RUNS    := $(foreach mode,func shift,$(foreach corner,slow fast,\
                     $(foreach reading,plain off estimate,$(mode):$(corner):$(reading))))

.PHONY: crosstalk

crosstalk:
	$(call check_inputs,$(XTALK_DB) $(XTALK_SPEF)_slow.spef $(XTALK_SPEF)_fast.spef,make flow writes the database and SPEF)
	@rm -rf $(XTALK_DIR)
	@mkdir -p $(XTALK_DIR)
	@echo $(XTALK_RUNS) | tr ' :' '\n ' | \
	    CHECK_DB=$(XTALK_DB) XTALK_SPEF=$(XTALK_SPEF) XTALK_THREADS=$(XTALK_THREADS) \
	    xargs -P $(XTALK_JOBS) -L 1 tools/crosstalk_run.sh $(XTALK_DIR)
	@$(call check_log,python3 scripts/crosstalk_report.py --folder $(XTALK_DIR) \
	    --output $(XTALK_DIR)/report.rst,$(XTALK_DIR)/report.log,40,CROSSTALK-ESTIMATE)
