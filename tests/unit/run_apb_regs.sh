#!/bin/sh
# Build and run the APB register testbench in Verilator; SEED and BUILD_DIR may be set
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD_DIR:-${TMPDIR:-/tmp}/rivulet_unit}/apb_regs
SEED=${SEED:-1}
mkdir -p "$BUILD"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module apb_regs_tb --Mdir "$BUILD" -o apb_regs_tb \
  "$ROOT/rtl/lib/sync2.sv" \
  "$ROOT/rtl/lib/clock_gate.sv" "$ROOT/tb/cells/sg13g2_cells.sv" \
  "$ROOT/rtl/apb_regs.sv" "$ROOT/tests/unit/apb_regs_tb.sv" > "$BUILD/build.log" 2>&1 \
  || { cat "$BUILD/build.log"; exit 1; }
"$BUILD/apb_regs_tb" +seed="$SEED" +verilator+seed+"$SEED" +verilator+error+limit+10000 | tee "$BUILD/run.log"
grep ' passed, ' "$BUILD/run.log" | tail -n 1 | grep -q ' 0 failed'
