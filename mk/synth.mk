# SYNTHESIS
SYNTH_INPUTS := flow/synth.tcl scripts/cell_report.tcl constraints/func.sdc $(sort $(wildcard rtl/*.sv)) \
  $(FLOW_HOME)/scripts/abc_speed.script $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

.PHONY: synth
synth: $(BUILD_DIR)/1_synth.v

# The hash file is rewritten only when the content of the inputs (the flow's ABC script
# and carry map included), the lane count or the Yosys version changes, so a touched or
# checked-out file does not redo the stage
$(BUILD_DIR)/1_synth.hash: FORCE
	@mkdir -p $(@D)
	@{ md5sum $(SYNTH_INPUTS); echo NUM_LANES=$(NUM_LANES); yosys -V; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.hash
	BUILD_DIR=$(BUILD_DIR) NUM_LANES=$(NUM_LANES) TMPDIR=/tmp yosys -q -l $(BUILD_DIR)/1_synth.log -c flow/synth.tcl
	@cat $(BUILD_DIR)/1_synth.units.txt
	@tail -n 1 $(BUILD_DIR)/1_synth.stat.txt
