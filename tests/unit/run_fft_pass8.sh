#!/bin/sh
# 8-point pass unit test: generated slots, Verilator build and run
. "$(dirname "$0")/unit_steps.sh"
unit_work fft_pass8

python3 "$root/tests/unit/band_path_vectors.py" --seed "$seed" --out .
build_stream fft_pass8 --timescale 1ns/1ps "$root/rtl/fft_pass8.sv"
run_bench run.log ./obj_dir/fft_pass8_tb $(cat sizes.txt)
! grep -q "%Error" run.log
tail -n 2 run.log | grep -q " 0 failed"
