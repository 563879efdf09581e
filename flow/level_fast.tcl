# Speed grade (release 3.0): release 2.2's level settings in the compact outline, with clk_core at 140 MHz

source [file dirname [info script]]/level_lp.tcl

# Reads of the 512-word macros
# Their slow-corner read data arrive too late for a balanced tree at 7.142 ns (run record speed grade profile).
# The registers that take them get the scan flop with the shorter setup, and the step after the tree delays
# their clock behind the macro's, by at most macro_skew_max_offset, which leaves the specification's 0.35 ns
# limit a margin for routing.
set read_capture_macros {
  u_frame_buffer.u_bank0.u_macro
  u_frame_buffer.u_bank1.u_macro
  u_unwrapper.g_bank\[0\].u_state.u_macro
  u_unwrapper.g_bank\[1\].u_state.u_macro
}
set scan_fast_setup_macros $read_capture_macros
set macro_skew_macros $read_capture_macros
set clock_tree_steps macro_skew.tcl
set macro_skew_buffers {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_16}
set macro_skew_rounds 12
set macro_skew_target_slack 0.10
set macro_skew_max_offset 0.34
set macro_skew_max_clock_slew 0.17
