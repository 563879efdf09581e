# laypnr's own commands and options, behind the procs that the layout stages from the clock tree on call

# Clock trees
# laypnr's builder spends skew on timing unless -max_skew bounds it. A level's clock_tree_max_slew replaces the
# libraries' slew aim at the clock pins (-max_slew), at the slow corner.
proc build_clock_trees {max_skew args} {
  if {[info exists ::clock_tree_max_slew] && $::clock_tree_max_slew ne ""} {
    lappend args -max_slew $::clock_tree_max_slew
  }
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

# Repair on extracted wires in the ECO stage, which routes again what it changes
proc repair_extracted {rules hold_margin} {
  repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
    -repair_args -skip_pin_swap
}

# Markers of the router's own checker on the routed design
proc route_markers {report} {
  tee -variable ::route_check [list detailed_route -check_only -output_drc $report]
  regexp {Number of violations = ([0-9]+)} $::route_check -> markers
  return $markers
}

# Detailed route of a metal-only ECO: antennas are cured by metal bridges alone, and with timing left out no
# repeater is placed, so the route adds no cell
proc route_metal_only {report} {
  detailed_route -output_drc $report -verbose 1 -bridge_antennas -no_timing
}
