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
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_FILES="$$(ls $(ECO_SRC)/rtl/*.v)"

# ============================================================================
# Function checks of the patched copy
# ============================================================================

ECO_SIGNOFF := signoff run signoff/$(TOP)_eco.toml

eco-function: eco-source
	$(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/eco_function
