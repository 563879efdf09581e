#!/bin/sh
# 8-point pass unit test: generated slots, Verilator build and run
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build}/unit/fft_pass8
seed=${SEED:-1}
mkdir -p "$work"
cd "$work"

python3 "$root/tests/unit/band_path_vectors.py" --seed "$seed" --out .

verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal --top-module tb -o fft_pass8_tb \
  "$root/rtl/rivulet_pkg.sv" "$root/rtl/lib/reset_mux.sv" "$root/rtl/lib/reset_retime.sv" \
  "$root/tb/cells/sg13g2_cells.sv" \
  "$root/rtl/fft_pass8.sv" "$root/tests/unit/fft_pass8_tb.sv" > build.log 2>&1 || { cat build.log; exit 1; }

./obj_dir/fft_pass8_tb $(cat sizes.txt) +verilator+error+limit+1000 +verilator+quiet | tee run.log
! grep -q "%Error" run.log
tail -n 2 run.log | grep -q " 0 failed"
