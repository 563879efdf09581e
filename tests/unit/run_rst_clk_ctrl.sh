#!/bin/sh
# Build and run the reset controller testbench in Verilator; SEED and BUILD_DIR may be set
. "$(dirname "$0")/unit_steps.sh"
seeded_bench rst_clk_ctrl \
  "$root/rtl/lib/sync2.sv" "$root/rtl/lib/reset_mux.sv" "$root/rtl/lib/reset_sync.sv" \
  "$root/rtl/lib/clock_mux.sv" "$root/tb/cells/sg13g2_cells.sv" "$root/rtl/rst_clk_ctrl.sv"
grep ' passed, ' "$build/run.log" | tail -n 1 | grep -q ' 0 failed'
