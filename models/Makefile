# ============================================================================
# Makefile
# Builds and runs the slot protocol models
# ============================================================================

RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 3
BUILD   ?= $(abspath ../build/model)

MODELS  := slot_message slot_pipeline
CFLAGS  := -std=c11 -O2 -mcx16

.PHONY: all run clean
.SECONDARY:

all: run

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Each verifier exits non-zero on a failed property or an unreached cover.
# A model that runs past five minutes is stopped and counts as failed.
run: $(addprefix $(BUILD)/,$(MODELS))
	@failed=0; \
	for model in $(MODELS); do \
	  start=$$(date +%s); \
	  if timeout 300 $(BUILD)/$$model > $(BUILD)/$$model.log 2>&1; then result=PASS; else result=FAIL; failed=1; fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(BUILD)/$$model.log); \
	  echo "$$model: $$result, $$states states, $$seconds s (log $(BUILD)/$$model.log)"; \
	  if [ $$result = FAIL ]; then grep -A2 'error trace for\|not hit' $(BUILD)/$$model.log | head -8; fi; \
	done; \
	exit $$failed

clean:
	rm -f $(addprefix $(BUILD)/,$(MODELS)) $(addsuffix .c,$(addprefix $(BUILD)/,$(MODELS))) $(addsuffix .log,$(addprefix $(BUILD)/,$(MODELS)))
