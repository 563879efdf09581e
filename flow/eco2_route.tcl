# Metal-only ECO 2, second part: the touched nets routed alone, every other wire held, and the final views
# The router may push wires that it loads aside, so every net it must not route is made special for the route,
# with its wire's shapes as special boxes, and gets its own wire back afterwards.

source [file dirname [info script]]/corners.tcl
set eco $::env(ECO2_DIR)
set reports $eco/reports
read_db $eco/pnr/eco2_edit.odb
set ::clock_tree_built 1
read_modes
set block [ord::get_db_block]

set touched {}
foreach name [split [string trim [read [open $eco/pnr/touched_nets.txt]]] "\n"] {
  dict set touched $name 1
}

# Held nets
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $special]
}
puts "ECO 2 route: [llength $held] nets held, [dict size $touched] touched"

# Route of the touched nets
# No repeater may cure an antenna here, since no cell may be added: bridges to an upper layer do it.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -verbose -congestion_report_file $reports/eco2_congestion.rpt
set threads [ord::thread_count]
set_thread_count 8
route_metal_only $reports/eco2_route_drc.rpt
set_thread_count $threads

# Every held net gets its own wire back
set routed {}
foreach item $held {
  lassign $item net wire special
  odb::dbSWire_destroy $special
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    dict set routed [$net getName] 1
    odb::dbWire_destroy [$net getWire]
  }
  $wire attach $net
}
if {[dict size $routed] > 0} {
  puts stderr "ECO 2 route: the router wired held nets: [lrange [dict keys $routed] 0 9]"
  exit 1
}

check_placement -verbose -report_file_name $reports/eco2_final_placement.rpt
set antennas [check_antennas -report_file $reports/eco2_antenna.rpt]
set markers [route_markers $reports/eco2_drc.rpt]
if {$markers > 0 || $antennas > 0} {
  puts stderr "ECO 2 route: $markers router markers and $antennas antenna violations"
  exit 1
}

# Do-not-touch flags of the spares and their nets, which the DEF does not carry, for the spare check
set flags [open $eco/pnr/spare_flags.txt w]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    puts $flags "inst [$inst getName] [$inst isDoNotTouch]"
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    puts $flags "net [$net getName] [$net isDoNotTouch]"
  }
}
close $flags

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
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 3 -digits 3 > $reports/final_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 3 -digits 3 > $reports/final_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt

# Paths through the patch
set patch_pins {}
foreach line [lrange [split [string trim [read [open $eco/pnr/eco2_edits.csv]]] "\n"] 1 end] {
  lassign [split $line ,] cell master pin
  if {$pin in {D A A1 A2 B B1}} {
    lappend patch_pins "$cell/$pin"
  }
}
set out [open $reports/eco2_paths.rpt w]
close $out
foreach scene {func_slow func_fast} {
  foreach delay {max min} {
    report_checks -path_delay $delay -scenes $scene -through [get_pins $patch_pins] -group_path_count 6 -digits 3 \
      >> $reports/eco2_paths.rpt
  }
}
