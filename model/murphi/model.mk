# ============================================================================
# model.mk    Model checks of the event buffer slot protocol
# ============================================================================

MODEL_SOURCE  := model/murphi
MODEL_BUILD   ?= build/model
MODEL_NAMES   := slot_messages slot_pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300

MODEL_VERIFIERS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
MODEL_RUNS      := $(MODEL_NAMES:%=model-%)

.PHONY: model $(MODEL_RUNS)

model: $(MODEL_RUNS)

# ----------------------------------------------------------------------------
# Verifier generation
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@mkdir -p $(@D)
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_VERIFIERS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# A time-out or a crash fails as surely as a counterexample, so the log must
# also say that no error was found.
$(MODEL_RUNS): model-%: $(MODEL_BUILD)/%
	@status=0; \
	timeout $(MODEL_SECONDS) $< > $<.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAILED, no result within $(MODEL_SECONDS) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $<.log; then \
	  grep -A2 "error trace for the error" $<.log | tail -n 1; \
	  echo "model $*: FAILED (exit $$status), see $<.log"; exit 1; \
	fi; \
	echo "model $*: passed, $$(grep -E '^[[:space:]]*[0-9]+ states' $<.log | sed 's/^[[:space:]]*//')"
