# Final checks, the sign-off views of the routed design, and its timing on extracted wires

source [file dirname [info script]]/corners.tcl
read_db $build/pnr/eco.odb
set ::clock_tree_built 1
read_modes
set reports $build/reports

check_placement -verbose -report_file_name $reports/final_placement.rpt
set antennas [check_antennas -report_file $reports/final_antenna.rpt]
set markers [route_markers $reports/final_drc.rpt]

# Views before extraction, which drops the router's patches
write_db $build/pnr/final.odb
write_def $build/pnr/final.def
write_verilog $build/pnr/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/pnr/final.spef
read_spef $build/pnr/final.spef
report_scenes $reports/final_summary.rpt
set summary [open $reports/final_summary.rpt a]
puts $summary "antenna violations $antennas, router markers $markers"
tee -variable design_area -quiet report_design_area
puts $summary [string trim $design_area]
close $summary
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 3 -digits 3 > $reports/final_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 3 -digits 3 > $reports/final_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
