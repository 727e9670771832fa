# Protocol model check

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 2
MODEL_DIR := model/murphi
MODEL_BUILD := build/model

# Runs that must pass
MODEL_PASS_RUNS := engine_protocol engine_protocol_reset slice_receive

engine_protocol.source := engine_protocol
engine_protocol.switches :=
engine_protocol_reset.source := engine_protocol
engine_protocol_reset.switches := CORE_RESET=true
slice_receive.source := slice_receive
slice_receive.switches :=

# Runs with one rule undone, each must fail on its own assertion
MODEL_FAIL_RUNS := engine_protocol_old_start engine_protocol_gather_per_bit \
  engine_protocol_start_mask engine_protocol_drop_credits engine_protocol_no_quiet \
  slice_receive_no_duplicate_check

engine_protocol_old_start.source := engine_protocol
engine_protocol_old_start.switches := OLD_START_RULE=true
engine_protocol_old_start.expect := credit banked for another operation
engine_protocol_gather_per_bit.source := engine_protocol
engine_protocol_gather_per_bit.switches := ONE_GATHER_PER_MASK_BIT=false
engine_protocol_gather_per_bit.expect := gather work without a credit
engine_protocol_start_mask.source := engine_protocol
engine_protocol_start_mask.switches := START_WAITS_FOR_MASK=false
engine_protocol_start_mask.expect := gather work without a credit
engine_protocol_drop_credits.source := engine_protocol
engine_protocol_drop_credits.switches := HOLD_CREDITS_BEFORE_START=false
engine_protocol_drop_credits.expect := credit of a coming operation dropped
engine_protocol_no_quiet.source := engine_protocol
engine_protocol_no_quiet.switches := CORE_RESET=true RELEASE_AFTER_QUIET=false
engine_protocol_no_quiet.expect := credit banked for another operation
slice_receive_no_duplicate_check.source := slice_receive
slice_receive_no_duplicate_check.switches := DUPLICATE_CHECK=false
slice_receive_no_duplicate_check.expect := arrival bit set twice

.PHONY: model model-pass model-fail model-force

model: model-pass model-fail
	@echo "model: all runs done as expected"

model-pass: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODEL_PASS_RUNS)))

model-fail: $(addprefix $(MODEL_BUILD)/,$(addsuffix .fail,$(MODEL_FAIL_RUNS)))

# Every call of make model regenerates, compiles and reruns every run
model-force:

# Set the run's switches in a copy of the model
# A switch that matches no constant stops the run, so a renamed switch cannot pass silently.
define model_source
$(MODEL_BUILD)/$(1).m: $(MODEL_DIR)/$($(1).source).m model-force
	@mkdir -p $(MODEL_BUILD)
	@echo "model: $(1): writing model with $(if $($(1).switches),$($(1).switches),default switches)"
	@cp $$< $$@.tmp
	@for switch in $($(1).switches); do \
	  name=$$$${switch%%=*}; value=$$$${switch#*=}; \
	  grep -q "^  $$$$name: " $$@.tmp || { echo "model: $(1): no switch $$$$name"; exit 1; }; \
	  sed -i "s/^\(  $$$$name: \).*;/\1$$$$value;/" $$@.tmp; \
	done
	@mv $$@.tmp $$@
endef

# Generate and compile the verifier
define model_verifier
$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).m
	@echo "model: $(1): rumur"
	@$(RUMUR) --quiet --deadlock-detection stuck --threads $(2) --output $$@.c $$<
	@echo "model: $(1): compiling"
	@$(MODEL_CC) -O2 -mcx16 -o $$@ $$@.c -lpthread
endef

# Run a model that must pass
define model_pass
$(MODEL_BUILD)/$(1).pass: $(MODEL_BUILD)/$(1)
	@echo "model: $(1): checking"
	@rm -f $$@
	@start=$$$$(date +%s); \
	if ./$$< > $$<.log 2>&1 && grep -q "No error found" $$<.log; then \
	  end=$$$$(date +%s); \
	  echo "model: $(1): PASS, $$$$(grep -E 'states, .* rules fired' $$<.log | sed 's/^[[:space:]]*//') (wall $$$$((end - start)) s)"; \
	  touch $$@; \
	else \
	  echo "model: $(1): FAIL, see $$<.log"; \
	  grep -E "Assertion failed|invariant .* failed|violated|deadlock" $$<.log | head -3; \
	  exit 1; \
	fi
endef

# Run a model with an undone rule, which must fail on the expected assertion
define model_fail
$(MODEL_BUILD)/$(1).fail: $(MODEL_BUILD)/$(1)
	@echo "model: $(1): checking that the undone rule is caught"
	@rm -f $$@
	@if ./$$< > $$<.log 2>&1; then \
	  echo "model: $(1): FAIL, no error found"; exit 1; \
	elif grep -q "$($(1).expect)" $$<.log; then \
	  echo "model: $(1): caught as expected ($($(1).expect)), trace of $$$$(grep -c '^Rule ' $$<.log) steps"; \
	  touch $$@; \
	else \
	  echo "model: $(1): FAIL, wrong or no counterexample, see $$<.log"; exit 1; \
	fi
endef

$(foreach run,$(MODEL_PASS_RUNS),$(eval $(call model_source,$(run))))
$(foreach run,$(MODEL_PASS_RUNS),$(eval $(call model_verifier,$(run),$(MODEL_THREADS))))
$(foreach run,$(MODEL_PASS_RUNS),$(eval $(call model_pass,$(run))))

# One thread keeps the shortest counterexample the same from run to run
$(foreach run,$(MODEL_FAIL_RUNS),$(eval $(call model_source,$(run))))
$(foreach run,$(MODEL_FAIL_RUNS),$(eval $(call model_verifier,$(run),1)))
$(foreach run,$(MODEL_FAIL_RUNS),$(eval $(call model_fail,$(run))))
