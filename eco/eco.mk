# ----------------------------------------------------------------------------
# eco.mk   Patched copy and metal-only ECO of release 1.2
# ----------------------------------------------------------------------------

# ============================================================================
# Settings
# ============================================================================

ECO_NAME    := status_link_up
ECO_DIR     := eco/$(ECO_NAME)
ECO_BUILD   := $(BUILD)/eco/$(ECO_NAME)
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES ?= $(wildcard $(ECO_DIR)/rtl.patch $(ECO_DIR)/bench.patch)

.PHONY: eco-source eco-synth eco-function

# ============================================================================
# Patched copy
# ============================================================================

# The frozen sources of release 1.1 stay untouched. The patches apply to a
# copy in the build folder, whose design file names the copied sources.
eco-source:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -i -e 's#"\(rtl\|tb\|model\)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json

# Synthesis of the patched RTL, the reference of the ECO's equivalence check
eco-synth: eco-source
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_FILES="$$(echo $(ECO_SRC)/rtl/*.v)"

# ============================================================================
# Function checks of the patched copy
# ============================================================================

ECO_SIGNOFF := signoff run signoff/$(TOP)_eco.toml

# CI runs the bench of the patched copy; coverage and mutants run in the
# ECO's full sign-off.
eco-function: eco-source
	$(ECO_SIGNOFF) --only lock,design,bench -j 4 --out $(BUILD)/signoff/eco_function

# ============================================================================
# Metal-only ECO on the routed 1.1 database
# ============================================================================

# The ECO's database is the final stage of its own results folder, so the
# flow's GDS, view and shift rules run on it with FLOW_RESULTS pointed there.
# Make takes that folder's 6_final.odb as given, or it would run the whole
# flow behind it. make passes -o to no recursive call, so MAKE carries it.
ECO_RESULTS := $(ECO_BUILD)/flow
ECO_BASE    := $(or $(BUILD),build)/flow
ECO_HOOKS   ?= $(wildcard tools/eco_hooks.tcl)
ECO_FINAL   := $(ECO_RESULTS)/6_final.odb
ECO_MAKE     = $(MAKE) --no-print-directory FLOW_RESULTS=$(ECO_RESULTS) -o $(ECO_FINAL) \
               MAKE="$(MAKE) -o $(ECO_FINAL)"

.PHONY: eco-layout eco-views

ifneq ($(abspath $(FLOW_RESULTS)),$(abspath $(ECO_RESULTS)))
$(ECO_FINAL): $(ECO_BASE)/6_final.odb flow-always
	@$(FLOW_RUN) $@ $(ECO_RESULTS)/6_final.log $< $(ECO_BASE)/6_final_slow.spef $(ECO_BASE)/6_final_fast.spef \
	    $(FLOW_COMMON) $(ECO_HOOKS) $(ECO_DIR)/metal_eco.tcl -- \
	    env FLOW_INPUT=$< FLOW_RESULTS=$(ECO_RESULTS) ECO_BASE=$(ECO_BASE) ECO_HOOKS=$(ECO_HOOKS) \
	    $(FLOW_PNR) $(ECO_DIR)/metal_eco.tcl
endif

eco-layout: $(ECO_FINAL)
	$(ECO_MAKE) $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/final.png

eco-views: eco-layout
	$(ECO_MAKE) final

# ============================================================================
# Sign-off and project checks of the ECO layout
# ============================================================================

# The checks read the ECO's netlist, parasitics and DEF, the patched RTL,
# and the scan chains of 1.1, which the ECO leaves as they are. The ECO
# layout holds the cells of the 1.1 netlist, so its utilization is broken
# down against that netlist.
ECO_CHECKS := $(ECO_BUILD)/checks
ECO_CHECK_VARS = CHECKS_DIR=$(ECO_CHECKS) CHECK_RESULTS=$(ECO_RESULTS) \
    CHECK_RTL="$$(echo $(ECO_SRC)/rtl/*.v)" CHECK_SYNTH=$(SYNTH_NETLIST) \
    UTILIZATION_DEFS=$(ECO_RESULTS)/6_final.def STITCHED_NETLIST=$(ECO_RESULTS)/6_final.v \
    SCAN_CHAINS="$$(echo $(ECO_BASE)/scan_chain_*.txt)"

.PHONY: eco-checks eco-path eco-signoff eco-lef-check handoff

# Slack through the new wires in each mode and corner, for the run record
ECO_PATH_NETS := eco_link_up_1 eco_status_read eco_rdata_next

eco-path: eco-layout
	@mkdir -p $(ECO_CHECKS)/path
	@for mode in func shift; do for corner in slow typ fast; do \
	    out=$(ECO_CHECKS)/path/$${mode}_$${corner}; \
	    env BLOCK_CORNER=$$corner BLOCK_NETLIST=$(ECO_RESULTS)/6_final.v \
	        BLOCK_SPEF=$(ECO_RESULTS)/6_final_$$corner.spef BLOCK_OUTPUT=$$out.txt \
	        ECO_SDC=constraints/rdo_core_$$mode.sdc ECO_MODE=$$mode ECO_NETS="$(ECO_PATH_NETS)" \
	        $(VIEW_STA) scripts/eco_path.tcl > $$out.log 2>&1; \
	    grep -q '^ECO-PATH PASS' $$out.log || { tail -5 $$out.log; exit 1; }; \
	done; done
	@cat $(ECO_CHECKS)/path/*.txt | sort -k3,3 -k4,4 -k1,1 -k2,2 > $(ECO_CHECKS)/new_path.txt
	@cat $(ECO_CHECKS)/new_path.txt

eco-checks: eco-synth eco-layout
	@failed=""; \
	$(MAKE) --no-print-directory project-checks $(ECO_CHECK_VARS) || failed="$$failed project-checks"; \
	echo "==== new path"; \
	$(MAKE) --no-print-directory eco-path || failed="$$failed eco-path"; \
	echo "==== floorplan check"; \
	CHECK_DEF=$(ECO_RESULTS)/6_final.def $(FLOW_VIEWER) scripts/check_floorplan.tcl || failed="$$failed check-floorplan"; \
	if [ -n "$$failed" ]; then echo "ECO checks failed:$$failed"; exit 1; fi; \
	echo "ECO checks passed"

eco-signoff: eco-synth eco-layout
	$(ECO_SIGNOFF) -j $(JOBS) --out $(BUILD)/signoff/eco
	$(MAKE) --no-print-directory eco-checks

# ============================================================================
# Hand-off of release 1.2
# ============================================================================

# The views come from the ECO layout, whose abstract must equal that of 1.1,
# since chip integration places the block from it unchanged.
eco-lef-check:
	$(call check_inputs,$(ECO_BASE)/6_final.lef $(ECO_RESULTS)/6_final.lef,make flow and make eco-layout write them)
	@cmp $(ECO_BASE)/6_final.lef $(ECO_RESULTS)/6_final.lef \
	    || { echo "FAIL: the ECO's LEF differs from that of release 1.1"; exit 1; }
	@echo "LEF of the ECO equals that of release 1.1"

handoff: eco-layout
	@$(MAKE) --no-print-directory eco-lef-check || { echo "HANDOFF FAIL: eco-lef-check"; exit 1; }
	$(ECO_MAKE) handoff-folder HANDOFF=$(BUILD)/handoff HANDOFF_STAGES="views handoff-sdc" \
	    CHECKS_DIR=$(ECO_CHECKS) CHECK_RESULTS=$(ECO_RESULTS)
