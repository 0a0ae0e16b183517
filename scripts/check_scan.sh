#!/bin/bash
set -u
mkdir -p "$SCAN_DIR"
failed=0

# NETLIST QUERY
if ! openroad -exit -no_init -threads 1 scripts/check_scan.tcl > "$SCAN_DIR/query.log" 2>&1; then
  failed=1
fi
grep '^SCAN' "$SCAN_DIR/query.log" || tail -n 20 "$SCAN_DIR/query.log"
if [ ! -s "$SCAN_DIR/netlist.v" ] || [ ! -s "$SCAN_DIR/chain_lengths.hex" ]; then
  echo "SCAN FAIL no netlist or chain lengths were written, see $SCAN_DIR/query.log"
  exit 1
fi

# CELL MODELS
if ! SCAN_MODELS="$SCAN_DIR/cells.v" TMPDIR=/tmp yosys -q -l "$SCAN_DIR/cells.log" -c scripts/scan_cell_models.tcl > /dev/null 2>&1; then
  echo "SCAN FAIL the cell models could not be written, see $SCAN_DIR/cells.log"
  exit 1
fi

# SHIFT SIMULATION
rm -rf "$SCAN_DIR/obj" "$SCAN_DIR/Vscan"
if ! verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0" \
    --top-module yalu_mbu_scan_tb --Mdir "$SCAN_DIR/obj" -o ../Vscan \
    "$SCAN_DIR/cells.v" tb/models/fakeram_models.sv "$SCAN_DIR/netlist.v" tests/scan/yalu_mbu_scan_tb.sv \
    > "$SCAN_DIR/build.log" 2>&1; then
  grep -m 5 '%Error' "$SCAN_DIR/build.log"
  echo "SCAN FAIL the shift bench did not build, see $SCAN_DIR/build.log"
  exit 1
fi
"$SCAN_DIR/Vscan" +verilator+seed+1 +lengths="$SCAN_DIR/chain_lengths.hex" > "$SCAN_DIR/shift.log" 2>&1
grep '^SCAN' "$SCAN_DIR/shift.log"
if [ "$(grep '^SCAN' "$SCAN_DIR/shift.log" | tail -n 1)" != "SCAN PASS" ]; then
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "SCAN CHECK FAILED: $SCAN_ODB"
  exit 1
fi
echo "SCAN CHECK PASSED: $SCAN_ODB"
