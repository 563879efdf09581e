# Speed grade (release 3.0): release 2.2's level settings in the compact outline, with clk_core at 140 MHz

source [file dirname [info script]]/level_lp.tcl

# Reads of the 512-word macros
# Their slow-corner read data arrive too late for a balanced tree at 7.142 ns (run record speed grade profile).
# The registers that take them get the scan flop with the shorter setup, and the step after the tree delays
# their clock behind the macro's. The specification allows 0.35 ns between a macro's clock pin and its latest
# capture register; the routed layout adds up to 0.03 ns to the offset set here on estimated wires (run record
# speed grade layout), so the frame buffer banks stop short of it. The state banks need less and stop at a
# smaller slack.
set read_capture_macros {
  u_frame_buffer.u_bank0.u_macro
  u_frame_buffer.u_bank1.u_macro
  u_unwrapper.g_bank\[0\].u_state.u_macro
  u_unwrapper.g_bank\[1\].u_state.u_macro
}
set scan_fast_setup_macros $read_capture_macros
set clock_tree_steps macro_skew.tcl
# Macro, target read slack and largest offset, in ns on wires estimated from the placement
set macro_skew_macros {
  u_frame_buffer.u_bank0.u_macro           0.10 0.345
  u_frame_buffer.u_bank1.u_macro           0.10 0.345
  u_unwrapper.g_bank\[0\].u_state.u_macro  0.02 0.28
  u_unwrapper.g_bank\[1\].u_state.u_macro  0.02 0.27
}
set macro_skew_buffers {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_16}
set macro_skew_rounds 12
set macro_skew_max_clock_slew 0.17

# On the routed layout the step trims each macro's offset to within the specification with a little margin
set eco_steps macro_skew_eco.tcl
set macro_skew_eco_max_offset 0.349
set macro_skew_eco_macros {
  u_frame_buffer.u_bank0.u_macro           0.005
  u_frame_buffer.u_bank1.u_macro           0.005
  u_unwrapper.g_bank\[0\].u_state.u_macro  0.005
  u_unwrapper.g_bank\[1\].u_state.u_macro  0.005
}
