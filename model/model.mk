# PROTOCOL MODELS

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODELS := coherence pipeline pipeline_revb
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
	timeout $(MODEL_TIMEOUT) $< > $@.part 2>&1
	grep -q 'No error found' $@.part
	! grep -q 'hit 0 times' $@.part
	mv $@.part $@
	grep -E 'cover|states, .* rules fired' $@

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# The revision B pipeline model is the pipeline model with the arbiter switched.
REVISION_B := s/^  REVISION: 0;/  REVISION: 1;/

$(MODEL_BUILD)/pipeline_revb.m: $(MODEL_DIR)/pipeline.m | $(MODEL_BUILD)
	sed '$(REVISION_B)' $< > $@
	! cmp -s $@ $<

$(MODEL_BUILD)/pipeline_revb.c: $(MODEL_BUILD)/pipeline_revb.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# The revision B model has twice the states of revision A and runs eight to nine minutes.
$(MODEL_BUILD)/pipeline_revb.log: MODEL_TIMEOUT := 900

# MUTANTS

# Each mutant removes one rule, and its model must then report an error. A
# mutant named pipeline_revb_* applies to the revision B pipeline model.
model-mutants: $(addprefix $(MODEL_BUILD)/mutant_,$(addsuffix .log,$(MODEL_MUTANTS)))

mutant_source = $(if $(filter pipeline_revb_%,$*),$(MODEL_BUILD)/pipeline_revb.m,$(MODEL_DIR)/$(firstword $(subst _, ,$*)).m)

$(MODEL_BUILD)/mutant_%.m: $(MODEL_DIR)/mutants/%.sed $(MODEL_DIR)/coherence.m $(MODEL_DIR)/pipeline.m $(MODEL_BUILD)/pipeline_revb.m | $(MODEL_BUILD)
	sed -f $< $(mutant_source) > $@
	! cmp -s $@ $(mutant_source)

$(MODEL_BUILD)/mutant_%.log: $(MODEL_BUILD)/mutant_%
	! timeout $(MODEL_TIMEOUT) $< > $@.part 2>&1
	grep -q 'error trace for the error' $@.part
	mv $@.part $@
	grep -m1 -E 'failed|violated|deadlock' $@

$(MODEL_BUILD)/mutant_pipeline_revb_%.log: MODEL_TIMEOUT := 900

$(MODEL_BUILD)/mutant_%.c: $(MODEL_BUILD)/mutant_%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD):
	mkdir -p $@

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/% $(MODEL_BUILD)/pipeline_revb.m $(MODEL_BUILD)/mutant_%.m $(MODEL_BUILD)/mutant_%.c $(MODEL_BUILD)/mutant_%
