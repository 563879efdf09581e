#!/bin/sh
# CORDIC unit test: model vectors, Verilator build and run
. "$(dirname "$0")/unit_steps.sh"
unit_work cordic

python3 "$root/tests/unit/cordic_vectors.py" --seed "$seed" --out .
build_stream cordic "$root/rtl/lib/clock_gate.sv" "$root/rtl/cordic.sv"
run_bench run.log ./obj_dir/cordic_tb
tail -n 2 run.log | grep -q " 0 failed"
