# ECO on the routed design: timing repair on extracted wires, with the router's and antenna checks of the result

source [file dirname [info script]]/corners.tcl
read_db $build/pnr/route.odb
set ::clock_tree_built 1
read_modes
set reports $build/reports
set scenes {func_slow func_fast shift_slow shift_fast}

# Slack on extracted wires, read back from SPEF as in the final stage, since the session's own annotation after
# extraction gave hold slacks up to 0.57 ns lower at the SRAM pins
proc worst_slacks {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set slacks {}
  foreach scene $::scenes {
    dict set slacks $scene [list [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
  return $slacks
}

# A net counts as rerouted when its wire's length, element count or extent has changed
proc layout_state {} {
  set masters {}
  set wires {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set box [$wire getBBox]
    dict set wires [$net getName] [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list $masters $wires]
}

# Before
set slacks_before [worst_slacks $build/pnr/route.spef]
if {$eco_steps ne ""} {
  source [file dirname [info script]]/$eco_steps
  set slacks_before [worst_slacks $build/pnr/route.spef]
}
lassign [layout_state] masters_before wires_before

# Repair
# The SRAM address pins lose most of their hold margin between global and detailed routes. The repair routes
# what it changes, so it gets the router's eight threads.
set threads [ord::thread_count]
set_thread_count 8
repair_extracted $platform/rcx_patterns.rules 0.1
set_thread_count $threads

# After
set slacks_after [worst_slacks $build/pnr/eco.spef]
lassign [layout_state] masters_after wires_after
set markers [route_markers $reports/eco_drc.rpt]
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]

# Changes
# Fill cells come and go around every cell that the repair moves, so they are counted apart from the logic.
set added {}
set removed {}
set resized {}
set fill_added 0
set fill_removed 0
dict for {name master} $masters_after {
  if {![dict exists $masters_before $name]} {
    if {[string match sg13g2_fill_* $master]} {
      incr fill_added
    } else {
      dict incr added $master
    }
  } elseif {[dict get $masters_before $name] ne $master} {
    lappend resized "$name [dict get $masters_before $name] -> $master"
  }
}
dict for {name master} $masters_before {
  if {![dict exists $masters_after $name]} {
    if {[string match sg13g2_fill_* $master]} {
      incr fill_removed
    } else {
      dict incr removed $master
    }
  }
}
set rerouted {}
set new_nets 0
dict for {name wire} $wires_after {
  if {![dict exists $wires_before $name]} {
    lappend rerouted $name
    incr new_nets
  } elseif {[dict get $wires_before $name] ne $wire} {
    lappend rerouted $name
  }
}
set unrouted 0
dict for {name wire} $wires_before {
  if {![dict exists $wires_after $name]} {
    incr unrouted
  }
}

proc count_by_master {counts} {
  set total 0
  set parts {}
  foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    incr total $count
    lappend parts "$master $count"
  }
  return [expr {$total == 0 ? "0" : "$total ([join $parts {, }])"}]
}

# Report
set out [open $reports/eco.rpt w]
puts $out "ECO on the extracted wires of route.odb, hold margin 0.1 ns\n"
puts $out [format "%-11s %12s %12s %12s %12s" scene "setup before" "setup after" "hold before" "hold after"]
foreach scene $scenes {
  lassign [dict get $slacks_before $scene] setup_before hold_before
  lassign [dict get $slacks_after $scene] setup_after hold_after
  puts $out [format "%-11s %12.3f %12.3f %12.3f %12.3f" $scene $setup_before $setup_after $hold_before $hold_after]
}
puts $out ""
set changes [expr {[dict size $added] + [dict size $removed] + [llength $resized] + [llength $rerouted] + $unrouted \
  + $fill_added + $fill_removed}]
if {$changes == 0} {
  puts $out "Nothing changed: no cell added, removed or resized, and no net rerouted."
} else {
  puts $out "cells added     [count_by_master $added]"
  puts $out "cells removed   [count_by_master $removed]"
  puts $out "cells resized   [llength $resized]"
  puts $out "fill cells      $fill_added added, $fill_removed removed"
  puts $out "nets rerouted   [llength $rerouted] ($new_nets of them new), $unrouted nets gone"
}
puts $out "router markers  $markers"
puts $out "antennas        $antennas violations"
if {[llength $resized] > 0} {
  puts $out "\nresized:\n  [join $resized "\n  "]"
}
if {[llength $rerouted] > 0} {
  puts $out "\nrerouted:\n  [join [lsort -dictionary $rerouted] "\n  "]"
}
close $out
puts [exec head -n 16 $reports/eco.rpt]

# The result goes on only when the router's checker and the antenna check are clean on it
if {$markers > 0 || $antennas > 0} {
  puts stderr "ECO: $markers router markers and $antennas antenna violations, see $reports/eco_drc.rpt and $reports/eco_antenna.rpt"
  exit 1
}
write_db $build/pnr/eco.odb
