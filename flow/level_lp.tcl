# Low-power derivative: revision 2.1 in the compact outline, pin plan and spare plan, with its own clock trees

source [file dirname [info script]]/level_compact.tcl

# Clock trees
# Leaves keep the eight-sink rule, which is the Liberty fanout limit. Their slew aim at the clock pins rises
# from the libraries' 92 ps to 130 ps at the slow corner, so that buf_2 and inv_4 leaves take the eight sinks
# where buf_4 did. A buffer's internal power at the typical corner is about four times that of the inverter
# of the same drive, so inverter leaves stay in the list. Clock-pin slew stays near 100 ps at the typical
# corner, against the 150 ps limit.
set clock_tree_max_slew 0.13

# Spares: release 2.0's plan of 10 x 6 tiles and 46 groups, kept for its metal-only ECOs although the gated
# netlist's size would ask for more
set spare_tiles {10 6}

# Antennas
# The sign-off's antenna check reads each SRAM input's gate area from the pin's own layer, where the router
# reads it from Metal3, and it found a long Metal2 wire on an address pin of the first 2.2 layout (ratio 214
# against 200) that the router's check passed.
set macro_gate_area_on_pin_layer 1
