#!/bin/sh
# Gauge difference and unwrapper testbench: model vectors, Verilator build and run
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-/var/cache/rivulet/work/D}/gauge_unwrap
seed=${SEED:-1}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

python3 "$root/tests/unit/gen_unwrap_vectors.py" "$build" "$seed"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module tb --Mdir "$build/obj" -o gauge_unwrap_tb \
  "$root/rtl/rivulet_pkg.sv" "$root/rtl/lib/reset_retime.sv" "$root/rtl/lib/reset_mux.sv" \
  "$root/rtl/lib/clock_gate.sv" "$root/rtl/lib/ram_1p_512x64.sv" \
  "$root/rtl/gauge_diff.sv" "$root/rtl/unwrapper.sv" "$root/tests/unit/gauge_unwrap_tb.sv" \
  "$root/tb/cells/sg13g2_cells.sv" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

"$build/obj/gauge_unwrap_tb" +vectors="$build"
