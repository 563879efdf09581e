#!/bin/sh
# Ring path test: capture, frame buffer and segment reader, at the default drain and at a short one
. "$(dirname "$0")/unit_steps.sh"
unit_work ring

for drain in ${DRAINS:-8 3}; do
  build_bench build_$drain.log -DFUNCTIONAL --top-module tb -GDRAIN=$drain --Mdir obj_$drain -o ring_tb \
    "$root/rtl/rivulet_pkg.sv" "$root/rtl/lib/sync2.sv" "$root/rtl/lib/reset_mux.sv" \
    "$root/rtl/lib/reset_retime.sv" "$root/rtl/lib/ram_2p_512x32.sv" "$root/tb/cells/sg13g2_cells.sv" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$root/rtl/adc_capture.sv" "$root/rtl/frame_buffer.sv" "$root/rtl/seg_reader.sv" \
    "$root/tests/unit/ring_tb.sv"
  run_bench run_$drain.log ./obj_$drain/ring_tb
  tail -n 2 run_$drain.log | grep -q " 0 failed"
done
