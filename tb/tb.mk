# ----------------------------------------------------------------------------
# tb.mk   Testbench runs in Verilator and the simulator
# ----------------------------------------------------------------------------

# SIM_RUN comes from tools/tools.mk and takes the file list, the top module,
# the seed and the plusargs of one run.

BENCH_DIR    := build/bench
BENCH_TESTS  := workload latency edges triggers bcr core_reset link_reset ring_reset config \
                dense priority random link_up queue_room
BENCH_SEED   := 1
BENCH_PERIOD := 8.333
UPSET_SEED   := 3
UPSET_ARGS   := +test=random +seed=$(UPSET_SEED) +period_ns=$(BENCH_PERIOD)

BENCH_SOURCES := tb/files.f $(wildcard rtl/*.v) $(wildcard model/*.sv) $(wildcard tb/*.sv)

VERILATOR_BENCH_FLAGS := --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal \
                         -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY

# A run passes when it printed BENCH PASS and never BENCH FAIL
bench_verdict = if grep -qx 'BENCH PASS' $(1) && ! grep -q '^BENCH FAIL' $(1); \
                then echo "$(2): pass"; else echo "$(2): FAIL, see $(1)"; status=1; fi

bench_plusargs = +test=$(1) $$( [ $(1) = random ] && echo +seed=$(BENCH_SEED) ) \
                 +period_ns=$(BENCH_PERIOD)

need_sim_run = $(if $(value SIM_RUN),,$(error SIM_RUN is not defined, tools/tools.mk defines it))

.PHONY: bench bench-sim bench-upset bench-queue-depth queue-depth-case

# ============================================================================
# Verilator
# ============================================================================

$(BENCH_DIR)/verilator/rdo_core_tb: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator $(VERILATOR_BENCH_FLAGS) --top-module rdo_core_tb -f tb/files.f \
	  --Mdir $(BENCH_DIR)/verilator -o rdo_core_tb

bench: $(BENCH_DIR)/verilator/rdo_core_tb
	@status=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_DIR)/verilator_$$test.log; \
	  $< $(call bench_plusargs,$$test) > $$log 2>&1; \
	  $(call bench_verdict,$$log,$$test); \
	done; \
	exit $$status

# The sign-off bench stays at the default depth. This one is built with the
# largest depth allowed and repeats the runs whose counts follow the depth.
DEPTH_BENCH_DEPTH := 48
DEPTH_BENCH_DIR   := $(BENCH_DIR)/queue_depth_$(DEPTH_BENCH_DEPTH)
DEPTH_BENCH_TESTS := queue_room priority

$(DEPTH_BENCH_DIR)/verilator/rdo_core_tb: $(BENCH_SOURCES)
	@mkdir -p $(DEPTH_BENCH_DIR)
	verilator $(VERILATOR_BENCH_FLAGS) +define+BENCH_QUEUE_DEPTH=$(DEPTH_BENCH_DEPTH) \
	  --top-module rdo_core_tb -f tb/files.f --Mdir $(DEPTH_BENCH_DIR)/verilator -o rdo_core_tb

bench-queue-depth: $(DEPTH_BENCH_DIR)/verilator/rdo_core_tb
	@status=0; \
	for test in $(DEPTH_BENCH_TESTS); do \
	  log=$(DEPTH_BENCH_DIR)/verilator_$$test.log; \
	  $< $(call bench_plusargs,$$test) > $$log 2>&1; \
	  $(call bench_verdict,$$log,$$test at QUEUE_DEPTH $(DEPTH_BENCH_DEPTH)); \
	done; \
	exit $$status

# ============================================================================
# Simulator
# ============================================================================

bench-sim:
	$(need_sim_run)
	@mkdir -p $(BENCH_DIR)/sim; \
	status=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_DIR)/sim/$$test.log; \
	  $(call SIM_RUN,tb/files.f,rdo_core_tb,$(BENCH_SEED),$(call bench_plusargs,$$test)) > $$log 2>&1; \
	  $(call bench_verdict,$$log,$$test); \
	done; \
	exit $$status

# Forces single copies inside the design, so it stays out of the sign-off bench
bench-upset:
	$(need_sim_run)
	@mkdir -p $(BENCH_DIR)/sim; \
	status=0; \
	log=$(BENCH_DIR)/sim/upset.log; \
	$(call SIM_RUN,tb/upset_files.f,rdo_core_upset_tb,$(UPSET_SEED),$(UPSET_ARGS)) > $$log 2>&1; \
	$(call bench_verdict,$$log,upset); \
	grep -h '^R10' $$log; \
	exit $$status

# ============================================================================
# Elaboration case
# ============================================================================

# QUEUE_DEPTH 32 cannot hold a largest packet, so elaboration must stop
queue-depth-case:
	tests/cases/queue_depth_32.sh $(BENCH_DIR)/queue_depth
