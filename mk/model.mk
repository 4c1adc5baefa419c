MODEL_BUILD ?= build/model
RUMUR ?= rumur
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

model_names := srq_messages srq_pipeline
model_fault_names := $(basename $(notdir $(sort $(wildcard model/faults/*.patch))))

# each broken variant is a patch on one of the models (messages_* on srq_messages, pipeline_* on
# srq_pipeline); a patch that does not apply exactly fails the build
model_fault_base = model/srq_$(firstword $(subst _, ,$(1))).m

.PHONY: model model-tool

model-tool:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler found" >&2; exit 1; }

# generate and compile one verifier: name, source
define model_verifier
$(MODEL_BUILD)/$(1): $(2) | model-tool
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --deadlock-detection off --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(2)
	cc -std=c11 -O2 -mcx16 -o $$@ $(MODEL_BUILD)/$(1).c -lpthread
endef

$(foreach name,$(model_names),$(eval $(call model_verifier,$(name),model/$(name).m)))
define model_fault_source
$(MODEL_BUILD)/fault_$(1).m: model/faults/$(1).patch $(call model_fault_base,$(1))
	@mkdir -p $(MODEL_BUILD)
	rm -f $$@ $$@.rej
	patch --quiet --fuzz=0 --output=$$@ $(call model_fault_base,$(1)) model/faults/$(1).patch
endef

$(foreach name,$(model_fault_names),$(eval $(call model_fault_source,$(name))))

$(foreach name,$(model_fault_names),$(eval $(call model_verifier,fault_$(name),$(MODEL_BUILD)/fault_$(name).m)))

# A model passes only when its verifier ends within the time limit with no error.
# A deliberately broken variant passes only when its verifier reports an error trace.
model: $(addprefix $(MODEL_BUILD)/,$(model_names) $(addprefix fault_,$(model_fault_names)))
	@status=0; \
	for name in $(model_names); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $$log 2>&1; \
	  rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -Eo '^[[:space:]]*[0-9]+ states' $$log | tail -n 1 | tr -dc 0-9); \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "model: $$name passed, $$states states, $$seconds s"; \
	  elif [ $$rc -eq 124 ]; then \
	    echo "model: $$name did not finish in $(MODEL_TIMEOUT) s, log in $$log"; status=1; \
	  else \
	    grep -A 2 'error trace for' $$log | tail -n 1; \
	    echo "model: $$name failed (exit $$rc), log in $$log"; status=1; \
	  fi; \
	done; \
	for name in $(model_fault_names); do \
	  log=$(MODEL_BUILD)/fault_$$name.log; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/fault_$$name > $$log 2>&1; \
	  rc=$$?; \
	  error=$$(grep -A 2 'error trace for' $$log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	  if [ $$rc -eq 1 ] && [ -n "$$error" ]; then \
	    echo "model: fault $$name caught: $$error"; \
	  else \
	    echo "model: fault $$name was not caught (exit $$rc), log in $$log"; status=1; \
	  fi; \
	done; \
	exit $$status
