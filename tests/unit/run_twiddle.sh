#!/bin/sh
# Twiddle unit test: model vectors, Verilator build and run
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build}/unit/twiddle
seed=${SEED:-1}
mkdir -p "$work"
cd "$work"

python3 "$root/tests/unit/pass16_vectors.py" twiddle --seed "$seed" --out .

verilator --binary --timing -j 4 -Wno-fatal --top-module tb -o twiddle_tb \
  "$root/rtl/lib/reset_mux.sv" "$root/rtl/lib/reset_retime.sv" "$root/tb/cells/sg13g2_cells.sv" \
  "$root/rtl/rivulet_pkg.sv" "$root/rtl/complex_multiply.sv" \
  "$root/rtl/twiddle.sv" "$root/tests/unit/twiddle_tb.sv" > build.log 2>&1 || { cat build.log; exit 1; }

./obj_dir/twiddle_tb +verilator+error+limit+1000 +verilator+quiet | tee run.log
grep -Eq "^[0-9]+ passed, 0 failed$" run.log
