# Yalu-MBU build: RTL to placed database, sign-off and hand-off views.

BUILD_DIR ?= build/flow
# Thread counts are pinned, since a stage repeats exactly only at the same count
NUM_THREADS ?= 8
NUM_LANES ?= 8
SIGNOFF_CONFIG := signoff/yalu_mbu.toml
SIGNOFF_OUT := build/signoff

export BUILD_DIR NUM_THREADS NUM_LANES

.PHONY: all ci ci-function ci-flow ci-early signoff clean FORCE

all: place

include $(sort $(wildcard mk/*.mk))

# CONTINUOUS INTEGRATION
ci: ci-function ci-flow ci-early xcheck xcheck-bad check-floorplan check-floorplan-bad check-eco-patch check-eco-patch-bad check-v1-spacing-bad

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

ci-flow: gplace

ci-early: gplace
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/5_1_gplace.odb

clean:
	rm -rf $(BUILD_DIR) build/sim build/model $(SIGNOFF_OUT)

FORCE:
