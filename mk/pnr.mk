PNR_SETTINGS := flow/common.tcl flow/config.tcl
PNR_OPENROAD = openroad -exit -no_init -threads $(NUM_THREADS)
CHECK_ODB ?= $(BUILD_DIR)/5_1_gplace.odb
FLOORPLAN_BAD_DIR ?= $(BUILD_DIR)
FLOORPLAN_CHAINS ?= $(BUILD_DIR)/scan_chains.txt
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan_*.tcl))

.PHONY: floorplan scan pdn place gplace check-floorplan check-floorplan-bad

floorplan: $(BUILD_DIR)/2_floorplan.odb
scan: $(BUILD_DIR)/3_scan.odb
pdn: $(BUILD_DIR)/4_pdn.odb
gplace: $(BUILD_DIR)/5_1_gplace.odb
place: $(BUILD_DIR)/5_place.odb

# CONTENT HASHES
# A stage's hash file is rewritten only when the content of its scripts, settings,
# constraints, the previous stage's hash or the OpenROAD version changes, and its
# checkpoint depends on the hash file alone, so a touched file redoes nothing
define stage_hash
	@mkdir -p $(@D)
	@{ md5sum $(1); openroad -version; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD_DIR)/2_floorplan.hash: FORCE $(BUILD_DIR)/1_synth.hash | $(BUILD_DIR)/1_synth.v
	$(call stage_hash,flow/floorplan.tcl $(PNR_SETTINGS) $(BUILD_DIR)/1_synth.hash)

$(BUILD_DIR)/3_scan.hash: FORCE $(BUILD_DIR)/2_floorplan.hash | $(BUILD_DIR)/2_floorplan.odb
	$(call stage_hash,flow/scan_insert.tcl $(PNR_SETTINGS) $(BUILD_DIR)/2_floorplan.hash)

$(BUILD_DIR)/4_pdn.hash: FORCE $(BUILD_DIR)/3_scan.hash | $(BUILD_DIR)/3_scan.odb
	$(call stage_hash,flow/pdn.tcl $(PNR_SETTINGS) $(BUILD_DIR)/3_scan.hash)

$(BUILD_DIR)/5_1_gplace.hash: FORCE $(BUILD_DIR)/4_pdn.hash | $(BUILD_DIR)/4_pdn.odb
	$(call stage_hash,flow/place.tcl $(PNR_SETTINGS) constraints/func.sdc $(BUILD_DIR)/4_pdn.hash)

$(BUILD_DIR)/5_place.hash: FORCE $(BUILD_DIR)/5_1_gplace.hash | $(BUILD_DIR)/5_1_gplace.odb
	$(call stage_hash,flow/place.tcl $(wildcard flow/scan_stitch.tcl flow/scan_procs.tcl) $(PNR_SETTINGS) constraints/func.sdc $(BUILD_DIR)/5_1_gplace.hash)

# STAGES
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.hash
	$(PNR_OPENROAD) -log $(BUILD_DIR)/2_floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/3_scan.odb: $(BUILD_DIR)/3_scan.hash
	$(PNR_OPENROAD) -log $(BUILD_DIR)/3_scan.log flow/scan_insert.tcl

$(BUILD_DIR)/4_pdn.odb: $(BUILD_DIR)/4_pdn.hash
	$(PNR_OPENROAD) -log $(BUILD_DIR)/4_pdn.log flow/pdn.tcl

$(BUILD_DIR)/5_1_gplace.odb: $(BUILD_DIR)/5_1_gplace.hash
	PLACE_STEP=global $(PNR_OPENROAD) -log $(BUILD_DIR)/5_1_gplace.log flow/place.tcl

$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/5_place.hash
	PLACE_STEP=detail $(PNR_OPENROAD) -log $(BUILD_DIR)/5_place.log flow/place.tcl

# FLOORPLAN CHECK
check-floorplan: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) CHECK_CHAINS=$(FLOORPLAN_CHAINS) $(PNR_OPENROAD) scripts/check_floorplan.tcl

# Each case writes a spoiled copy of the checkpoint (and may write a spoiled chain
# list), and the check must then fail with the message on the case's 'expect:' line.
check-floorplan-bad: $(CHECK_ODB)
	@test -n "$(FLOORPLAN_CASES)" || { echo "check-floorplan-bad: no cases in tests/cases"; exit 1; }
	@mkdir -p $(FLOORPLAN_BAD_DIR)
	@for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case .tcl); \
	  bad=$(FLOORPLAN_BAD_DIR)/bad_$$name; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "$$name: no 'expect:' line"; exit 1; }; \
	  rm -f $$bad.odb $$bad.chains; \
	  CHECK_ODB=$(CHECK_ODB) BAD_PREFIX=$$bad $(PNR_OPENROAD) $$case > $$bad.apply.log 2>&1 \
	    || { echo "$$name: the case could not be applied, see $$bad.apply.log"; exit 1; }; \
	  chains=$$(test -f $$bad.chains && echo $$bad.chains || echo $(FLOORPLAN_CHAINS)); \
	  if CHECK_ODB=$$bad.odb CHECK_CHAINS=$$chains $(PNR_OPENROAD) scripts/check_floorplan.tcl > $$bad.log 2>&1; then \
	    echo "$$name: the check passed a bad floorplan, see $$bad.log"; exit 1; \
	  fi; \
	  grep -qF -- "$$expect" $$bad.log || { echo "$$name: the check failed without '$$expect', see $$bad.log"; exit 1; }; \
	  echo "$$name: the check failed as expected ($$expect)"; \
	done
