# Detailed placement and the placed timing at the slow corner, ideal clocks

source [file dirname [info script]]/libraries.tcl
read_db $build/pnr/scan_stitch.odb
source [file dirname [info script]]/constraints.tcl
require_constrained "Detailed placement"

# Slew, load and fanout first, since the reset and scan enable trees are still bare; then setup
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $build/pnr/check_placement.rpt

# No clock tree yet: clocks stay ideal, with the 5% derate and the constraints' setup uncertainty
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/placed_hold.rpt
set summary [open $reports/placed_summary.rpt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  tee -variable ::slack_report -quiet [list report_checks -path_delay max -path_group $name -format end -digits 3]
  set worst ""
  foreach line [split $::slack_report "\n"] {
    if {[regexp {\s(-?[0-9]+\.[0-9]+)\s*\(?(VIOLATED|MET)\)?\s*$} $line -> slack]} {
      set worst $slack
      break
    }
  }
  puts $summary [format "%-10s setup WNS %s ns" $name $worst]
}
puts $summary "design   setup WNS [sta::worst_slack -max] ns, TNS [sta::total_negative_slack -max] ns"
puts $summary "design   hold WNS [sta::worst_slack -min] ns"
close $summary

write_db $build/pnr/placed.odb
write_def $build/pnr/placed.def
write_verilog $build/pnr/placed.v
