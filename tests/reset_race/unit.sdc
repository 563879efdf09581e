# One clock for a unit synthesized alone; the check times its netlist with a fixed delay per cell instead
create_clock -name clk -period 10.0 [get_ports clk]
