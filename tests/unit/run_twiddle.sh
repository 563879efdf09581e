#!/bin/sh
# Twiddle unit test: model vectors, Verilator build and run
. "$(dirname "$0")/unit_steps.sh"
unit_work twiddle

python3 "$root/tests/unit/pass16_vectors.py" twiddle --seed "$seed" --out .
build_stream twiddle "$root/rtl/complex_multiply.sv" "$root/rtl/twiddle.sv"
run_bench run.log ./obj_dir/twiddle_tb
grep -Eq "^[0-9]+ passed, 0 failed$" run.log
