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
              slice_two_bank_live \
              slice_stream \
              return_path \
              return_path_wide \
              return_path_deep \
              return_delay

# Each of these must fail, with the message given below.
MODEL_BAD_RUNS := slice_stream_no_drain_first \
                  return_path_naive \
                  return_path_naive_pick \
                  return_path_naive_cancel \
                  return_path_no_chain_valid \
                  return_delay_leave_out \
                  return_delay_round_robin

# ===========================================================================
# Model variants
# ===========================================================================

# Each run is its model with some constants replaced.
model_const = -e 's/^\(  $(1) *:\).*;/\1 $(2);/'

MODEL_CONST_slice_one_bank      := $(call model_const,SECOND_BANK,false)
MODEL_CONST_slice_two_bank      := $(call model_const,SECOND_BANK,true)
MODEL_CONST_slice_one_bank_live := $(call model_const,SECOND_BANK,false) \
                                   $(call model_const,TOTAL,3) \
                                   $(call model_const,LIVE_CHECK,true)
MODEL_CONST_slice_two_bank_live := $(call model_const,SECOND_BANK,true) \
                                   $(call model_const,TOTAL,3) \
                                   $(call model_const,LIVE_CHECK,true)

# Tx writes A in every cycle it can and never stops, beside three requests
# of rx. The third input queue entry keeps a tx candidate in S1 in every
# cycle, which two entries do not.
MODEL_CONST_slice_stream        := $(call model_const,SECOND_BANK,false) \
                                   $(call model_const,LINES,3) \
                                   $(call model_const,QUEUE_DEPTH,3) \
                                   $(call model_const,TOTAL,3) \
                                   $(call model_const,STREAM,true) \
                                   $(call model_const,LIVE_CHECK,true)
MODEL_CONST_slice_stream_no_drain_first := $(MODEL_CONST_slice_stream) \
                                           $(call model_const,DRAIN_FIRST,false)

MODEL_CONST_return_path                   := $(call model_const,LIVE_CHECK,true)
MODEL_CONST_return_path_wide              := $(call model_const,TAGS,6) \
                                             $(call model_const,TOTAL,7)
MODEL_CONST_return_path_deep              := $(call model_const,TAGS,8) \
                                             $(call model_const,TOTAL,9) \
                                             $(call model_const,MISSES,false) \
                                             $(call model_const,LIVE_CHECK,true)
MODEL_CONST_return_path_naive             := $(call model_const,PICK_RULE,1) \
                                             $(call model_const,NAIVE_CANCEL,true)
MODEL_CONST_return_path_naive_pick        := $(call model_const,PICK_RULE,1)
MODEL_CONST_return_path_naive_cancel      := $(call model_const,NAIVE_CANCEL,true)
MODEL_CONST_return_path_no_chain_valid    := $(call model_const,CHAIN_VALID,false)

MODEL_CONST_return_delay                  := $(call model_const,TOTAL,7)
MODEL_CONST_return_delay_leave_out        := $(call model_const,PICK_RULE,0)
MODEL_CONST_return_delay_round_robin      := $(call model_const,ROUND_ROBIN,true)

# The slice and return models prove deadlock freedom through a liveness
# property or a drained end state. Their idle cycles would otherwise count
# as stuttering.
MODEL_FLAGS_fill_link           :=
MODEL_FLAGS_slice_one_bank      := --deadlock-detection off
MODEL_FLAGS_slice_two_bank      := --deadlock-detection off
MODEL_FLAGS_slice_one_bank_live := --deadlock-detection off
MODEL_FLAGS_slice_two_bank_live := --deadlock-detection off
MODEL_FLAGS_slice_stream        := --deadlock-detection off
MODEL_FLAGS_slice_stream_no_drain_first := --deadlock-detection off

MODEL_FLAGS_return_path                   := --deadlock-detection off
MODEL_FLAGS_return_path_wide              := --deadlock-detection off
MODEL_FLAGS_return_path_deep              := --deadlock-detection off
MODEL_FLAGS_return_delay                  := --deadlock-detection off
MODEL_FLAGS_return_path_naive             := --deadlock-detection off
MODEL_FLAGS_return_path_naive_pick        := --deadlock-detection off
MODEL_FLAGS_return_path_naive_cancel      := --deadlock-detection off
MODEL_FLAGS_return_path_no_chain_valid    := --deadlock-detection off
MODEL_FLAGS_return_delay_leave_out        := --deadlock-detection off
MODEL_FLAGS_return_delay_round_robin      := --deadlock-detection off

# A failing run takes one thread, so that its trace is the shortest and the
# same in every run.
MODEL_THREADS_slice_stream_no_drain_first := 1
MODEL_THREADS_return_path_naive          := 1
MODEL_THREADS_return_path_naive_pick     := 1
MODEL_THREADS_return_path_naive_cancel   := 1
MODEL_THREADS_return_path_no_chain_valid := 1
MODEL_THREADS_return_delay_leave_out     := 1
MODEL_THREADS_return_delay_round_robin   := 1

MODEL_EXPECT_slice_stream_no_drain_first := liveness property "pipeline drains" violated
MODEL_EXPECT_return_path_naive          := arbiter count
MODEL_EXPECT_return_path_naive_pick     := arbiter count
MODEL_EXPECT_return_path_naive_cancel   := arbiter count
MODEL_EXPECT_return_path_no_chain_valid := return register loaded an empty chain
MODEL_EXPECT_return_delay_leave_out     := held read delays the engine
MODEL_EXPECT_return_delay_round_robin   := held read delays the engine

# ===========================================================================
# Targets
# ===========================================================================

.PHONY: model model-bad model-clean

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass)
	@for run in $(MODEL_RUNS); do \
	  printf '%-30s %s\n' $$run "$$(grep -h 'rules fired in' $(MODEL_BUILD)/$$run.log | sed 's/^[[:space:]]*//')"; \
	done

model-bad: $(MODEL_BAD_RUNS:%=$(MODEL_BUILD)/%.fail)
	@for run in $(MODEL_BAD_RUNS); do \
	  printf '%-30s %s\n' $$run "$$(sed -n -e '/error trace for/{n;n;p}' -e '/liveness property/p' $(MODEL_BUILD)/$$run.log | sed 's/^[[:space:]]*//')"; \
	done

model-clean:
	rm -rf $(MODEL_BUILD)

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/fill_link.m: $(MODEL_DIR)/fill_link.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/slice_%.m: $(MODEL_DIR)/slice_pipeline.m | $(MODEL_BUILD)
	sed $(MODEL_CONST_slice_$*) $< > $@

$(MODEL_BUILD)/return_path.m: $(MODEL_DIR)/return_path.m | $(MODEL_BUILD)
	sed $(MODEL_CONST_return_path) $< > $@

$(MODEL_BUILD)/return_path%.m: $(MODEL_DIR)/return_path.m | $(MODEL_BUILD)
	sed $(MODEL_CONST_return_path$*) $< > $@

$(MODEL_BUILD)/return_delay.m: $(MODEL_DIR)/return_delay.m | $(MODEL_BUILD)
	sed $(MODEL_CONST_return_delay) $< > $@

$(MODEL_BUILD)/return_delay%.m: $(MODEL_DIR)/return_delay.m | $(MODEL_BUILD)
	sed $(MODEL_CONST_return_delay$*) $< > $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --quiet --threads $(or $(MODEL_THREADS_$*),$(MODEL_THREADS)) $(MODEL_SET) $(MODEL_FLAGS_$*) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	$(abspath $<) > $(MODEL_BUILD)/$*.log 2>&1 || \
	  { sed -n -e '/error trace for/,+3p' -e '/liveness property/p' $(MODEL_BUILD)/$*.log; echo "model $* failed, see $(MODEL_BUILD)/$*.log"; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	touch $@

$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.verifier
	rm -f $@
	! $(abspath $<) > $(MODEL_BUILD)/$*.log 2>&1
	grep -q '$(MODEL_EXPECT_$*)' $(MODEL_BUILD)/$*.log || \
	  { echo "model $* did not fail as expected, see $(MODEL_BUILD)/$*.log"; exit 1; }
	touch $@

# Runs go one at a time so that no more than MODEL_THREADS cores are taken.
$(MODEL_BUILD)/slice_one_bank.pass:      | $(MODEL_BUILD)/fill_link.pass
$(MODEL_BUILD)/slice_two_bank.pass:      | $(MODEL_BUILD)/slice_one_bank.pass
$(MODEL_BUILD)/slice_one_bank_live.pass: | $(MODEL_BUILD)/slice_two_bank.pass
$(MODEL_BUILD)/slice_two_bank_live.pass: | $(MODEL_BUILD)/slice_one_bank_live.pass
$(MODEL_BUILD)/slice_stream.pass:        | $(MODEL_BUILD)/slice_two_bank_live.pass
$(MODEL_BUILD)/return_path.pass:                   | $(MODEL_BUILD)/slice_stream.pass
$(MODEL_BUILD)/return_path_wide.pass:              | $(MODEL_BUILD)/return_path.pass
$(MODEL_BUILD)/return_path_deep.pass:              | $(MODEL_BUILD)/return_path_wide.pass
$(MODEL_BUILD)/return_delay.pass:                  | $(MODEL_BUILD)/return_path_deep.pass

$(MODEL_BUILD)/return_path_naive.fail:          | $(MODEL_BUILD)/slice_stream_no_drain_first.fail
$(MODEL_BUILD)/return_path_naive_pick.fail:     | $(MODEL_BUILD)/return_path_naive.fail
$(MODEL_BUILD)/return_path_naive_cancel.fail:   | $(MODEL_BUILD)/return_path_naive_pick.fail
$(MODEL_BUILD)/return_path_no_chain_valid.fail: | $(MODEL_BUILD)/return_path_naive_cancel.fail
$(MODEL_BUILD)/return_delay_leave_out.fail:     | $(MODEL_BUILD)/return_path_no_chain_valid.fail
$(MODEL_BUILD)/return_delay_round_robin.fail:   | $(MODEL_BUILD)/return_delay_leave_out.fail

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/slice_%.m $(MODEL_BUILD)/return_path%.m \
           $(MODEL_BUILD)/return_delay%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier
