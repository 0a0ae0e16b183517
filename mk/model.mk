# MURPHI MODELS
MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MODEL_SOURCE_DIR := $(MODEL_ROOT)/model/murphi
MODEL_BUILD_DIR := $(MODEL_ROOT)/build/model
MODEL_NAMES := bank_messages bank_pipeline
MODEL_LOGS := $(MODEL_NAMES:%=$(MODEL_BUILD_DIR)/%.log)

.PHONY: model
model: $(MODEL_LOGS)

$(MODEL_BUILD_DIR)/%.c: $(MODEL_SOURCE_DIR)/%.m
	@command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD_DIR)
	rumur --threads 2 --output $@ $<

$(MODEL_BUILD_DIR)/%.verifier: $(MODEL_BUILD_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD_DIR)/%.log: $(MODEL_BUILD_DIR)/%.verifier
	$< > $@.part 2>&1 || { tail -n 40 $@.part; exit 1; }
	mv $@.part $@
	@grep -E "No error found|states, .* rules fired" $@

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD_DIR)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD_DIR)/%.verifier)
