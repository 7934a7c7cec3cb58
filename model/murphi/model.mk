# ============================================================================
# model.mk    Model checks of the event buffer slot protocol
# ============================================================================

MODEL_SOURCE  := model/murphi
MODEL_BUILD   ?= build/model
MODEL_NAMES   := slot_messages slot_pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300

MODEL_VERIFIERS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%) $(MODEL_NAMES:%=$(MODEL_BUILD)/%_wide)
MODEL_RUNS      := $(MODEL_NAMES:%=model-%)
MODEL_WIDE_RUNS := $(MODEL_NAMES:%=model-wide-%)

.PHONY: model model-wide $(MODEL_RUNS) $(MODEL_WIDE_RUNS)

model: $(MODEL_RUNS)

model-wide: $(MODEL_WIDE_RUNS)

# ----------------------------------------------------------------------------
# Verifier generation
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@mkdir -p $(@D)
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

# Three slots and four tags, checked on request rather than in every run
.PRECIOUS: $(MODEL_BUILD)/%_wide.m
$(MODEL_BUILD)/%_wide.m: $(MODEL_SOURCE)/%.m
	@mkdir -p $(@D)
	sed -e 's/^  SLOT_COUNT  : 2;/  SLOT_COUNT  : 3;/' \
	    -e 's/^  TAG_COUNT   : 3;/  TAG_COUNT   : 4;/' \
	    -e 's/^  EVENT_COUNT : 3;/  EVENT_COUNT : 4;/' $< > $@
	@grep -q '^  SLOT_COUNT  : 3;' $@ || { echo "model: $< has no slot count of 2 to widen"; exit 1; }

$(MODEL_BUILD)/%_wide.c: $(MODEL_BUILD)/%_wide.m
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_VERIFIERS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# A time-out or a crash fails as surely as a counterexample, so the log must
# also say that no error was found.
define model_check
	@status=0; \
	timeout $(MODEL_SECONDS) $< > $<.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model $(patsubst model-%,%,$@): FAILED, no result within $(MODEL_SECONDS) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $<.log; then \
	  grep -A2 "error trace for the error" $<.log | tail -n 1; \
	  echo "model $(patsubst model-%,%,$@): FAILED (exit $$status), see $<.log"; exit 1; \
	fi; \
	echo "model $(patsubst model-%,%,$@): passed, $$(grep -E '^[[:space:]]*[0-9]+ states' $<.log | sed 's/^[[:space:]]*//')"
endef

$(MODEL_RUNS): model-%: $(MODEL_BUILD)/%
	$(model_check)

$(MODEL_WIDE_RUNS): model-wide-%: $(MODEL_BUILD)/%_wide
	$(model_check)
