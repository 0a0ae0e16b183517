BACK_SETTINGS := flow/common.tcl flow/config.tcl flow/back_config.tcl
BACK_OPENROAD = openroad -exit -no_init -threads $(NUM_THREADS)
VIEW_DIR = $(BUILD_DIR)/views

# The detailed router's memory grows with the part of the die that it has routed, not
# with its threads: 37.2 GB at the peak for 133,000 cells on 14 threads (R15), so the
# machine takes one routing run at a time
ROUTE_THREADS ?= 14
export ROUTE_THREADS

# The SRAMs have one typical view, which serves every corner's model
VIEW_CORNERS := SS TT FF

.PHONY: cts groute route route-repair timing-eco finish gds views

cts: $(BUILD_DIR)/6_1_cts.odb
groute: $(BUILD_DIR)/6_2_groute.odb
route: $(BUILD_DIR)/6_3_route.odb
route-repair: $(BUILD_DIR)/6_3_repair.odb
timing-eco: $(BUILD_DIR)/6_4_timing_shift.odb
finish: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds
views: $(VIEW_DIR)/views.done

# CONTENT HASHES
# As for the stages before placement: see stage_hash in mk/pnr.mk
$(BUILD_DIR)/6_1_cts.hash: FORCE $(BUILD_DIR)/5_place.hash | $(BUILD_DIR)/5_place.odb
	$(call stage_hash,flow/cts.tcl flow/scan_reorder.tcl flow/scan_procs.tcl $(BACK_SETTINGS) constraints/func.sdc $(BUILD_DIR)/5_place.hash)

$(BUILD_DIR)/6_2_groute.hash: FORCE $(BUILD_DIR)/6_1_cts.hash | $(BUILD_DIR)/6_1_cts.odb
	$(call stage_hash,flow/groute.tcl $(BACK_SETTINGS) constraints/func.sdc $(BUILD_DIR)/6_1_cts.hash)

$(BUILD_DIR)/6_3_route.hash: FORCE $(BUILD_DIR)/6_2_groute.hash | $(BUILD_DIR)/6_2_groute.odb
	$(call stage_hash,flow/route.tcl $(BACK_SETTINGS) $(BUILD_DIR)/6_2_groute.hash)

$(BUILD_DIR)/6_3_repair.hash: FORCE $(BUILD_DIR)/6_3_route.hash | $(BUILD_DIR)/6_3_route.odb
	$(call stage_hash,flow/route_repair.tcl flow/route_procs.tcl $(BACK_SETTINGS) constraints/func.sdc $(BUILD_DIR)/6_3_route.hash)

$(BUILD_DIR)/6_4_timing.hash: FORCE $(BUILD_DIR)/6_3_repair.hash | $(BUILD_DIR)/6_3_repair.odb
	$(call stage_hash,flow/timing_eco.tcl flow/route_procs.tcl $(BACK_SETTINGS) constraints/func.sdc constraints/shift.sdc $(BUILD_DIR)/6_3_repair.hash)

# TIMING_ECO=1 puts the setup and hold repair on the routed database between the detailed
# route and the final database. It is off by default: its incremental route did not
# converge on R15 (1,666 router violations after its retry), and R15 was judged without it.
TIMING_ECO ?= 0
ifeq ($(TIMING_ECO),1)
FINISH_INPUT := 6_4_timing_shift
FINISH_AFTER := 6_4_timing
else
FINISH_INPUT := 6_3_repair
FINISH_AFTER := 6_3_repair
endif
export FINISH_INPUT

$(BUILD_DIR)/6_final.hash: FORCE $(BUILD_DIR)/$(FINISH_AFTER).hash | $(BUILD_DIR)/$(FINISH_INPUT).odb
	$(call stage_hash,flow/finish.tcl $(BACK_SETTINGS) constraints/func.sdc constraints/shift.sdc $(BUILD_DIR)/$(FINISH_AFTER).hash)

$(BUILD_DIR)/6_gds.hash: FORCE $(BUILD_DIR)/6_final.hash | $(BUILD_DIR)/6_final.odb
	$(call stage_hash,flow/gds.py $(BACK_SETTINGS) $(BUILD_DIR)/6_final.hash)

$(BUILD_DIR)/6_views.hash: FORCE $(BUILD_DIR)/6_final.hash | $(BUILD_DIR)/6_final.odb
	$(call stage_hash,flow/views.tcl $(BACK_SETTINGS) constraints/func.sdc constraints/shift.sdc $(BUILD_DIR)/6_final.hash)

# STAGES
$(BUILD_DIR)/6_1_cts.odb: $(BUILD_DIR)/6_1_cts.hash
	$(BACK_OPENROAD) -log $(BUILD_DIR)/6_1_cts.log flow/cts.tcl

# The router prints its overflow table only to the log
$(BUILD_DIR)/6_2_groute.odb: $(BUILD_DIR)/6_2_groute.hash
	$(BACK_OPENROAD) -log $(BUILD_DIR)/6_2_groute.log flow/groute.tcl
	sed -n '/Final congestion report/,/^Total/p' $(BUILD_DIR)/6_2_groute.log >> $(BUILD_DIR)/6_2_groute.summary.txt

$(BUILD_DIR)/6_3_route.odb: $(BUILD_DIR)/6_3_route.hash
	openroad -exit -no_init -threads $(ROUTE_THREADS) -log $(BUILD_DIR)/6_3_route.log flow/route.tcl

# Slew, setup and hold repair on the extracted routes, the route of what it changed, and a
# census of the new routes, each in a session of its own
$(BUILD_DIR)/6_3_repair.odb: $(BUILD_DIR)/6_3_repair.hash
	for step in repair route report; do \
	  REPAIR_STEP=$$step openroad -exit -no_init -threads $(ROUTE_THREADS) -log $(BUILD_DIR)/6_3_repair.$$step.log \
	    flow/route_repair.tcl || { rm -f $@; exit 1; }; \
	done

# Setup and hold repair on the routed database, a session for each mode
$(BUILD_DIR)/6_4_timing_shift.odb: $(BUILD_DIR)/6_4_timing.hash
	ECO_STEP=func openroad -exit -no_init -threads $(ROUTE_THREADS) -log $(BUILD_DIR)/6_4_timing_func.log flow/timing_eco.tcl || { rm -f $@; exit 1; }
	ECO_STEP=shift openroad -exit -no_init -threads $(ROUTE_THREADS) -log $(BUILD_DIR)/6_4_timing_shift.log flow/timing_eco.tcl || { rm -f $@; exit 1; }

# The database, DEF and parasitics come first, then one session for each mode reads
# them, with each corner's parasitics under that corner
$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.hash
	FINISH_STEP=extract $(BACK_OPENROAD) -log $(BUILD_DIR)/6_final.log flow/finish.tcl || { rm -f $@; exit 1; }
	FINISH_STEP=func $(BACK_OPENROAD) -log $(BUILD_DIR)/6_final.func.log flow/finish.tcl || { rm -f $@; exit 1; }
	FINISH_STEP=shift $(BACK_OPENROAD) -log $(BUILD_DIR)/6_final.shift.log flow/finish.tcl || { rm -f $@; exit 1; }

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_gds.hash
	$(PYTHON_EXE) flow/gds.py > $(BUILD_DIR)/6_gds.log 2>&1 || { tail -n 20 $(BUILD_DIR)/6_gds.log; exit 1; }
	@tail -n 5 $(BUILD_DIR)/6_gds.log

# A timing model is written in a session that holds its corner alone, since with several
# loaded every model gets the slow corner's clock-to-output
$(VIEW_DIR)/views.done: $(BUILD_DIR)/6_views.hash
	@mkdir -p $(VIEW_DIR)
	@rm -f $@
	for step in netlist shift $(VIEW_CORNERS); do \
	  VIEW_STEP=$$step $(BACK_OPENROAD) -log $(VIEW_DIR)/$$step.log flow/views.tcl || exit 1; \
	done
	touch $@
