# Rivulet-DAS, mode func: the four functional clocks, test logic held off

# Mode
# Test clock muxes and reset muxes pass the functional clocks and resets
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in functional operation; mode shift holds it high
set_case_analysis 0 [get_ports scan_en]

# clk_core: processing chain, ring read side, output write side, reset controller
# Its period and setup uncertainty are the level's. A speed grade sets core_period_ns and
# core_setup_uncertainty_ns in its own mode file, which then reads this one; releases 1.0 to 2.2 set neither and
# take 8.333 and 0.25 here.
if {![info exists core_period_ns]} { set core_period_ns 8.333 }
if {![info exists core_setup_uncertainty_ns]} { set core_setup_uncertainty_ns 0.25 }
create_clock -name clk_core -period $core_period_ns [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_uncertainty_ns [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_adc: capture and ring write, forwarded with the ADC data
create_clock -name clk_adc -period 12.5 [get_ports clk_adc]
set_clock_uncertainty -setup 0.375 [get_clocks clk_adc]
set_clock_uncertainty -hold 0.05 [get_clocks clk_adc]

# clk_out: output buffer read side and AXI4-Stream stage
create_clock -name clk_out -period 10.0 [get_ports clk_out]
set_clock_uncertainty -setup 0.30 [get_clocks clk_out]
set_clock_uncertainty -hold 0.05 [get_clocks clk_out]

# clk_apb: APB4 slave and registers
create_clock -name clk_apb -period 20.0 [get_ports clk_apb]
set_clock_uncertainty -setup 0.60 [get_clocks clk_apb]
set_clock_uncertainty -hold 0.05 [get_clocks clk_apb]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads of every port
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports axis_*]

source /opt/signoff/sdc.tcl

# West: ADC data, valid 5.6 ns after clk_adc rises at the pin and held 0.5 ns
set adc_data [get_ports {adc_i[*] adc_q[*] adc_marker}]
set_input_delay -clock clk_adc -max 5.6 $adc_data
set_input_delay -clock clk_adc -min 0.5 $adc_data

# North: APB4 against the mean clk_apb arrival at its registers
set apb_in [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set apb_clock [at_mean_arrival clk_apb]
set_input_delay {*}$apb_clock -max 8.0 $apb_in
set_input_delay {*}$apb_clock -min 0.0 $apb_in
set_output_delay {*}$apb_clock -max 8.0 $apb_out
set_output_delay {*}$apb_clock -min 0.0 $apb_out

# East: AXI4-Stream against clk_out at the pin, 65% of the period outside the block
set axis_in [get_ports axis_tready]
set axis_out [get_ports {axis_tdata[*] axis_tvalid axis_tlast}]
set_input_delay -clock clk_out -max 6.5 $axis_in
set_input_delay -clock clk_out -min 0.0 $axis_in
set_output_delay -clock clk_out -max 6.5 $axis_out
set_output_delay -clock clk_out -min 0.0 $axis_out

# Asynchronous ports
# por_n, adc_clk_ok and stop_req only reach reset synchronizers or two-flop synchronizers, so they get a
# bound on their wire and buffer delay instead of a clocked budget
set async_in [get_ports {por_n adc_clk_ok stop_req}]
set_max_delay 6.0 -ignore_clock_latency -from $async_in
# Hold is meaningless on an asynchronous input: the synchronizer resolves any arrival
set_false_path -hold -from $async_in
# stop_ack is a registered handshake output read asynchronously by the chip; its path is bounded instead
set_max_delay 6.0 -ignore_clock_latency -to [get_ports stop_ack]
# The handshake partner synchronizes stop_ack, so no hold requirement exists at the port
set_false_path -hold -to [get_ports stop_ack]

# Scan inputs
# The chip holds scan_in static outside test, and mode shift carries their real budget; here they are
# timed against the mean clk_core arrival with a nominal 2 ns outside delay, so that the stitched paths into the chains stay checked
set scan_clock [at_mean_arrival clk_core]
set_input_delay {*}$scan_clock -max 2.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -min 0.0 [get_ports {scan_in[*]}]

# Clock-domain crossings
# Every crossing ends on a two-flop synchronizer or on data held stable by a synchronized qualifier, so
# each is bounded to 6 ns of wire and cell delay, without clock latency, to keep Gray pointers coherent
foreach {launch capture} {
  clk_adc clk_core
  clk_core clk_adc
  clk_core clk_out
  clk_out clk_core
  clk_apb clk_core
  clk_core clk_apb
  clk_adc clk_apb
  clk_out clk_apb
} {
  set_max_delay 6.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  # Hold across unrelated clocks has no meaning; the synchronizer takes any arrival
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
