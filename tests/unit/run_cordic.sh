#!/bin/sh
# CORDIC unit test: model vectors, Verilator build and run
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build}/unit/cordic
seed=${SEED:-1}
mkdir -p "$work"
cd "$work"

python3 "$root/tests/unit/cordic_vectors.py" --seed "$seed" --out .

verilator --binary --timing -j 4 -Wno-fatal --top-module tb -o cordic_tb \
  "$root/rtl/rivulet_pkg.sv" "$root/rtl/lib/reset_mux.sv" "$root/rtl/lib/reset_retime.sv" \
  "$root/rtl/lib/clock_gate.sv" "$root/tb/cells/sg13g2_cells.sv" "$root/rtl/cordic.sv" \
  "$root/tests/unit/cordic_tb.sv" > build.log 2>&1 || { cat build.log; exit 1; }

./obj_dir/cordic_tb +verilator+error+limit+1000 +verilator+quiet | tee run.log
tail -n 2 run.log | grep -q " 0 failed"
