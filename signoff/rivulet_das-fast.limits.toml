# Rivulet-DAS speed grade (release 3.0) sign-off limits, from the specification's targets: release 2.2 with clk_core at 140 MHz
kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 31,000 cells, since synthesis settings alone move the count by half
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.0

# Functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.215]

[[timing.clock]]
name = ["clk_adc"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["clk_out"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["clk_apb"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# Scan shift
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# West: ADC data, valid 5.6 ns after clk_adc rises at the pins and held 0.5 ns
[[timing.port]]
name = ["adc_i*", "adc_q*", "adc_marker"]
modes = ["func"]
input_ns = [0.5, 5.6]
against = "pin"

# North: APB4
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# East: AXI4-Stream to the framer across the die, clk_out insertion counted
[[timing.port]]
name = ["axis_*"]
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
against = "pin"
load_ff = 20

# Every port in scan shift, against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput: core cycles to process one 4,096-sample frame, less waits for samples (FIGURE frame_cycles)
[[goal]]
figure = "bench_frame_cycles"
max = 5504

# Outline of the compact derivative, which this speed grade keeps: 1.6 : 1, long side west to east, 70% starting
# utilization with the scan flops and spare cells swapped in, 24% below the outline of release 1.0
[[goal]]
figure = "die_area_um2"
max = 2330000
