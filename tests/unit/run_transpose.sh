#!/bin/sh
# Transpose unit test: generated slots, Verilator build and run
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build}/unit/transpose
seed=${SEED:-1}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"
cd "$work"

python3 "$root/tests/unit/band_path_vectors.py" --seed "$seed" --out .

verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -DFUNCTIONAL --top-module tb -o transpose_tb \
  "$root/rtl/rivulet_pkg.sv" "$root/rtl/lib/reset_mux.sv" "$root/rtl/lib/reset_retime.sv" \
  "$root/rtl/lib/ram_1p_256x32.sv" "$root/tb/cells/sg13g2_cells.sv" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/rtl/transpose.sv" "$root/tests/unit/transpose_tb.sv" > build.log 2>&1 || { cat build.log; exit 1; }

./obj_dir/transpose_tb $(cat sizes.txt) +verilator+error+limit+1000 +verilator+quiet | tee run.log
! grep -q "%Error" run.log
tail -n 2 run.log | grep -q " 0 failed"
