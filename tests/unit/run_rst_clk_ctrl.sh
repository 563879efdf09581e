#!/bin/sh
# Build and run the reset controller testbench in Verilator; SEED and BUILD_DIR may be set
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD_DIR:-${TMPDIR:-/tmp}/rivulet_unit}/rst_clk_ctrl
SEED=${SEED:-1}
mkdir -p "$BUILD"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module rst_clk_ctrl_tb --Mdir "$BUILD" -o rst_clk_ctrl_tb \
  "$ROOT/rtl/lib/sync2.sv" "$ROOT/rtl/lib/reset_mux.sv" "$ROOT/rtl/lib/reset_sync.sv" \
  "$ROOT/rtl/lib/clock_mux.sv" "$ROOT/tb/cells/sg13g2_cells.sv" \
  "$ROOT/rtl/rst_clk_ctrl.sv" "$ROOT/tests/unit/rst_clk_ctrl_tb.sv" > "$BUILD/build.log" 2>&1 \
  || { cat "$BUILD/build.log"; exit 1; }
"$BUILD/rst_clk_ctrl_tb" +seed="$SEED" +verilator+seed+"$SEED" +verilator+error+limit+10000 | tee "$BUILD/run.log"
grep ' passed, ' "$BUILD/run.log" | tail -n 1 | grep -q ' 0 failed'
