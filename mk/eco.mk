# SMALL-BATCH ECO
# The base RTL, bench and model stay frozen. The ECO revision is a copy of them under
# ECO_SRC with the patches in eco/ applied.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SIM_DIR := $(ECO_DIR)/sim
ECO_PARTS := rtl model tb
ECO_PATCHES := $(ECO_PARTS:%=eco/%.patch)
ECO_BASE := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.sv))
ECO_SIGNOFF_CONFIG := signoff/yalu_mbu-eco.toml
ECO_SMALL_RUNS := test=small_seal test=small_fill test=small_traffic test=small_reg_reset test=small_core_reset \
                  test=small_rate

.PHONY: eco-src eco-patches eco-sim eco-sim-build eco-function

eco-src: $(ECO_SRC)/.applied

# Exact context only, so a hunk whose lines moved in the base fails here instead of landing
# somewhere else
$(ECO_SRC)/.applied: $(ECO_PATCHES) $(ECO_BASE)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_PARTS) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch: $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch \
	    || { echo "eco-src: $$patch does not apply to the base"; exit 1; }; \
	done
	@if [ -n "$$(find $(ECO_SRC) -name '*.rej' -o -name '*.orig')" ]; then echo "eco-src: rejected hunks"; exit 1; fi
	@touch $@

# Rewrites the patches from an edited copy under ECO_SRC, one labelled diff per changed file
eco-patches:
	@test -f $(ECO_SRC)/.applied || { echo "eco-patches: no copy under $(ECO_SRC), run make eco-src first"; exit 1; }
	@for part in $(ECO_PARTS); do \
	  : > eco/$$part.patch; \
	  for file in $$(cd $(ECO_SRC) && find $$part -name '*.sv' | sort); do \
	    if [ -f $$file ]; then old=$$file; else old=/dev/null; fi; \
	    diff -u --label a/$$file --label b/$$file $$old $(ECO_SRC)/$$file >> eco/$$part.patch; \
	    test $$? -le 1 || exit 1; \
	  done; \
	  echo "eco-patches: eco/$$part.patch, $$(grep -c '^@@' eco/$$part.patch) hunks"; \
	done

# The bench is built and run by the rules of the base simulation, on the patched copy
eco-sim-build eco-sim: eco-src
	@$(MAKE) --no-print-directory $(@:eco-%=%) SIM_DIR=$(ECO_SIM_DIR) \
	  SIM_RTL="$(patsubst %,$(ECO_SRC)/%,$(SIM_RTL))" \
	  SIM_MODELS="$(patsubst %,$(ECO_SRC)/%,$(SIM_MODELS))" \
	  SIM_BENCH="$(patsubst %,$(ECO_SRC)/%,$(SIM_BENCH))" \
	  SIM_RUNS="$(SIM_RUNS) $(ECO_SMALL_RUNS)"

eco-function: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(ECO_DIR)/signoff_function

# PHYSICAL ECO
# The patched RTL goes through the project's synthesis, and the difference to the routed
# base becomes a patch of the base's final database: new cells placed in its white space,
# base cells locked, and the block routed again from its global route. ECO_BASE_DIR names
# the base build.
ECO_BASE_DIR ?= $(BUILD_DIR)
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_SYNTH_ROOT := $(ECO_FLOW_DIR)/synth_root
ECO_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY := $(foreach flavor,L R SL,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_*_$(flavor)VT_SS_nldm_2*.lib*)) \
  $(ECO_LIB_DIR)/fakeram_256x64.lib $(ECO_LIB_DIR)/fakeram_256x128.lib
ECO_OPENROAD = ECO_BASE_DIR=$(ECO_BASE_DIR) BUILD_DIR=$(ECO_FLOW_DIR) openroad -exit -no_init

.PHONY: eco-synth eco-patch eco-layout eco-views

eco-synth: $(ECO_FLOW_DIR)/1_synth.v
eco-patch: $(ECO_FLOW_DIR)/eco_patch.txt
eco-layout: $(ECO_FLOW_DIR)/6_final.gds $(ECO_FLOW_DIR)/eco.summary.txt
eco-views: $(ECO_FLOW_DIR)/views/views.done

# flow/synth.tcl reads rtl/, constraints/ and scripts/ from the folder it runs in, so it
# runs in a folder whose rtl/ is the patched copy. The links are absolute because build/
# may be a link itself.
$(ECO_FLOW_DIR)/1_synth.v: $(ECO_SRC)/.applied flow/synth.tcl flow/eco_synth.tcl scripts/cell_report.tcl constraints/func.sdc
	@rm -rf $(ECO_SYNTH_ROOT)
	@mkdir -p $(ECO_SYNTH_ROOT)
	@ln -s $(CURDIR)/$(ECO_SRC)/rtl $(ECO_SYNTH_ROOT)/rtl
	@ln -s $(CURDIR)/constraints $(ECO_SYNTH_ROOT)/constraints
	@ln -s $(CURDIR)/scripts $(ECO_SYNTH_ROOT)/scripts
	cd $(ECO_SYNTH_ROOT) && BUILD_DIR=$(CURDIR)/$(ECO_FLOW_DIR) NUM_LANES=$(NUM_LANES) TMPDIR=/tmp \
	  yosys -q -l $(CURDIR)/$(ECO_FLOW_DIR)/1_synth.log -c $(CURDIR)/flow/eco_synth.tcl
	@cat $(ECO_FLOW_DIR)/1_synth.units.txt $(ECO_FLOW_DIR)/1_synth.fallback.txt
	@tail -n 1 $(ECO_FLOW_DIR)/1_synth.stat.txt

# The base's netlist, places and timing, and a copy of its database, which the sign-off's
# [frozen] table compares against
$(ECO_FLOW_DIR)/eco_base.v: $(ECO_BASE_DIR)/6_final.odb flow/eco_revision.tcl $(BACK_SETTINGS) constraints/func.sdc
	@mkdir -p $(ECO_FLOW_DIR)
	ECO_STEP=base $(ECO_OPENROAD) -threads $(NUM_THREADS) -log $(ECO_FLOW_DIR)/eco_base.log flow/eco_revision.tcl
	cp $(ECO_BASE_DIR)/6_final.odb $(ECO_FLOW_DIR)/eco_start.odb

$(ECO_FLOW_DIR)/eco_patch.txt: $(ECO_FLOW_DIR)/eco_base.v $(ECO_FLOW_DIR)/1_synth.v flow/eco_patch.py
	$(PYTHON_EXE) flow/eco_patch.py --base $(ECO_FLOW_DIR)/eco_base.v --new $(ECO_FLOW_DIR)/1_synth.v \
	  --positions $(ECO_FLOW_DIR)/eco_base.places.txt --liberty $(ECO_LIBERTY) \
	  --patch $@.new --report $(ECO_FLOW_DIR)/eco_patch.rpt > $(ECO_FLOW_DIR)/eco_patch.log 2>&1 \
	  || { tail -n 20 $(ECO_FLOW_DIR)/eco_patch.log; exit 1; }
	mv $@.new $@
	@grep -E '^(rectification|check|patch):' $(ECO_FLOW_DIR)/eco_patch.rpt

# PATCH SCRIPT CASES
# Each netlist in tests/eco is patched onto the small placed base there. The script must
# prove its patch, and the patch must match the netlist's '// expect:' lines, none of its
# '// expect-absent:' lines, and put no pin on a port net: every port of a placed base has
# a buffer, and the patch reads and drives the port through it. Every case runs before
# the target fails.
ECO_CASE_DIR := $(ECO_DIR)/cases
ECO_CASES := $(sort $(filter-out tests/eco/base.v,$(wildcard tests/eco/*.v)))
ECO_PATCH_SCRIPT ?= flow/eco_patch.py
ECO_CASE_PATCH = $(PYTHON_EXE) $(ECO_PATCH_SCRIPT) --base tests/eco/base.v --positions tests/eco/base.places.txt \
  --liberty $(ECO_LIBERTY)

.PHONY: check-eco-patch check-eco-patch-bad

check-eco-patch:
	@test -n "$(ECO_CASES)" || { echo "check-eco-patch: no cases in tests/eco"; exit 1; }
	@mkdir -p $(ECO_CASE_DIR)
	@failed=""; \
	for case in $(ECO_CASES); do \
	  name=$$(basename $$case .v); \
	  rm -f $(ECO_CASE_DIR)/$$name.txt; \
	  if ! $(ECO_CASE_PATCH) --new $$case --patch $(ECO_CASE_DIR)/$$name.txt --report $(ECO_CASE_DIR)/$$name.rpt \
	      > $(ECO_CASE_DIR)/$$name.log 2>&1; then \
	    tail -n 3 $(ECO_CASE_DIR)/$$name.log; \
	    echo "$$name: the patch script failed, see $(ECO_CASE_DIR)/$$name.log"; failed="$$failed $$name"; \
	  elif $(PYTHON_EXE) tests/eco/check_patch.py --base tests/eco/base.v --new $$case --patch $(ECO_CASE_DIR)/$$name.txt; then \
	    echo "$$name: pass"; \
	  else \
	    failed="$$failed $$name"; \
	  fi; \
	done; \
	test -z "$$failed" || { echo "check-eco-patch FAILED:$$failed"; exit 1; }

# The check must fail on the patch that joins a cell to the input port reg_wdata[1] in
# place of its buffered net
check-eco-patch-bad:
	@mkdir -p $(ECO_CASE_DIR)
	@rm -f $(ECO_CASE_DIR)/bad_port_read.txt $(ECO_CASE_DIR)/bad_port_read.log
	@$(ECO_CASE_PATCH) --new tests/eco/port_read.v --patch $(ECO_CASE_DIR)/bad_port_read.txt \
	  --report $(ECO_CASE_DIR)/bad_port_read.rpt > $(ECO_CASE_DIR)/bad_port_read.patch.log 2>&1 \
	  || { echo "check-eco-patch-bad: the patch script failed, see $(ECO_CASE_DIR)/bad_port_read.patch.log"; exit 1; }
	@sed -i 's/ net2$$/ reg_wdata[1]/' $(ECO_CASE_DIR)/bad_port_read.txt
	@grep -q ' reg_wdata\[1\]$$' $(ECO_CASE_DIR)/bad_port_read.txt || { echo "check-eco-patch-bad: the case could not be spoiled"; exit 1; }
	@if $(PYTHON_EXE) tests/eco/check_patch.py --base tests/eco/base.v --new tests/eco/port_read.v \
	    --patch $(ECO_CASE_DIR)/bad_port_read.txt > $(ECO_CASE_DIR)/bad_port_read.log 2>&1; then \
	  echo "check-eco-patch-bad: the check passed a patch pin on reg_wdata[1], see $(ECO_CASE_DIR)/bad_port_read.log"; exit 1; \
	fi
	@grep -qF 'patch pin on port net reg_wdata[1]' $(ECO_CASE_DIR)/bad_port_read.log \
	  || { echo "check-eco-patch-bad: the check failed for another reason, see $(ECO_CASE_DIR)/bad_port_read.log"; exit 1; }
	@echo "check-eco-patch-bad: the check failed as expected (patch pin on port net reg_wdata[1])"

# Placement and sizing of the patch, routing, then the timing of the result
$(ECO_FLOW_DIR)/eco_placed.odb: $(ECO_FLOW_DIR)/eco_patch.txt flow/eco_revision.tcl flow/route_procs.tcl $(BACK_SETTINGS)
	ECO_STEP=layout $(ECO_OPENROAD) -threads $(NUM_THREADS) -log $(ECO_FLOW_DIR)/eco_layout.log flow/eco_revision.tcl \
	  || { rm -f $@; exit 1; }

$(ECO_FLOW_DIR)/6_final.odb: $(ECO_FLOW_DIR)/eco_placed.odb flow/route_procs.tcl flow/route_repair.tcl
	ECO_STEP=route $(ECO_OPENROAD) -threads $(ROUTE_THREADS) -log $(ECO_FLOW_DIR)/eco_route.log flow/eco_revision.tcl \
	  || { rm -f $@; exit 1; }
	for step in repair route report; do \
	  REPAIR_MODE=eco REPAIR_STEP=$$step $(ECO_OPENROAD) -threads $(ROUTE_THREADS) -log $(ECO_FLOW_DIR)/eco_repair.$$step.log \
	    flow/route_repair.tcl || { rm -f $@; exit 1; }; \
	done
	ECO_STEP=timing $(ECO_OPENROAD) -threads $(NUM_THREADS) -log $(ECO_FLOW_DIR)/eco_timing.log flow/eco_revision.tcl \
	  || { rm -f $@; exit 1; }

$(ECO_FLOW_DIR)/6_final.gds: $(ECO_FLOW_DIR)/6_final.odb flow/gds.py
	BUILD_DIR=$(ECO_FLOW_DIR) $(PYTHON_EXE) flow/gds.py > $(ECO_FLOW_DIR)/6_gds.log 2>&1 \
	  || { tail -n 20 $(ECO_FLOW_DIR)/6_gds.log; exit 1; }
	@tail -n 5 $(ECO_FLOW_DIR)/6_gds.log

$(ECO_FLOW_DIR)/eco.summary.txt: $(ECO_FLOW_DIR)/6_final.odb
	{ echo "base $(ECO_BASE_DIR)"; grep -E '^patch:' $(ECO_FLOW_DIR)/eco_patch.rpt; \
	  grep -E '^(cells_|fill_|nets_|incremental_)' $(ECO_FLOW_DIR)/eco_layout.summary.txt; \
	  grep -E '^(router_|run_time_s|peak_memory_mb)' $(ECO_FLOW_DIR)/eco_route.summary.txt; \
	  grep -E '^(SS|FF|setup_|hold_)' $(ECO_FLOW_DIR)/eco_base.summary.txt | sed 's/^/before /'; \
	  grep -E '^(SS|FF|setup_|hold_)' $(ECO_FLOW_DIR)/eco_timing.summary.txt | sed 's/^/after /'; } > $@
	@cat $@

# The ECO revision's hand-off views, written as the base's are: one session for the
# netlist, abstract, parasitics and pin order, one for the shift constraints, and one for
# each corner's timing model
$(ECO_FLOW_DIR)/views/views.done: $(ECO_FLOW_DIR)/6_final.odb flow/views.tcl $(BACK_SETTINGS) constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(@D)
	@rm -f $@
	for step in netlist shift $(VIEW_CORNERS); do \
	  VIEW_STEP=$$step BUILD_DIR=$(ECO_FLOW_DIR) $(BACK_OPENROAD) -log $(@D)/$$step.log flow/views.tcl || exit 1; \
	done
	touch $@

# PROJECT CHECKS ON THE ECO REVISION
# The same checks as on the base, on the ECO's final database, its chain list with the
# new flops, its global route and its patched RTL; their failing cases run on the ECO's
# databases too
ECO_CHECK_VARS = FINAL_ODB=$(ECO_FLOW_DIR)/6_final.odb SCAN_ODB=$(ECO_FLOW_DIR)/6_final.odb \
  SCAN_CHAINS=$(ECO_FLOW_DIR)/scan_chains.txt CHANNEL_ODB=$(ECO_FLOW_DIR)/eco_placed.odb \
  VT_ODB=$(ECO_FLOW_DIR)/6_final.odb CLOCK_ODB=$(ECO_FLOW_DIR)/6_final.odb CHECKS_DIR=$(ECO_FLOW_DIR)/checks \
  CHECK_ODB=$(ECO_FLOW_DIR)/6_final.odb FLOORPLAN_CHAINS=$(ECO_FLOW_DIR)/scan_chains.txt \
  FLOORPLAN_BAD_DIR=$(ECO_FLOW_DIR)/checks V1_GDS=$(ECO_FLOW_DIR)/6_final.gds XCHECK_ROOT=$(ECO_SRC) XCHECK_DIR=$(ECO_DIR)/xcheck

# SMALL-BATCH RATE
# test=small_rate runs outside the sign-off benches, so that coverage and mutants judge
# the ECO revision's other runs. The script reads the run's figure and verdict; a miss
# listed in signoff/pending under small-rate reads open.
SMALL_RATE_LOG := $(ECO_SIM_DIR)/small_rate.log

.PHONY: check-small-rate check-small-rate-bad

check-small-rate: eco-sim-build
	@rm -f $(SMALL_RATE_LOG)
	-$(ECO_SIM_DIR)/V$(SIM_TOP) +verilator+seed+1 +test=small_rate +period_ns=$(SIM_PERIOD_NS) > $(SMALL_RATE_LOG) 2>&1
	scripts/check_small_rate.sh $(SMALL_RATE_LOG)

# Each log in tests/small_rate is a spoiled run; the script must fail on it, with the
# message of the log's 'expect:' line, whatever signoff/pending lists
check-small-rate-bad:
	@test -n "$(wildcard tests/small_rate/*.log)" || { echo "no cases tests/small_rate/*.log"; exit 1; }
	@for case in $(sort $(wildcard tests/small_rate/*.log)); do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "$$case: no 'expect:' line"; exit 1; }; \
	  if out=$$(SMALL_RATE_PENDING=/dev/null scripts/check_small_rate.sh $$case 2>&1); then \
	    echo "$$case: the check passed a bad run"; exit 1; \
	  fi; \
	  echo "$$out" | grep -qF -- "$$expect" || { echo "$$case: the check failed without '$$expect': $$out"; exit 1; }; \
	  echo "$$case: the check failed as expected ($$expect)"; \
	done
