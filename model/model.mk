MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/murphi
MODEL_BUILD ?= $(or $(BUILD),build)/model
MODEL_NAMES := store_release memory_pipeline
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16

# the pipeline model clocks for ever, so progress is checked by its own bound instead
store_release_DEADLOCK := stuck
memory_pipeline_DEADLOCK := off

# each rule switched off must make its model fail with the error given
define store_release_MISSES
LOAD_WAITS_FOR_MATCH load returned a stale value
REFILL_WAITS_FOR_BUS_STORES cache holds the retired value
REFILL_WAITS_FOR_SET_STORES write buffer write lands in a line being filled
REFILL_WAITS_FOR_LINE_STORES cache holds the retired value
WAITING_LOAD_FREES_ARRAYS deadlock
WRITE_BUFFER_KEPT_ON_RECOVERY cache holds the retired value
ABORTED_FILL_DROPPED fill word with no refill
endef

define memory_pipeline_MISSES
LOAD_WAITS_FOR_MATCH load returned a stale value
REFILL_WAITS_FOR_BUS_STORES cache holds the retired value
REFILL_WAITS_FOR_SET_STORES write buffer write lands in a line being filled
REFILL_WAITS_FOR_LINE_STORES cache holds the retired value
WAITING_LOAD_FREES_ARRAYS no progress within the bound
ABORTED_FILL_DROPPED fill word with no refill
BURST_TAKEN_AT_FLUSH_DROPPED fill word with no refill
RECENT_FILL_INVALIDATED corrupted line valid after recovery
WRITE_BUFFER_CARRIES_PARITY corrupted line valid after recovery
endef

export store_release_MISSES memory_pipeline_MISSES

# checker build and run, shared by the models and their variants
MODEL_CHECKER = $(RUMUR) --quiet --pack-state off --deadlock-detection $($(1)_DEADLOCK) --threads $(MODEL_THREADS) \
  --output $(MODEL_BUILD)/$(2).c $(3) && \
  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(2) $(MODEL_BUILD)/$(2).c -lpthread && \
  { timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(2) > $(MODEL_BUILD)/$(2).out; echo $$? > $(MODEL_BUILD)/$(2).status; }

.PHONY: model model-tools $(addprefix model-,$(MODEL_NAMES)) $(addprefix model-misses-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES)) $(addprefix model-misses-,$(MODEL_NAMES))
	@echo "model: $(words $(MODEL_NAMES)) models passed, every rule variant failed as expected"

model-tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

$(addprefix model-,$(MODEL_NAMES)): model-%: model-tools
	@echo "model: $*"
	@$(call MODEL_CHECKER,$*,$*,$(MODEL_SOURCE)/$*.m)
	@status=$$(cat $(MODEL_BUILD)/$*.status); \
	if [ "$$status" = 124 ]; then echo "model: $* ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ "$$status" != 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.out; then \
	  grep -E -m 3 "Assertion failed|invariant .* failed|liveness .* violated|deadlock|error" $(MODEL_BUILD)/$*.out; \
	  echo "model: $* FAILED, trace in $(MODEL_BUILD)/$*.out"; exit 1; fi; \
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.out

# a variant is the model with one rule switch set to false
$(addprefix model-misses-,$(MODEL_NAMES)): model-misses-%: model-tools
	@printf '%s\n' "$$$*_MISSES" | while read switch expected; do \
	  variant=$*_$$switch; \
	  sed "s/^  $$switch : true;/  $$switch : false;/" $(MODEL_SOURCE)/$*.m > $(MODEL_BUILD)/$$variant.m; \
	  grep -q "^  $$switch : false;" $(MODEL_BUILD)/$$variant.m || { echo "model: $* has no switch $$switch"; exit 1; }; \
	  $(call MODEL_CHECKER,$*,$$variant,$(MODEL_BUILD)/$$variant.m) || exit 1; \
	  status=$$(cat $(MODEL_BUILD)/$$variant.status); \
	  if [ "$$status" = 124 ]; then echo "model: $$variant ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	  if [ "$$status" = 0 ] || ! grep -q -F "$$expected" $(MODEL_BUILD)/$$variant.out; then \
	    echo "model: $$variant did not fail with \"$$expected\""; exit 1; fi; \
	  echo "model: $$variant fails as expected: $$expected"; \
	done
