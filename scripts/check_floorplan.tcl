# Holds the placed or routed design and the flow's settings to the floorplan and scan targets
# CHECK_STAGE=start judges the outline, utilization and scan swap at the start of placement and records the macro
# places in CHECK_MACROS; placed and routed judge the outline and the rest, with the macros held to that record.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/libraries.tcl
source $flow_dir/scan_domains.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set stage $::env(CHECK_STAGE)

set faults 0
set refused {}
proc fault {text} {
  global faults
  incr faults
  puts "FAIL $text"
}
proc pass {text} {
  puts "ok   $text"
}
proc refuse {item text} {
  lappend ::refused $item
  puts "n/a  $item: $text"
}
proc finish {} {
  global faults refused
  set not_judged [expr {[llength $refused] > 0 ? ", not judged here: [join $refused {, }]" : ""}]
  if {$faults > 0} {
    puts "check_floorplan: $faults faults$not_judged"
    exit 1
  }
  puts "check_floorplan: all checks passed$not_judged"
  exit 0
}

if {$stage ni {start placed routed}} {
  fault "CHECK_STAGE is '$stage', not start, placed or routed"
  finish
}

# Outline at its RTL-freeze size, at every stage
set die [$block getDieArea]
set core [$block getCoreArea]
set wanted_die [list 0 0 [dbu $die_width] [dbu $die_height]]
set wanted_core [list [dbu $core_margin_x] [dbu $core_margin_y] \
  [dbu [expr {$die_width - $core_margin_x}]] [dbu [expr {$die_height - $core_margin_y}]]]
foreach {name box wanted} [list die $die $wanted_die core $core $wanted_core] {
  set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set found_um [lmap value $found {format %.2f [um $value]}]
  if {$found ne $wanted} {
    fault "$name is ($found_um) um, fixed at ([lmap value $wanted {format %.2f [um $value]}]) um"
  } else {
    pass "$name ($found_um) um"
  }
}

# Utilization at the start of placement, scan flops swapped in
if {$stage eq "start"} {
  set used 0.0
  set scan_flops 0
  set plain_flops 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set used [expr {$used + double([$box dx]) * [$box dy]}]
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    if {[string match sg13g2_sdf?bp* $master]} {
      incr scan_flops
    } elseif {[dict exists $scan_twin $master]} {
      incr plain_flops
    }
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
  if {abs($utilization - 100.0 * $target_utilization) > 2.0} {
    fault [format "utilization at the start of placement %.1f%%, target %.0f%% +- 2" $utilization [expr {100.0 * $target_utilization}]]
  } else {
    pass [format "utilization at the start of placement %.1f%%" $utilization]
  }
  if {$plain_flops > 0 || $scan_flops == 0} {
    fault "start of placement holds $plain_flops flops without scan and $scan_flops scan flops"
  } else {
    pass "$scan_flops flops swapped to scan before placement"
  }

  # Macro places for the later stages
  if {[info exists ::env(CHECK_MACROS)] && $::env(CHECK_MACROS) ne ""} {
    set record [open $::env(CHECK_MACROS) w]
    set recorded 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        puts $record [list [$inst getName] {*}[$inst getLocation] [$inst getOrient]]
        incr recorded
      }
    }
    close $record
    pass "$recorded macro places recorded"
  }
  finish
}

# Utilization is set for the start of placement. Later databases also hold clock tree, repair, antenna and fill
# cells, so their figure says nothing about the target and is only reported.
if {$stage eq "routed"} {
  set used 0.0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      set used [expr {$used + double([$box dx]) * [$box dy]}]
    }
  }
  set core [$block getCoreArea]
  refuse utilization [format "set for the start of placement and judged there; the routed database adds clock\
    tree, repair and antenna cells (%.1f%% of the core without fill)" \
    [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]]
}

# Outline
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set ratio [expr {double([$core dx]) / [$core dy]}]
if {abs($ratio - $aspect_ratio) > 0.02} {
  fault [format "core is %.3f : 1, target %.1f : 1 with the long side west to east" $ratio $aspect_ratio]
} else {
  pass [format "core %.1f x %.1f um, %.3f : 1" [um [$core dx]] [um [$core dy]] $ratio]
}

# Macros: orientation by the core edge they stand on, pins facing away from it, halos free of cells
proc touching_edges {box} {
  global core_lx core_ly core_ux core_uy
  set edges {}
  set slack [dbu 4.0]
  if {[$box yMax] >= $core_uy - $slack} { lappend edges north }
  if {[$box yMin] <= $core_ly + $slack} { lappend edges south }
  if {[$box xMax] >= $core_ux - $slack && [$box dy] > [$box dx]} { lappend edges east }
  if {[$box xMin] <= $core_lx + $slack && [$box dy] > [$box dx]} { lappend edges west }
  return $edges
}
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {north 0 south 0 east 0 west 0}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    set distances [list north [expr {[$box yMax] - $y}] south [expr {$y - [$box yMin]}] \
      east [expr {[$box xMax] - $x}] west [expr {$x - [$box xMin]}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    dict incr sides $nearest
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
}
set opposite {north south south north east west west east}
set expected_orient {north R0 south MX east R270}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 7} {
  fault "expected 7 SRAM macros, found [llength $macros]"
}

# Macro places and orientations as at the start of placement
set record_file [expr {[info exists ::env(CHECK_MACROS)] ? $::env(CHECK_MACROS) : ""}]
if {$record_file eq "" || [catch {open $record_file} record]} {
  fault "no record of the macro places at the start of placement (CHECK_MACROS '$record_file')"
} else {
  set recorded {}
  foreach line [split [read $record] "\n"] {
    if {[llength $line] == 4} {
      dict set recorded [lindex $line 0] [lrange $line 1 3]
    }
  }
  close $record
  set moved 0
  foreach macro $macros {
    set name [$macro getName]
    set found [list {*}[$macro getLocation] [$macro getOrient]]
    if {![dict exists $recorded $name]} {
      fault "$name is no macro of the start of placement"
      incr moved
    } elseif {$found ne [dict get $recorded $name]} {
      lassign [dict get $recorded $name] x y orient
      fault [format "%s is at (%.2f %.2f) um %s, placed at (%.2f %.2f) um %s at the start of placement" $name \
        [um [lindex $found 0]] [um [lindex $found 1]] [lindex $found 2] [um $x] [um $y] $orient]
      incr moved
    }
    dict unset recorded $name
  }
  foreach name [dict keys $recorded] {
    fault "$name, a macro at the start of placement, is missing"
    incr moved
  }
  if {$moved == 0} {
    pass "[llength $macros] macros where they stood at the start of placement"
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set edges [touching_edges $box]
  set orient [$macro getOrient]
  set facing [pin_side $macro]
  if {[string match *out* $name]} {
    set edge east
  } else {
    set edge [lindex $edges 0]
  }
  if {$edge eq ""} {
    set in_band_ok [expr {$orient in {R0 MX}}]
    if {!$in_band_ok} {
      fault "$name in the band is $orient"
    } else {
      pass "$name in the band, $orient, pins $facing"
    }
    continue
  }
  set wanted [dict get $expected_orient $edge]
  set wanted_facing [dict get $opposite $edge]
  if {$orient ne $wanted || $facing ne $wanted_facing} {
    fault "$name on the $edge edge is $orient with pins facing $facing, planned $wanted facing $wanted_facing"
  } else {
    pass "$name on the $edge edge, $orient, pins facing $facing"
  }
}

set halo [dbu $macro_halo]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo &&
        [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
      if {$intruders < 5} {
        fault "[$inst getName] lies within the halo of [$macro getName]"
      }
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "macro halos of $macro_halo um hold no cells"
} elseif {$intruders > 5} {
  fault "[expr {$intruders - 5}] more cells within halos"
}

# Pins by side
set pin_sides {
  west  {clk_adc adc_*}
  north {clk_apb apb_* por_n}
  east  {clk_out axis_*}
  south {clk_core stop_* scan_* test_mode}
}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  set pin_box [$bterm getBBox]
  set die [$block getDieArea]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set distances [list north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
    east [expr {[$die xMax] - $x}] west [expr {$x - [$die xMin]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  if {$wanted eq "" || $side ne $wanted} {
    fault "pin $name is on the $side edge, planned '$wanted'"
    incr misplaced
  }
  foreach pin [$bterm getBPins] {
    foreach pin_shape [$pin getBoxes] {
      set layer [[$pin_shape getTechLayer] getName]
      if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        fault "pin $name is on $layer, above the signal layers"
        incr misplaced
      }
    }
  }
}
if {$misplaced == 0} {
  pass "[llength [$block getBTerms]] pins on their planned sides and on Metal1 to Metal5"
}

# Routing layers for signals. The routed wires' layers are the sign-off's routing check, against its top layer.
if {$signal_layers ne "Metal1-Metal5"} {
  fault "the flow routes signals on $signal_layers, planned Metal1-Metal5"
} else {
  pass "signals set to Metal1-Metal5"
}

# Scan chains, traced from each scan_in port to the scan inputs and on from each flop's Q, through the buffers and
# inverter pairs that repairs add
# Output of a buffer, inverter or delay cell, or "" for any other cell. Buffers and delay cells drive X and
# inverters Y, so the output is found by direction, never by name.
proc repeater_output {inst} {
  set master [[$inst getMaster] getName]
  if {![string match {sg13g2_[bi][un][fv]_*} $master] && ![string match sg13g2_dlygate* $master]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_through_buffers {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {$current eq "NULL" || [dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set out [repeater_output [$iterm getInst]]
      if {$out ne ""} {
        lappend pending [$out getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc port_through_buffers {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set out [repeater_output [$iterm getInst]]
      if {[$iterm isInputSignal] && $out ne ""} {
        set next [$out getNet]
      }
    }
    set net $next
  }
  return ""
}

# Clock port of a flop and the inverters on the way. The stitcher's clock_domain follows buffers only, which is
# all that a placed design has, while the routed clock trees also hold inverter pairs.
proc clock_root {iterm} {
  set net [$iterm getNet]
  set inverters 0
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverters]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_mux2_* $master]} {
      set net [[$driver findITerm A0] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[repeater_output $driver] ne ""} {
      if {[string match sg13g2_inv_* $master]} {
        incr inverters
      }
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $inverters]
}

set chained [dict create]
set domain_chains [dict create]
set total_chains 0
for {set index 0} {$index < 8} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    fault "no port scan_in\[$index\]"
    continue
  }
  set net [$bterm getNet]
  set chain {}
  set end_gate ""
  while {1} {
    set next ""
    foreach iterm [loads_through_buffers $net] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SCD"} {
        if {$next ne ""} {
          fault "chain $index forks at [[$iterm getInst] getName]"
        }
        set next $inst
      } elseif {[string match *u_scan_out_gate* [$inst getName]]} {
        set end_gate $inst
      }
    }
    if {$next eq "" || [dict exists $chained [$next getName]]} {
      break
    }
    lappend chain $next
    dict set chained [$next getName] $index
    set net [[$next findITerm Q] getNet]
  }
  if {[llength $chain] == 0} {
    fault "scan_in\[$index\] reaches no scan flop"
    continue
  }
  incr total_chains
  set domains {}
  set untraced {}
  set inverted {}
  foreach inst $chain {
    lassign [clock_root [$inst findITerm CLK]] domain inverters
    if {$domain eq ""} {
      lappend untraced [$inst getName]
    } elseif {$domain ni $domains} {
      lappend domains $domain
    }
    if {$inverters % 2} {
      lappend inverted [$inst getName]
    }
  }
  set last [lindex $chain end]
  set end_port ""
  if {$end_gate ne ""} {
    foreach iterm [$end_gate getITerms] {
      if {[$iterm isOutputSignal]} {
        set end_port [port_through_buffers [$iterm getNet]]
      }
    }
  }
  if {[llength $untraced] > 0} {
    fault "chain $index holds [llength $untraced] flops whose clock leads to no clock port, [lindex $untraced 0] first"
  } elseif {[llength $inverted] > 0} {
    fault "chain $index holds [llength $inverted] flops clocked through an odd number of inverters, [lindex $inverted 0] first"
  } elseif {[llength $domains] != 1} {
    fault "chain $index crosses clock domains: $domains"
  } elseif {[is_sync_first_stage [$last getName]]} {
    fault "chain $index ends on a synchronizer's first stage, [$last getName]"
  } elseif {$end_port ne "scan_out\[$index\]"} {
    fault "chain $index ([llength $chain] flops) ends at '$end_port', not at scan_out\[$index\] through its AND gate"
  } else {
    dict incr domain_chains [lindex $domains 0]
    pass [format "chain %d: %d flops in %s, ends at %s" $index [llength $chain] [lindex $domains 0] [$last getName]]
  }
}
foreach {domain count} $scan_chains_per_domain {
  set found [expr {[dict exists $domain_chains $domain] ? [dict get $domain_chains $domain] : 0}]
  if {$found != $count} {
    fault "$domain has $found good chains, planned $count"
  }
}
set unchained 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {([string match sg13g2_sdf?bp* $master] || [dict exists $scan_twin $master]) && ![string match spare_* [$inst getName]] &&
      ![dict exists $chained [$inst getName]]} {
    if {$unchained < 5} {
      fault "[$inst getName] ($master) is on no chain"
    }
    incr unchained
  }
}
if {$unchained > 5} {
  fault "[expr {$unchained - 5}] more flops on no chain"
}
if {$unchained == 0} {
  pass "[dict size $chained] scan flops, each on one chain"
}

finish
