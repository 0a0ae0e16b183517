# Project checks that the sign-off command does not make.

# XCHECK_ROOT names the folder whose rtl/ is checked: the ECO revision's patched copy
# lies under build/eco/src
XCHECK_DIR ?= build/xcheck
XCHECK_ROOT ?= .
RTL_FILES := $(shell grep -o '"rtl/[^"]*"' design.json | tr -d '"')

.PHONY: xcheck xcheck-bad

# Four-state power-up run in Icarus
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@rm -f $(XCHECK_DIR)/xcheck.vvp $(XCHECK_DIR)/xcheck.log
	iverilog -g2012 -o $(XCHECK_DIR)/xcheck.vvp -s yalu_mbu_xcheck_tb tb/models/kit_cells.sv tb/models/fakeram_models.sv $(addprefix $(XCHECK_ROOT)/,$(RTL_FILES)) tests/xcheck/yalu_mbu_xcheck_tb.sv
	vvp -n $(XCHECK_DIR)/xcheck.vvp | tee $(XCHECK_DIR)/xcheck.log
	@grep -q "^XCHECK PASS" $(XCHECK_DIR)/xcheck.log

# The same run on a copy whose egress valid register has lost its reset must fail
xcheck-bad:
	@rm -rf $(XCHECK_DIR)/bad && mkdir -p $(XCHECK_DIR)/bad
	@cp -r $(XCHECK_ROOT)/rtl $(XCHECK_DIR)/bad/rtl
	patch -s -d $(XCHECK_DIR)/bad -p1 < tests/cases/xcheck_no_reset.patch
	iverilog -g2012 -o $(XCHECK_DIR)/bad/xcheck.vvp -s yalu_mbu_xcheck_tb tb/models/kit_cells.sv tb/models/fakeram_models.sv $(addprefix $(XCHECK_DIR)/bad/,$(RTL_FILES)) tests/xcheck/yalu_mbu_xcheck_tb.sv
	@test -s $(XCHECK_DIR)/bad/xcheck.vvp || { echo "xcheck-bad: the bad copy did not build"; exit 1; }
	vvp -n $(XCHECK_DIR)/bad/xcheck.vvp > $(XCHECK_DIR)/bad/xcheck.log || true
	@if grep -q "^XCHECK PASS" $(XCHECK_DIR)/bad/xcheck.log; then echo "xcheck passed a design with an unreset valid register"; exit 1; else echo "xcheck fails on the bad input, as it must"; fi
