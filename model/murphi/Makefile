# ============================================================================
# Makefile : build and run the bank protocol models
# ============================================================================

BUILD   ?= ../../build/murphi
THREADS ?= 3
RUMUR   ?= rumur
CC      ?= gcc

MODELS  := bank_messages bank_pipeline

# Idle cycles repeat the same state, so only a state without any enabled
# rule counts as a deadlock. Liveness properties cover progress.
RUMUR_FLAGS := --threads $(THREADS) --pack-state off \
               --set-capacity 2000000000 --deadlock-detection stuck
CFLAGS      := -std=c11 -O2 -mcx16

.PHONY: all clean $(MODELS)

all: $(MODELS)

$(MODELS): %: $(BUILD)/%
	$(BUILD)/$* > $(BUILD)/$*.log 2>&1 || true
	@grep -A1 '^Status' $(BUILD)/$*.log
	@grep -A2 '^State Space' $(BUILD)/$*.log
	@grep -q 'No error found' $(BUILD)/$*.log || (echo "$*: FAIL, see $(BUILD)/$*.log"; exit 1)
	@echo "$*: PASS"

$(BUILD)/%: %.m
	mkdir -p $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) $< --output $(BUILD)/$*.c
	$(CC) $(CFLAGS) -o $@ $(BUILD)/$*.c -lpthread

clean:
	rm -rf $(BUILD)
