# Rivulet-DAS, mode shift: scan_clk through the test clock muxes at every domain root

# Mode
# Test clock muxes select scan_clk and reset muxes select por_n
set_case_analysis 1 [get_ports test_mode]
# Scan flops take their scan input
set_case_analysis 1 [get_ports scan_en]

# scan_clk: every register
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads of every port
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports axis_*]

source /opt/signoff/sdc.tcl

# Every port against the mean scan_clk arrival
set shift_in [get_ports {clk_core clk_adc clk_out clk_apb por_n stop_req test_mode scan_en scan_in[*]
  apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]
  adc_clk_ok adc_i[*] adc_q[*] adc_marker axis_tready}]
set shift_clock [at_mean_arrival scan_clk]
set_input_delay {*}$shift_clock -max 10.0 $shift_in
set_input_delay {*}$shift_clock -min 0.0 $shift_in
set_output_delay {*}$shift_clock -max 10.0 [all_outputs]
set_output_delay {*}$shift_clock -min 0.0 [all_outputs]
