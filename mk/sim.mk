SIM_DIR := build/sim
SIM_TOP := yalu_mbu_tb
SIM_RTL = rtl/yalu_pkg.sv $(filter-out rtl/yalu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := tb/models/kit_cells.sv tb/models/fakeram_models.sv
SIM_BENCH := model/yalu_model.sv tb/yalu_mbu_tb.sv
SIM_PERIOD_NS := 0.943
SIM_RUNS := test=workload test=burst test=hot_group test=tables test=duplicates test=age test=errors \
            test=core_reset test=reg_reset test=reset_xfer test=config test=random,seed=1 \
            test=age_phase test=idle_count

# Same Verilator options and optimisation level as the sign-off bench build
SIM_FLAGS := --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
             -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
             -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module $(SIM_TOP)

.PHONY: sim sim-build

sim-build: $(SIM_DIR)/V$(SIM_TOP)

$(SIM_DIR)/V$(SIM_TOP): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	@mkdir -p $(SIM_DIR)
	@echo "verilator: building $(SIM_TOP) into $(SIM_DIR)"
	@verilator $(SIM_FLAGS) --Mdir $(SIM_DIR)/obj -o ../V$(SIM_TOP) $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) \
	  > $(SIM_DIR)/build.log 2>&1 || { grep -m 5 '%Error' $(SIM_DIR)/build.log; exit 1; }

# Each run starts from the repository root with the core period added last, as sign-off runs it
sim: $(SIM_DIR)/V$(SIM_TOP)
	@failed=0; total=0; \
	for run in $(SIM_RUNS); do \
	  plusargs="+$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$(SIM_DIR)/$$run.log; \
	  $(SIM_DIR)/V$(SIM_TOP) +verilator+seed+1 $$plusargs +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  total=$$(echo "$$total + $${seconds:-0}" | bc); \
	  verdict=$$(grep -v -e '^FIGURE ' -e '^- ' -e '^ *$$' $$log | tail -n 1); \
	  if grep -q -e 'BENCH FAIL' -e '%Error' $$log || [ "$$verdict" != "BENCH PASS" ]; then \
	    failed=$$((failed + 1)); \
	    verdict=$$(grep -m 1 'BENCH FAIL' $$log || echo "$$verdict"); \
	  fi; \
	  printf '%-22s %6s s  %s\n' "$$run" "$${seconds:-?}" "$$verdict"; \
	  grep '^FIGURE ' $$log | sed 's/^/                                 /'; \
	done; \
	echo "total cpu $$total s, $$failed failing"; \
	test $$failed -eq 0
