# Clock trees from the test clock muxes, then setup and hold repair in both modes at both corners

source [file dirname [info script]]/corners.tcl
read_db $build/pnr/placed.odb
read_modes

# Tree roots
# The clk_adc and clk_out muxes move to their own pins, so that the port registers hang on short trees. The
# floorplan leaves them with the reset controller in the south gap, and every clock edge would then cross the
# die twice.
proc move_to_pin {inst_name port_name inset} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set pin_box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin] + [dbu $inset]), [$core xMax] - [dbu $inset])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin] + [dbu $inset]), [$core yMax] - [dbu $inset])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
move_to_pin u_rst_clk_ctrl.u_adc_clock_mux.u_mux clk_adc 4.0
move_to_pin u_rst_clk_ctrl.u_out_clock_mux.u_mux clk_out 4.0
detailed_placement

# Port buffers
# Clocks and the ports under case analysis get none.
buffer_ports
detailed_placement

# Slew on scan_clk and the mux selects, which now run to both edges
estimate_parasitics -placement
repair_design

# Trees
build_clock_trees $clock_tree_max_skew {*}$clock_tree_options
if {$clock_tree_steps ne ""} {
  source [file dirname [info script]]/$clock_tree_steps
}

# Port budgets follow the trees
set ::clock_tree_built 1
read_constraints

estimate_parasitics -placement
report_clock_skew -digits 3

# Setup and hold repair
# Hold keeps 0.1 ns in hand, which the SRAM inputs need.
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose -report_file_name $build/pnr/check_cts.rpt

estimate_parasitics -placement
report_scenes $build/reports/cts_summary.rpt

write_db $build/pnr/cts.odb
