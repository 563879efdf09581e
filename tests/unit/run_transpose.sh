#!/bin/sh
# Transpose unit test: generated slots, Verilator build and run
. "$(dirname "$0")/unit_steps.sh"
unit_work transpose

python3 "$root/tests/unit/band_path_vectors.py" --seed "$seed" --out .
build_stream transpose --timescale 1ns/1ps -DFUNCTIONAL "$root/rtl/lib/ram_1p_256x32.sv" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/rtl/transpose.sv"
run_bench run.log ./obj_dir/transpose_tb $(cat sizes.txt)
! grep -q "%Error" run.log
tail -n 2 run.log | grep -q " 0 failed"
