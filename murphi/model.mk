MODEL_GOAL := $(.DEFAULT_GOAL)
MODEL_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := $(abspath $(MODEL_SOURCE)/../build/murphi)
MODEL_THREADS ?= 4
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS := -O2 -mcx16
RUMUR_FLAGS := --deadlock-detection stuck --colour off

MODELS := config_epoch walker_pipeline

.PHONY: model model-spacing model-faults

# PROTOCOL MODELS
$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --threads $(MODEL_THREADS) --output $@ $<

.PRECIOUS: $(MODEL_BUILD)/%.c

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

model: $(MODELS:%=$(MODEL_BUILD)/%.bin)
	@for name in $(MODELS); do \
	  echo "model $$name"; \
	  $(MODEL_BUILD)/$$name.bin > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E 'cover|error|failed|violated|states,' $(MODEL_BUILD)/$$name.log; \
	  if [ $$status -ne 0 ]; then echo "model $$name FAILED, see $(MODEL_BUILD)/$$name.log"; exit 1; fi; \
	done

# SEEDED FAULTS
# Each run rebuilds a model with some constants changed and passes only when
# the verifier fails with the expected message. One thread keeps the search
# order, and so the counterexample that is reported, the same in every run.
# Arguments: model, run name, NAME=VALUE settings, expected message.
define model_fault
	@mkdir -p $(MODEL_BUILD)
	sed $(foreach setting,$(3),-e 's/^\(  $(word 1,$(subst =, ,$(setting))):\) [^;]*;/\1 $(word 2,$(subst =, ,$(setting)));/') \
	  $(MODEL_SOURCE)/$(1).m > $(MODEL_BUILD)/$(2).m
	$(foreach setting,$(3),grep -q '^  $(word 1,$(subst =, ,$(setting))): $(word 2,$(subst =, ,$(setting)));' $(MODEL_BUILD)/$(2).m &&) true
	$(RUMUR) $(RUMUR_FLAGS) --threads 1 --output $(MODEL_BUILD)/$(2).c $(MODEL_BUILD)/$(2).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(2).bin $(MODEL_BUILD)/$(2).c -lpthread
	@if $(MODEL_BUILD)/$(2).bin > $(MODEL_BUILD)/$(2).log 2>&1; then \
	  echo 'fault $(2) PASSED but must fail'; exit 1; fi
	@grep -F '$(4)' $(MODEL_BUILD)/$(2).log > /dev/null || \
	  { echo 'fault $(2) failed without the message: $(4)'; exit 1; }
	@echo 'fault $(2) fails as expected: $(4)'
endef

model-spacing:
	$(call model_fault,walker_pipeline,walker_spacing_two,RULE_WRITE_SPACING=2 RULE_WRITE_BURST=true,invariant "no rule write is lost" failed)

model-faults: model-spacing
	$(call model_fault,walker_pipeline,walker_spacing_three,RULE_WRITE_SPACING=3,rule write meets the write-back of the previous one at the rule port)
	$(call model_fault,walker_pipeline,walker_no_gap,RULE_WRITE_NEEDS_GAP=false,rule read-back returns a later rule write)
	$(call model_fault,walker_pipeline,walker_issue_first,NODE_WRITE_FIRST=false,key reads a node before an earlier node write has landed)
	$(call model_fault,config_epoch,epoch_reads_counted,COUNT_READS=true,deadlock)
	$(call model_fault,config_epoch,epoch_narrow_counter,COUNTER_BITS=2,in-flight counter wraps)
	$(call model_fault,config_epoch,epoch_decrement_at_arrival,DECREMENT_AT_ARRIVAL=true,waiting write released while a result of the previous epoch is ahead of the tx register)
	$(call model_fault,config_epoch,epoch_early_swap,HOST_SWAPS_EARLY=true,lookup mixes two trees)
	$(call model_fault,config_epoch,epoch_write_at_low_flit,WRITE_AT_LOW_FLIT=true,read does not return the last write before it)

# Keep the default goal of the including makefile.
.DEFAULT_GOAL := $(MODEL_GOAL)
