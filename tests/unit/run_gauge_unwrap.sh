#!/bin/sh
# Gauge difference and unwrapper testbench: model vectors, Verilator build and run
. "$(dirname "$0")/unit_steps.sh"
build=${BUILD_DIR:-$root/build/unit}/gauge_unwrap
mkdir -p "$build"

python3 "$root/tests/unit/gen_unwrap_vectors.py" "$build" "$seed"

build_bench "$build/build.log" -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module tb --Mdir "$build/obj" -o gauge_unwrap_tb \
  "$root/rtl/rivulet_pkg.sv" "$root/rtl/lib/reset_retime.sv" "$root/rtl/lib/reset_mux.sv" \
  "$root/rtl/lib/clock_gate.sv" "$root/rtl/lib/ram_1p_512x64.sv" \
  "$root/rtl/gauge_diff.sv" "$root/rtl/unwrapper.sv" "$root/tests/unit/gauge_unwrap_tb.sv" \
  "$root/tb/cells/sg13g2_cells.sv" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

"$build/obj/gauge_unwrap_tb" +vectors="$build"
