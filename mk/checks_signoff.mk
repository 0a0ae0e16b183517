CHECKS_DIR := $(BUILD_DIR)/checks
FINAL_ODB ?= $(BUILD_DIR)/6_final.odb
SCAN_ODB ?= $(BUILD_DIR)/5_place.odb
SCAN_CHAINS ?= $(BUILD_DIR)/scan_chains.txt
CHANNEL_ODB ?= $(BUILD_DIR)/6_2_groute.odb
VT_ODB ?= $(FINAL_ODB)
CLOCK_ODB ?= $(FINAL_ODB)
V1_GDS ?= $(BUILD_DIR)/6_final.gds
PROJECT_CHECKS := check-floorplan check-floorplan-bad xcheck xcheck-bad check-scan check-scan-bad \
                  check-channels check-channels-bad check-vt check-vt-bad check-clock check-clock-bad \
                  check-eco-patch check-eco-patch-bad check-v1-spacing check-v1-spacing-bad
# The ECO revision's own
ECO_PROJECT_CHECKS := check-small-rate check-small-rate-bad

.PHONY: check-scan check-scan-bad check-channels check-channels-bad check-vt check-vt-bad \
        check-clock check-clock-bad check-v1-spacing check-v1-spacing-bad

# BAD INPUTS
# Each case in tests/cases/NAME_*.tcl writes a spoiled copy of a checkpoint (and may
# write a spoiled chain list). The check must then fail, and its log must hold every
# message of the case's 'expect:' lines.
define bad_cases
	@test -n "$(wildcard tests/cases/$(1)_*.tcl)" || { echo "no cases tests/cases/$(1)_*.tcl"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@for case in $(sort $(wildcard tests/cases/$(1)_*.tcl)); do \
	  name=$$(basename $$case .tcl); \
	  bad=$(CHECKS_DIR)/bad_$$name; \
	  test -n "$$(sed -n 's/^# expect: //p' $$case)" || { echo "$$name: no 'expect:' line"; exit 1; }; \
	  rm -rf $$bad $$bad.odb $$bad.chains; \
	  CHECK_ODB=$(2) CHECK_CHAINS=$(SCAN_CHAINS) BAD_PREFIX=$$bad $(PNR_OPENROAD) $$case > $$bad.apply.log 2>&1 \
	    || { echo "$$name: the case could not be applied, see $$bad.apply.log"; exit 1; }; \
	  chains=$$(test -f $$bad.chains && echo $$bad.chains || echo $(SCAN_CHAINS)); \
	  if $(3) > $$bad.log 2>&1; then \
	    echo "$$name: the check passed a bad input, see $$bad.log"; exit 1; \
	  fi; \
	  sed -n 's/^# expect: //p' $$case | while read -r expect; do \
	    grep -qF -- "$$expect" $$bad.log || { echo "$$name: the check failed without '$$expect', see $$bad.log"; exit 1; }; \
	    echo "$$name: the check failed as expected ($$expect)"; \
	  done || exit 1; \
	done
endef

# SCAN
# Netlist query of the chains and flops, then a shift simulation of the netlist
check-scan: $(SCAN_ODB)
	SCAN_ODB=$(SCAN_ODB) CHECK_CHAINS=$(SCAN_CHAINS) SCAN_DIR=$(CHECKS_DIR)/scan scripts/check_scan.sh

check-scan-bad: $(SCAN_ODB)
	$(call bad_cases,scan,$(SCAN_ODB),SCAN_ODB=$$bad.odb CHECK_CHAINS=$$chains SCAN_DIR=$$bad scripts/check_scan.sh)

# CHANNELS
check-channels: $(CHANNEL_ODB)
	CHANNEL_ODB=$(CHANNEL_ODB) $(PNR_OPENROAD) scripts/check_channels.tcl

check-channels-bad: $(CHANNEL_ODB)
	$(call bad_cases,channels,$(CHANNEL_ODB),CHANNEL_ODB=$$bad.odb $(PNR_OPENROAD) scripts/check_channels.tcl)

# THRESHOLD VOLTAGE MIX
check-vt: $(VT_ODB)
	VT_ODB=$(VT_ODB) $(PNR_OPENROAD) scripts/check_vt.tcl

check-vt-bad: $(VT_ODB)
	$(call bad_cases,vt,$(VT_ODB),VT_ODB=$$bad.odb $(PNR_OPENROAD) scripts/check_vt.tcl)

# CLOCK INSERTION AND SKEW
# The spoiled databases keep the parasitics of the one they were made from
check-clock: $(CLOCK_ODB)
	CLOCK_ODB=$(CLOCK_ODB) CLOCK_DIR=$(CHECKS_DIR)/clock $(PNR_OPENROAD) scripts/check_clock.tcl

check-clock-bad: $(CLOCK_ODB)
	$(call bad_cases,clock,$(CLOCK_ODB),CLOCK_ODB=$$bad.odb CLOCK_SPEF=$(basename $(CLOCK_ODB)) CLOCK_DIR=$$bad $(PNR_OPENROAD) scripts/check_clock.tcl)

# V1 CUT SPACING
# The deck's V1.S.2 rule over the whole GDS, where sign-off's drc samples windows
check-v1-spacing: $(V1_GDS)
	$(PYTHON_EXE) scripts/check_v1_spacing.py $(V1_GDS) $(CHECKS_DIR)/v1_spacing

# One clock gate alone must pass, and the same gate with the router's cut beside its own
# on the CLK pin must fail
check-v1-spacing-bad:
	@rm -rf $(CHECKS_DIR)/v1_spacing_bad && mkdir -p $(CHECKS_DIR)/v1_spacing_bad
	@set -e; dir=$(CHECKS_DIR)/v1_spacing_bad; \
	for variant in clean fault; do \
	  $(PYTHON_EXE) tests/cases/v1_spacing_clk_pin.py $$dir/$$variant.gds $$variant; \
	done; \
	$(PYTHON_EXE) scripts/check_v1_spacing.py $$dir/clean.gds $$dir/clean > $$dir/clean.log 2>&1 \
	  || { echo "check-v1-spacing failed a clean clock gate, see $$dir/clean.log"; exit 1; }; \
	if $(PYTHON_EXE) scripts/check_v1_spacing.py $$dir/fault.gds $$dir/fault > $$dir/fault.log 2>&1; then \
	  echo "check-v1-spacing passed a cut 20.6 nm from the gate's own, see $$dir/fault.log"; exit 1; fi; \
	grep -q "^V1 SPACING FAIL 1 V1.S.2 markers" $$dir/fault.log \
	  || { echo "check-v1-spacing failed without its one marker, see $$dir/fault.log"; exit 1; }; \
	echo "check-v1-spacing passes the clean gate and fails the fault with one V1.S.2 marker, as it must"

# SIGN-OFF
# Both revisions are brought up to date: every stage of the base to its views, then the
# ECO revision on the base's final database to its views. The sign-off command judges each
# final database, one run after the other: two runs side by side took more than the
# machine's 47 GiB in R24 (the kernel killed the ECO revision's run), since each run's own
# process holds 10 to 15 GB beside its tools. Then every project check runs on each,
# whatever failed before it. The command exits 0 on an OPEN or PARTIAL verdict, so its last
# line is read instead.
SIGNOFF_JOBS ?= 12

define signoff_verdict
verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_OUT)/$(1).log | tail -n 1); \
code=$$(cat $(SIGNOFF_OUT)/$(1).exit 2>/dev/null || echo none); \
echo "signoff run $(1): $${verdict:-no verdict line} (exit $$code), log $(SIGNOFF_OUT)/$(1).log"; \
printf '%-30s %-4s  %s\n' "signoff run $(1)" "$$(test "$$verdict" = "SIGNOFF PASS" -a "$$code" = 0 && echo pass || echo FAIL)" "$${verdict:-no verdict line}" >> $(SIGNOFF_OUT)/summary.txt; \
test "$$verdict" = "SIGNOFF PASS" -a "$$code" = 0 || failed="$$failed signoff-$(1)"
endef

# A check that passes only because its miss is listed in signoff/pending reads open
define signoff_checks
for check in $(3); do \
  log=$(SIGNOFF_OUT)/checks-$(1)/$$check.log; \
  if $(MAKE) --no-print-directory $$check $(2) > $$log 2>&1; then \
    if grep -q '^CHECK open' $$log; then result=open; else result=pass; fi; \
  else result=FAIL; failed="$$failed $(1):$$check"; fi; \
  printf '%-30s %-4s  %s\n' "$(1) $$check" $$result $$log >> $(SIGNOFF_OUT)/summary.txt; \
  echo "$(1) $$check: $$result"; \
done
endef

signoff:
	@rm -rf $(SIGNOFF_OUT)/checks-base $(SIGNOFF_OUT)/checks-eco $(SIGNOFF_OUT)/summary.txt
	@mkdir -p $(SIGNOFF_OUT)/checks-base $(SIGNOFF_OUT)/checks-eco
	@failed=""; \
	$(MAKE) --no-print-directory place cts groute route finish gds views || failed="base-build"; \
	if [ -z "$$failed" ]; then \
	  $(MAKE) --no-print-directory eco-layout eco-views ECO_BASE_DIR=$(BUILD_DIR) || failed="eco-build"; \
	fi; \
	if [ "$$failed" = base-build ]; then echo "make signoff FAILED: the base did not build"; exit 1; fi; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D build=$(BUILD_DIR) --out $(SIGNOFF_OUT)/base > $(SIGNOFF_OUT)/base.log 2>&1; \
	echo $$? > $(SIGNOFF_OUT)/base.exit; \
	if [ -z "$$failed" ]; then \
	  signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D build=$(ECO_FLOW_DIR) --out $(SIGNOFF_OUT)/eco > $(SIGNOFF_OUT)/eco.log 2>&1; \
	  echo $$? > $(SIGNOFF_OUT)/eco.exit; \
	fi; \
	$(call signoff_verdict,base); \
	if [ "$${failed#*eco-build}" = "$$failed" ]; then $(call signoff_verdict,eco); \
	else printf '%-30s %-4s  %s\n' "eco build" FAIL "make eco-layout eco-views failed, so the ECO revision was not judged" >> $(SIGNOFF_OUT)/summary.txt; fi; \
	$(call signoff_checks,base,SCAN_ODB=$(FINAL_ODB) VT_ODB=$(FINAL_ODB),$(PROJECT_CHECKS)); \
	if [ "$${failed#*eco-build}" = "$$failed" ]; then $(call signoff_checks,eco,$(ECO_CHECK_VARS),$(PROJECT_CHECKS) $(ECO_PROJECT_CHECKS)); fi; \
	echo; echo "SUMMARY"; cat $(SIGNOFF_OUT)/summary.txt; \
	if [ -n "$$failed" ]; then echo "make signoff FAILED:$$failed"; exit 1; fi; \
	echo "make signoff PASSED"
