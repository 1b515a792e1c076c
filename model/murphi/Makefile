BUILD := $(abspath ../../build/model)
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
RUMUR_FLAGS := --threads $(THREADS) --pack-state off --colour off
MODELS := slot_lifecycle merge_pipeline

# one switch at a time back to the rule as first written, each must fail
VARIANTS := slot_lifecycle.GUARD_LANDING slot_lifecycle.MEMBER_MARK_BOUND \
	slot_lifecycle.RESYNC_DROPS_COMPLETE merge_pipeline.LANDING_HANDOVER \
	merge_pipeline.COMPLETE_HELD merge_pipeline.RESYNC_FENCE merge_pipeline.CLAIM_ONCE

.PHONY: all clean counterexamples
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD) $(BUILD)/variants:
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%.bin
	@echo "checking $*"
	@if $< > $@.run 2>&1; then mv $@.run $@; tail -4 $@; \
	else tail -60 $@.run; echo "$* FAILED"; exit 1; fi

counterexamples: | $(BUILD)/variants
	@for v in $(VARIANTS); do \
	  model=$${v%%.*}; switch=$${v#*.}; out=$(BUILD)/variants/$$model.$$switch; \
	  sed "s/^\(  $$switch: \)1;/\10;/" $$model.m > $$out.m || exit 1; \
	  grep -q "^  $$switch: 0;" $$out.m || { echo "$$switch not found"; exit 1; }; \
	  $(RUMUR) $(RUMUR_FLAGS) --symmetry-reduction off --output $$out.c $$out.m || exit 1; \
	  $(CC) -O2 -mcx16 -o $$out.bin $$out.c -lpthread || exit 1; \
	  if $$out.bin > $$out.log 2>&1; then echo "$$switch = 0 passed, expected a counterexample"; exit 1; fi; \
	  echo "$$switch = 0: $$(grep -m1 -E 'Assertion failed|invariant .* failed' $$out.log | sed 's/^[[:space:]]*//')"; \
	done

clean:
	rm -rf $(BUILD)
