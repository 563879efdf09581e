#!/bin/sh
# Output path testbench: Verilator build, then one run per seed
. "$(dirname "$0")/unit_steps.sh"
build=${BUILD_DIR:-$root/build/unit}/out_path
seeds=${SEEDS:-"1 2 3 4 5"}
mkdir -p "$build"

build_bench "$build/build.log" -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module tb --Mdir "$build/obj" -o out_path_tb \
  "$root/rtl/lib/reset_retime.sv" "$root/rtl/lib/reset_mux.sv" "$root/rtl/lib/sync2.sv" \
  "$root/rtl/lib/ram_2p_512x32.sv" "$root/rtl/out_writer.sv" "$root/rtl/axis_tx.sv" \
  "$root/tests/unit/out_path_tb.sv" "$root/tb/cells/sg13g2_cells.sv" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

status=0
for seed in $seeds; do
  "$build/obj/out_path_tb" +seed="$seed" > "$build/seed_$seed.log" 2>&1 || status=1
  grep -E "^seed|LATENCY|FIGURE|frames started|passed|Error" "$build/seed_$seed.log" | head -12
done
exit $status
