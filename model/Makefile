# PROTOCOL MODELS

MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
MODEL_BUILD ?= $(abspath $(MODEL_DIR)/../build/model)
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODELS := ctx_messages ctx_pipeline

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

.PHONY: all $(MODELS)
all: $(MODELS)

.SECONDARY:

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (apt-get install rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A verifier that reports an error, misses a cover or runs out of time fails
# the target and leaves its log, with the trace, as NAME.log.part.
$(MODELS): %: $(MODEL_BUILD)/%
	@echo "model: $* (at most $(MODEL_SECONDS) s)"
	@log=$(MODEL_BUILD)/$*.log; \
	rm -f $$log $$log.part; \
	start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $< > $$log.part 2>&1; status=$$?; \
	end=$$(date +%s); \
	echo "wall seconds: $$((end - start)), exit status: $$status" >> $$log.part; \
	grep -A2 -E "^State Space Explored:" $$log.part | tail -n 1; \
	tail -n 1 $$log.part; \
	if [ $$status -eq 124 ]; then echo "model: $* ran out of time"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $$log.part; then echo "model: $* failed, see $$log.part"; exit 1; fi; \
	mv $$log.part $$log
