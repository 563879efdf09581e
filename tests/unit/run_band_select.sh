#!/bin/sh
# Band select unit test: generated slots, Verilator build and run
. "$(dirname "$0")/unit_steps.sh"
unit_work band_select

python3 "$root/tests/unit/band_path_vectors.py" --seed "$seed" --out .
build_stream band_select --timescale 1ns/1ps "$root/rtl/lib/clock_gate.sv" "$root/rtl/band_select.sv"
run_bench run.log ./obj_dir/band_select_tb $(cat sizes.txt)
! grep -q "%Error" run.log
tail -n 2 run.log | grep -q " 0 failed"
