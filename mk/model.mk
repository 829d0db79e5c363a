# Murphi models of copy ordering and replay

MURPHI_SRC := model/murphi
MURPHI_OUT := $(BUILD)/murphi
MURPHI_CC := cc -O2 -mcx16
MURPHI_THREADS := 4
MURPHI_TIMEOUT := 300

# Generate, compile and run one model: $(1) run name, $(2) model, $(3) sed edits, $(4) expected error or empty
define murphi_run
	@echo "model $(1): generating verifier"
	@sed -e '' $(3) $(MURPHI_SRC)/$(2).m > $(MURPHI_OUT)/$(1).m
	@rumur --threads $(MURPHI_THREADS) --output $(MURPHI_OUT)/$(1).c $(MURPHI_OUT)/$(1).m
	@echo "model $(1): compiling"
	@$(MURPHI_CC) -o $(MURPHI_OUT)/$(1) $(MURPHI_OUT)/$(1).c -lpthread
	@echo "model $(1): checking, time-out $(MURPHI_TIMEOUT) s"
	@log=$(MURPHI_OUT)/$(1).log; start=$$(date +%s); \
	timeout $(MURPHI_TIMEOUT) $(MURPHI_OUT)/$(1) > $$log 2>&1; rc=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	states=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $$log | tail -1); \
	error=$$(grep -A2 'error trace for the error' $$log | sed -n 3p | sed 's/^[[:space:]]*//'); \
	if [ $$rc -eq 124 ]; then echo "model $(1): TIME-OUT after $(MURPHI_TIMEOUT) s"; exit 1; fi; \
	if ! grep -q 'State Space Explored' $$log; then \
	  echo "model $(1): verifier ended without a result, exit $$rc"; exit 1; fi; \
	if [ -z "$(4)" ]; then \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "model $(1): PASS, $$states, $$elapsed s"; \
	  else \
	    echo "model $(1): FAIL, $$error, $$states, $$elapsed s, trace in $$log"; exit 1; fi; \
	elif [ $$rc -ne 0 ] && [ "$$error" = "$(4)" ]; then \
	  echo "model $(1): counterexample found as expected ($$error), $$states, $$elapsed s"; \
	else \
	  echo "model $(1): expected error '$(4)' not found, got '$$error', exit $$rc"; exit 1; \
	fi
endef

.PHONY: model model-tools model-pipeline model-messages model-reserve model-plan-retry
model: model-pipeline model-messages model-reserve model-plan-retry
	@echo "model: all verdicts as expected"

model-tools:
	@command -v rumur >/dev/null || { echo "model: rumur not found, install the rumur package"; exit 1; }
	@command -v cc >/dev/null || { echo "model: C compiler not found"; exit 1; }
	@command -v timeout >/dev/null || { echo "model: timeout not found"; exit 1; }
	@mkdir -p $(MURPHI_OUT)

# Copy pipeline with the specified rules
model-pipeline: model-tools
	$(call murphi_run,pipeline,copy_pipeline,,)

# Messages between the units, in any order
model-messages: model-tools
	$(call murphi_run,messages,copy_messages,,)

# Reserve of three entries, one chunk's worth
model-reserve: model-tools
	$(call murphi_run,pipeline_reserve3,copy_pipeline,-e 's/RESERVE: 4;/RESERVE: 3;/',)
	$(call murphi_run,messages_reserve3,copy_messages,-e 's/RESERVE: 4;/RESERVE: 3;/',)

# Oldest parked copy retried only when the FIFO is empty: lost wake-up hangs
model-plan-retry: model-tools
	$(call murphi_run,plan_retry,copy_pipeline,-e 's/RETRY_ON_REFUSAL: true;/RETRY_ON_REFUSAL: false;/',deadlock)
