#!/bin/sh
# Build and run the APB register testbench in Verilator; SEED and BUILD_DIR may be set
. "$(dirname "$0")/unit_steps.sh"
seeded_bench apb_regs \
  "$root/rtl/lib/sync2.sv" "$root/rtl/lib/clock_gate.sv" "$root/tb/cells/sg13g2_cells.sv" \
  "$root/rtl/apb_regs.sv"
grep ' passed, ' "$build/run.log" | tail -n 1 | grep -q ' 0 failed'
