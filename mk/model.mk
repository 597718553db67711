# ---------------------------------------------------------------------------
# model.mk : Murphi protocol models checked with rumur
# ---------------------------------------------------------------------------

MODEL_DIR     := model/murphi
MODEL_BUILD   := build/model
RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  := -std=gnu11 -O2 -mcx16
MODEL_THREADS := 4
MODEL_SET     := -s 536870912

MODEL_RUNS := fill_link \
              slice_one_bank \
              slice_two_bank \
              slice_one_bank_live \
              slice_two_bank_live

# ===========================================================================
# Model variants
# ===========================================================================

# Each slice run is the same model with some constants replaced.
model_const = -e 's/^\(  $(1) *:\).*;/\1 $(2);/'

MODEL_CONST_slice_one_bank      := $(call model_const,SECOND_BANK,false)
MODEL_CONST_slice_two_bank      := $(call model_const,SECOND_BANK,true)
MODEL_CONST_slice_one_bank_live := $(call model_const,SECOND_BANK,false) \
                                   $(call model_const,TOTAL,3) \
                                   $(call model_const,LIVE_CHECK,true)
MODEL_CONST_slice_two_bank_live := $(call model_const,SECOND_BANK,true) \
                                   $(call model_const,TOTAL,3) \
                                   $(call model_const,LIVE_CHECK,true)

# The slice model proves deadlock freedom through its liveness property.
# Its idle cycles would otherwise count as stuttering.
MODEL_FLAGS_fill_link           :=
MODEL_FLAGS_slice_one_bank      := --deadlock-detection off
MODEL_FLAGS_slice_two_bank      := --deadlock-detection off
MODEL_FLAGS_slice_one_bank_live := --deadlock-detection off
MODEL_FLAGS_slice_two_bank_live := --deadlock-detection off

# ===========================================================================
# Targets
# ===========================================================================

.PHONY: model model-clean

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass)
	@for run in $(MODEL_RUNS); do \
	  printf '%-22s %s\n' $$run "$$(grep -h 'rules fired in' $(MODEL_BUILD)/$$run.log | sed 's/^[[:space:]]*//')"; \
	done

model-clean:
	rm -rf $(MODEL_BUILD)

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/fill_link.m: $(MODEL_DIR)/fill_link.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/slice_%.m: $(MODEL_DIR)/slice_pipeline.m | $(MODEL_BUILD)
	sed $(MODEL_CONST_slice_$*) $< > $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) $(MODEL_SET) $(MODEL_FLAGS_$*) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	./$< > $(MODEL_BUILD)/$*.log 2>&1 || \
	  { sed -n '/error trace for/,+3p' $(MODEL_BUILD)/$*.log; echo "model $* failed, see $(MODEL_BUILD)/$*.log"; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	touch $@

# Runs go one at a time so that no more than MODEL_THREADS cores are taken.
$(MODEL_BUILD)/slice_one_bank.pass:      | $(MODEL_BUILD)/fill_link.pass
$(MODEL_BUILD)/slice_two_bank.pass:      | $(MODEL_BUILD)/slice_one_bank.pass
$(MODEL_BUILD)/slice_one_bank_live.pass: | $(MODEL_BUILD)/slice_two_bank.pass
$(MODEL_BUILD)/slice_two_bank_live.pass: | $(MODEL_BUILD)/slice_one_bank_live.pass

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/slice_%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier
