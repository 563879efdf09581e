#!/bin/sh
# Inverse pass unit test: model vectors, Verilator build and run
. "$(dirname "$0")/unit_steps.sh"
unit_work ifft32

python3 "$root/tests/unit/ifft32_vectors.py" --seed "$seed" --out .
build_stream ifft32 "$root/rtl/lib/clock_gate.sv" "$root/rtl/ifft32.sv"
run_bench run.log ./obj_dir/ifft32_tb
tail -n 2 run.log | grep -q " 0 failed"
