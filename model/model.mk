# PROTOCOL MODELS

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODELS := coherence pipeline
MODEL_MUTANTS := $(basename $(notdir $(wildcard $(MODEL_DIR)/mutants/*.sed)))

RUMUR := rumur
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off
MODEL_CC := cc
MODEL_CFLAGS := -O2 -mcx16 -pthread

.PHONY: model model-mutants

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODELS)))

# A model passes only when its verifier exits cleanly, reports no error and
# hits every cover.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	timeout 300 $< > $@.part 2>&1
	grep -q 'No error found' $@.part
	! grep -q 'hit 0 times' $@.part
	mv $@.part $@
	grep -E 'cover|states, .* rules fired' $@

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# MUTANTS

# Each mutant removes one rule, and its model must then report an error.
model-mutants: $(addprefix $(MODEL_BUILD)/mutant_,$(addsuffix .log,$(MODEL_MUTANTS)))

$(MODEL_BUILD)/mutant_%.m: $(MODEL_DIR)/mutants/%.sed $(addprefix $(MODEL_DIR)/,$(addsuffix .m,$(MODELS))) | $(MODEL_BUILD)
	sed -f $< $(MODEL_DIR)/$(firstword $(subst _, ,$*)).m > $@
	! cmp -s $@ $(MODEL_DIR)/$(firstword $(subst _, ,$*)).m

$(MODEL_BUILD)/mutant_%.log: $(MODEL_BUILD)/mutant_%
	! timeout 300 $< > $@.part 2>&1
	grep -q 'error trace for the error' $@.part
	mv $@.part $@
	grep -m1 -E 'failed|violated|deadlock' $@

$(MODEL_BUILD)/mutant_%.c: $(MODEL_BUILD)/mutant_%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD):
	mkdir -p $@

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/% $(MODEL_BUILD)/mutant_%.m $(MODEL_BUILD)/mutant_%.c $(MODEL_BUILD)/mutant_%
