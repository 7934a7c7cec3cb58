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

eco-function: eco-source
	$(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/eco_function

# ============================================================================
# Metal-only ECO on the routed 1.1 database
# ============================================================================

# The ECO's database is the final stage of its own results folder, so the
# flow's GDS, view and shift rules run on it with FLOW_RESULTS pointed there.
# Make takes that folder's 6_final.odb as given, or it would run the whole
# flow behind it.
ECO_RESULTS := $(ECO_BUILD)/flow
ECO_BASE    := $(or $(BUILD),build)/flow
ECO_HOOKS   ?= $(wildcard tools/eco_hooks.tcl)
ECO_FINAL   := $(ECO_RESULTS)/6_final.odb
ECO_MAKE     = $(MAKE) --no-print-directory FLOW_RESULTS=$(ECO_RESULTS) -o $(ECO_FINAL)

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
