#!/bin/sh
# Unit test of fft_pass16: model vectors, Verilator build and run
. "$(dirname "$0")/unit_steps.sh"
unit_work fft_pass16

python3 "$root/tests/unit/pass16_vectors.py" fft_pass16 --seed "$seed" --out .
build_stream fft_pass16 "$root/rtl/complex_multiply.sv" "$root/rtl/fft_pass16.sv"
run_bench run.log ./obj_dir/fft_pass16_tb
grep -Eq "^[0-9]+ passed, 0 failed$" run.log
