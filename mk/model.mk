# MURPHI MODELS
MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MODEL_SOURCE_DIR := $(MODEL_ROOT)/model/murphi
MODEL_BUILD_DIR := $(MODEL_ROOT)/build/model
MODEL_NAMES := bank_pipeline bank_messages bank_messages_pair bank_pipeline_wait \
               bank_pipeline_unfair
MODEL_LOGS := $(MODEL_NAMES:%=$(MODEL_BUILD_DIR)/%.log)

# A run may take five minutes with generation and compilation, so the verifier
# gets 280 s. The memory limit keeps a run that grows out of bounds from
# crowding other jobs, because rumur has no option to cap its state set.
MODEL_SECONDS := 280
MODEL_MEMORY_KB := 3000000
MODEL_RUN = ulimit -v $(MODEL_MEMORY_KB); timeout $(MODEL_SECONDS) $< > $@.part 2>&1

.PHONY: model
model: $(MODEL_LOGS)

# RUN COPIES
# Each run checks a copy of a model with some constants set by sed. A grep after
# the sed stops the run when a constant or section was not found.

# The duplicate run leaves the entries that leave the bank to the wait runs, which
# check them without duplicates. Kept beside the window tick, they take this run
# past 280 s.
$(MODEL_BUILD_DIR)/bank_pipeline.m: $(MODEL_SOURCE_DIR)/bank_pipeline.m
	mkdir -p $(@D)
	grep -q '^  -- ENTRY CASES$$' $<
	sed -e 's/^  ENTRIES: true;/  ENTRIES: false;/' \
	    -e '/^  -- ENTRY CASES$$/,/^  -- DUPLICATE CASES$$/{/^  -- DUPLICATE CASES$$/!d}' $< > $@
	grep -q '^  ENTRIES: false;' $@ && ! grep -q 'ENTRY CASES' $@ \
	  && grep -q '^  -- DUPLICATE CASES$$' $@

# The wait runs have no duplicates, which only remove appends, and so lose the
# covers that need one. With them the wait run passes 280 s.
PIPELINE_NO_DUPLICATES = -e 's/^  DUPLICATES: true;/  DUPLICATES: false;/' \
	-e '/^  -- DUPLICATE CASES$$/,/^  -- SLOT TABLE$$/{/^  -- SLOT TABLE$$/!d}'
PIPELINE_NO_DUPLICATES_CHECK = grep -q '^  DUPLICATES: false;' $@ && ! grep -q 'DUPLICATE CASES' $@ \
	&& grep -q '^  -- SLOT TABLE$$' $@

$(MODEL_BUILD_DIR)/bank_pipeline_wait.m: $(MODEL_SOURCE_DIR)/bank_pipeline.m
	mkdir -p $(@D)
	sed -e 's/^  WAIT_CHECK: false;/  WAIT_CHECK: true;/' $(PIPELINE_NO_DUPLICATES) $< > $@
	grep -q '^  WAIT_CHECK: true;' $@
	$(PIPELINE_NO_DUPLICATES_CHECK)

# The offer rule before finding 5, fair only when no slot is urgent
$(MODEL_BUILD_DIR)/bank_pipeline_unfair.m: $(MODEL_SOURCE_DIR)/bank_pipeline.m
	mkdir -p $(@D)
	sed -e 's/^  WAIT_CHECK: false;/  WAIT_CHECK: true;/' $(PIPELINE_NO_DUPLICATES) \
	    -e 's/^  fair_offer := priority_run = PRIORITY_RUN | !any_urgent;/  fair_offer := !any_urgent;/' \
	    -e 's/^    priority_run := priority_run + 1;/    priority_run := 0;/' $< > $@
	grep -q '^  WAIT_CHECK: true;' $@
	$(PIPELINE_NO_DUPLICATES_CHECK)
	grep -q '^  fair_offer := !any_urgent;' $@
	! grep -q 'priority_run := priority_run + 1;' $@

$(MODEL_BUILD_DIR)/bank_messages.m: $(MODEL_SOURCE_DIR)/bank_messages.m
	mkdir -p $(@D)
	grep -q '^-- PAIR RUN CASES$$' $<
	sed '/^-- PAIR RUN CASES$$/,$$d' $< > $@

# With one slot both kinds of offer pick that slot, so PRIORITY_RUN of 0 (every
# offer fair) only removes the count. Output waits are left to the
# bank_messages run, because with them this run comes close to the time limit.
$(MODEL_BUILD_DIR)/bank_messages_pair.m: $(MODEL_SOURCE_DIR)/bank_messages.m
	mkdir -p $(@D)
	sed -e 's/^  NUM_SLOTS: 2; /  NUM_SLOTS: 1; /' \
	    -e 's/^  PRIORITY_RUN: 3; /  PRIORITY_RUN: 0; /' \
	    -e 's/^  READ_HOLD: false; /  READ_HOLD: true; /' \
	    -e 's/^  OTHER_BANK: false; /  OTHER_BANK: true; /' \
	    -e 's/^  OUTPUT_WAIT: true; /  OUTPUT_WAIT: false; /' $< > $@
	grep -q '^  NUM_SLOTS: 1; ' $@
	grep -q '^  PRIORITY_RUN: 0; ' $@
	grep -q '^  READ_HOLD: true; ' $@
	grep -q '^  OTHER_BANK: true; ' $@
	grep -q '^  OUTPUT_WAIT: false; ' $@

# VERIFIERS
$(MODEL_BUILD_DIR)/%.c: $(MODEL_BUILD_DIR)/%.m
	@command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	rumur --threads 2 --output $@ $<

$(MODEL_BUILD_DIR)/%.verifier: $(MODEL_BUILD_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD_DIR)/%.log: $(MODEL_BUILD_DIR)/%.verifier
	$(MODEL_RUN) || { tail -n 40 $@.part; echo "$* failed or ran past $(MODEL_SECONDS) s"; exit 1; }
	mv $@.part $@
	@grep -E "No error found|states, .* rules fired" $@

# This run passes only when the verifier reports the wait bound
$(MODEL_BUILD_DIR)/bank_pipeline_unfair.log: $(MODEL_BUILD_DIR)/bank_pipeline_unfair.verifier
	$(MODEL_RUN); status=$$?; \
	  [ $$status -eq 1 ] && grep -q "sealed batch waited through more offers" $@.part \
	  || { tail -n 40 $@.part; echo "bank_pipeline_unfair did not report the wait bound"; exit 1; }
	mv $@.part $@
	@grep -E "sealed batch waited|states, .* rules fired" $@

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD_DIR)/%.m) $(MODEL_NAMES:%=$(MODEL_BUILD_DIR)/%.c) \
            $(MODEL_NAMES:%=$(MODEL_BUILD_DIR)/%.verifier)
