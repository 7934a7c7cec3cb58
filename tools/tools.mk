# ----------------------------------------------------------------------------
# tools.mk   Tool commands, synthesis and equivalence rules
# ----------------------------------------------------------------------------

# ============================================================================
# Tools
# ============================================================================

GATESYN   := gatesyn
PNR       := laypnr
SIM       := poppy sim
SIM_FLAGS := --timescale 1ns/1ps --threads 4
EQCHECK   := eqcheck

# One simulator run: file list, top module, seed, plusargs
SIM_RUN = $(SIM) $(SIM_FLAGS) -f $(1) --top $(2) --seed $(3) $(4)

KIT_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_CELLS   := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLOW_MACROS  := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

RTL_FILES ?= $(sort $(wildcard rtl/*.v))

.PHONY: synth synth-units eqcheck equivalence tools-inputs

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/rdo_core.v
SYNTH_SDC     := constraints/rdo_core_func.sdc
SYNTH_INPUTS  := tools/synth.tcl $(SYNTH_SDC) $(RTL_FILES)

synth: $(SYNTH_NETLIST)

# The sum changes only with the content of the inputs, so a fresh checkout or
# a touched file does not start synthesis again.
$(SYNTH_DIR)/inputs.sha256: tools-inputs
	@mkdir -p $(@D)
	@sha256sum $(SYNTH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/rdo_core.results.txt

# Cell count and area by unit, from a second run that keeps the units apart.
# Each module's own cells are listed, so nested units stand on their own line.
SYNTH_UNITS := config_ring config_regs crossing_timer hit_stage latency_pipeline event_buffer \
               tag_table free_list read_scheduler request_queue packet_builder cluster_slice \
               cluster_fifo packet_queue link_arbiter link_fifo link_tx encoder_8b10b

synth-units: $(SYNTH_DIR)/inputs.sha256
	mkdir -p $(SYNTH_DIR)/units
	SYNTH_UNITS="$(SYNTH_UNITS)" $(GATESYN) tools/synth.tcl $(SYNTH_DIR)/units $(SYNTH_SDC) $(RTL_FILES) \
	    > $(SYNTH_DIR)/units/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/units/synth.log; exit 1; }
	awk '/^=== /{unit = $$2} / cells$$/{printf "%-28s %8d %14.1f\n", unit, $$1, $$2}' \
	    $(SYNTH_DIR)/units/rdo_core.cells.txt | tee $(SYNTH_DIR)/units/units.txt

# ============================================================================
# Equivalence of the placed netlist
# ============================================================================

# The placed netlist carries the stitched scan chains, so scan_out is taken
# off both sides and scan_en is held low in the job.
PLACED_NETLIST ?= $(BUILD)/flow/3_place.v
EQ_DIR         := $(BUILD)/eq

# The project's name for the step, which CI calls
equivalence: eqcheck

eqcheck: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top rdo_core --lib $(SLOW_CELLS) $(addprefix --lib ,$(SLOW_MACROS)) \
	    --remove-port scan_out --findings $(EQ_DIR)/in/reference.findings \
	    -o $(EQ_DIR)/in/reference.v $(RTL_FILES) > $(EQ_DIR)/reference.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/reference.log; exit 1; }
	tclsh tools/eqcheck/prepare.tcl $(PLACED_NETLIST) $(SYNTH_DIR)/stages $(EQ_DIR) $(SLOW_CELLS) $(SLOW_MACROS)
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml
