# ============================================================================
# Makefile : build and run the LCAS Murphi models
# ============================================================================

MODEL_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD     ?= $(MODEL_DIR)../../build/model
THREADS   ?= 4
LIMIT     ?= 300

RUMUR     := rumur --threads $(THREADS)
CC_MODEL  := gcc -O2 -mcx16

.PHONY: model
model: $(BUILD)/lcas_link.pass $(BUILD)/lcas_link_norepair.pass $(BUILD)/lcas_slot.pass

$(BUILD):
	mkdir -p $@

# Members that fail for good: the same model with repair turned off
$(BUILD)/lcas_link_norepair.m: $(MODEL_DIR)lcas_link.m | $(BUILD)
	sed 's/^  REPAIR   : true;/  REPAIR   : false;/' $< > $@
	grep -q 'REPAIR   : false;' $@

$(BUILD)/%.m: $(MODEL_DIR)%.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC_MODEL) -o $@ $< -lpthread

# A time-out, a crash or any error fails the target
$(BUILD)/%.pass: $(BUILD)/%.verifier
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	grep -A3 'State Space Explored' $(BUILD)/$*.log | tail -1
	touch $@
