# MURPHI MODELS
MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MODEL_SOURCE_DIR := $(MODEL_ROOT)/model/murphi
MODEL_BUILD_DIR := $(MODEL_ROOT)/build/model
MODEL_NAMES := bank_pipeline bank_messages bank_messages_pair bank_pipeline_wait
MODEL_LOGS := $(MODEL_NAMES:%=$(MODEL_BUILD_DIR)/%.log)

.PHONY: model
model: $(MODEL_LOGS)

# RUN COPIES
# Each run checks a copy of a model with some constants set by sed. A grep after
# the sed stops the run when a constant or section was not found.
$(MODEL_BUILD_DIR)/bank_pipeline.m: $(MODEL_SOURCE_DIR)/bank_pipeline.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD_DIR)/bank_pipeline_wait.m: $(MODEL_SOURCE_DIR)/bank_pipeline.m
	mkdir -p $(@D)
	sed 's/^  WAIT_CHECK: false;/  WAIT_CHECK: true;/' $< > $@
	grep -q '^  WAIT_CHECK: true;' $@

$(MODEL_BUILD_DIR)/bank_messages.m: $(MODEL_SOURCE_DIR)/bank_messages.m
	mkdir -p $(@D)
	grep -q '^-- PAIR RUN CASES$$' $<
	sed '/^-- PAIR RUN CASES$$/,$$d' $< > $@

$(MODEL_BUILD_DIR)/bank_messages_pair.m: $(MODEL_SOURCE_DIR)/bank_messages.m
	mkdir -p $(@D)
	sed -e 's/^  APPEND_SLOTS: NUM_SLOTS; /  APPEND_SLOTS: 1; /' \
	    -e 's/^  READ_HOLD: false; /  READ_HOLD: true; /' \
	    -e 's/^  OTHER_BANK: false; /  OTHER_BANK: true; /' $< > $@
	grep -q '^  APPEND_SLOTS: 1; ' $@
	grep -q '^  READ_HOLD: true; ' $@
	grep -q '^  OTHER_BANK: true; ' $@

# VERIFIERS
$(MODEL_BUILD_DIR)/%.c: $(MODEL_BUILD_DIR)/%.m
	@command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	rumur --threads 2 --output $@ $<

$(MODEL_BUILD_DIR)/%.verifier: $(MODEL_BUILD_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD_DIR)/%.log: $(MODEL_BUILD_DIR)/%.verifier
	$< > $@.part 2>&1 || { tail -n 40 $@.part; exit 1; }
	mv $@.part $@
	@grep -E "No error found|states, .* rules fired" $@

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD_DIR)/%.m) $(MODEL_NAMES:%=$(MODEL_BUILD_DIR)/%.c) \
            $(MODEL_NAMES:%=$(MODEL_BUILD_DIR)/%.verifier)
