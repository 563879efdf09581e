# Functional ECO 1, second part: electrical repair of the patch, antennas, fill, detailed route, hold on
# extracted wires, and the final views with a report of what changed against the base

source [file dirname [info script]]/corners.tcl
set eco $::env(ECO_DIR)
set reports $eco/reports
read_db $eco/pnr/eco1_groute.odb
set ::clock_tree_built 1
read_modes
set block [ord::get_db_block]
set scenes {func_slow func_fast shift_slow shift_fast}

# Cells that the base placed stay locked through every legalization here
proc lock_base {status} {
  foreach inst [$::block getInsts] {
    if {![string match eco1_* [$inst getName]] && ![dict exists $::new_registers [$inst getName]]} {
      $inst setPlacementStatus $status
    }
  }
}
set new_registers {}
foreach name [split [string trim [exec grep {^eco_register} $eco/pnr/eco_edits.tcl | cut -d " " -f 2]] "\n"] {
  dict set new_registers [string map {\{ {} \} {}} $name] 1
}

proc connections {} {
  set result {}
  foreach net [$::block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}

# Slew, capacitance and fanout of the new nets
set before [connections]
# Hold gets a small margin here, on global routes, since a repair after detailed routing legalizes on its own
# and moved cells of the base.
global_route -start_incremental
lock_base LOCKED
repair_design
repair_timing -hold -hold_margin 0.05 -skip_pin_swap
detailed_placement
lock_base PLACED
set after [connections]
set repaired 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr repaired
  }
}
global_route -end_incremental -congestion_report_file $reports/eco1_congestion_repair.rpt
puts "ECO repair: $repaired nets changed by the electrical repair"
estimate_parasitics -global_routing
report_scenes $reports/eco1_groute_repair.rpt

# Antennas, fill and detailed route
lock_base LOCKED
repair_antennas sg13g2_antennanp
lock_base PLACED
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose -report_file_name $reports/eco1_check_route.rpt
set threads [ord::thread_count]
set_thread_count 8
detailed_route -output_drc $reports/eco1_route_drc.rpt -verbose 1
set_thread_count $threads

# Hold on extracted wires, repaired only where it is missed
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/pnr/eco1_route.spef
read_spef $eco/pnr/eco1_route.spef
report_scenes $reports/eco1_extracted.rpt
set worst_hold 1.0
foreach scene $scenes {
  set worst_hold [expr {min($worst_hold, [sta::worst_slack -min -scene $scene])}]
}
if {$worst_hold < 0.0} {
  lock_base LOCKED
  set_thread_count 8
  repair_extracted $platform/rcx_patterns.rules 0.02
  set_thread_count $threads
  lock_base PLACED
}

check_placement -verbose -report_file_name $reports/eco1_final_placement.rpt
set antennas [check_antennas -report_file $reports/eco1_antenna.rpt]
set markers [route_markers $reports/eco1_drc.rpt]
if {$markers > 0 || $antennas > 0} {
  puts stderr "ECO: $markers router markers and $antennas antenna violations"
  exit 1
}

# Views before extraction, which drops the router's patches
write_db $eco/pnr/final.odb
write_def $eco/pnr/final.def
write_verilog $eco/pnr/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/pnr/final.spef
read_spef $eco/pnr/final.spef
report_scenes $reports/final_summary.rpt
set summary [open $reports/final_summary.rpt a]
puts $summary "antenna violations $antennas, router markers $markers"
tee -variable design_area -quiet report_design_area
puts $summary [string trim $design_area]
close $summary
foreach scene $scenes {
  report_checks -path_delay max -scenes $scene -group_path_count 3 -digits 3 > $reports/final_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 3 -digits 3 > $reports/final_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
