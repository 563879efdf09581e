# Functional ECO 1, first part: the patch on the signed routed database, placed and globally routed
# The base has no spare cells, so new cells go on every layer. Every cell of the base stays where it is.

source [file dirname [info script]]/corners.tcl
set eco $::env(ECO_DIR)
read_db $build/pnr/final.odb
set ::clock_tree_built 1
read_modes
set block [ord::get_db_block]
set db [ord::get_db]
set reports $eco/reports
file mkdir $reports

# Cells of the base, kept in place
set base_insts {}
foreach inst [$block getInsts] {
  dict set base_insts [$inst getName] 1
}
remove_fillers
global_route -start_incremental

# Patch edits
set touched {}
set created {}
proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    puts stderr "ECO: no instance $name"
    exit 1
  }
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $::block "eco1_out_[llength [dict keys $::created]]_[string map {\\ {} . _ [ _ ] _ $ _} [$inst getName]]"]
    dict set ::created [$net getName] 1
    $iterm connect $net
  }
  return [$iterm getNet]
}

# An input port reaches logic only through its port buffer, so new loads join the buffer's output
proc past_input_buffer {net} {
  if {[llength [$net getBTerms]] == 0} {
    return $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  puts stderr "ECO: the port net [$net getName] has no port buffer"
  exit 1
}

proc source_net {kind args} {
  switch $kind {
    base {
      lassign $args inst_name pin net_name
      set inst [$::block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
        return [[$inst findITerm $pin] getNet]
      }
      set net [$::block findNet $net_name]
      if {$net eq "NULL"} {
        set net [$::block findNet [string map {\\ {}} $net_name]]
      }
      if {$net eq "NULL"} {
        puts stderr "ECO: the base net $net_name ($inst_name/$pin) is not in the database"
        exit 1
      }
      return $net
    }
    net {
      set name [lindex $args 0]
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [$::block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        set bterm [$::block findBTerm [string map {\\ {}} $name]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
          puts stderr "ECO: no net or port $name"
          exit 1
        }
        set net [$bterm getNet]
      }
      return [past_input_buffer $net]
    }
    cell {
      lassign $args inst_name pin
      return [output_net [find_inst $inst_name] $pin]
    }
    new {
      return [$::block findNet [lindex $args 0]]
    }
  }
}

proc eco_cell {name master} {
  odb::dbInst_create $::block [$::db findMaster $master] $name
}

proc eco_register {name master} {
  odb::dbInst_create $::block [$::db findMaster [dict get $::scan_twin $master]] $name
}

proc eco_drive {cell pin net_name} {
  set net [odb::dbNet_create $::block $net_name]
  dict set ::created $net_name 1
  [[find_inst $cell] findITerm $pin] connect $net
}

proc eco_load {cell pin args} {
  set net [source_net {*}$args]
  [[find_inst $cell] findITerm $pin] connect $net
  touch $net
}

proc eco_endpoint {inst_name pin args} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  set net [source_net {*}$args]
  $iterm connect $net
  touch $net
}

# Clock and reset pins of a new register join the net of an existing register of the same tree, at a leaf
set tree_pins {}
proc eco_tree_pin {inst_name pin siblings} {
  lappend ::tree_pins [list $inst_name $pin $siblings]
}

source $eco/pnr/eco_edits.tcl

# Places of the new cells: the mean of the placed cells on their nets, a few rounds so that chains settle
proc new_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::base_insts [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc neighbour_centre {inst placed} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]]} {
        lassign [dict get $placed [$neighbour getName]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  return [expr {$count == 0 ? "" : [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]}]
}

set placed {}
foreach inst [$block getInsts] {
  if {[dict exists $base_insts [$inst getName]]} {
    dict set placed [$inst getName] [$inst getLocation]
  }
}
# A new flop sits beside the nearest existing flop of its own clock, so that its clock leaf stays short; the new
# gates then settle between the placed cells around them.
set fresh [new_cells]
set anchored {}
foreach item $tree_pins {
  lassign $item inst_name pin siblings
  if {$pin ne "CLK"} {
    continue
  }
  set inst [find_inst $inst_name]
  set centre [neighbour_centre $inst $placed]
  set best ""
  foreach sibling_name $siblings {
    if {![dict exists $placed [[find_inst $sibling_name] getName]]} {
      continue
    }
    lassign [dict get $placed [[find_inst $sibling_name] getName]] x y
    set score [expr {$centre eq "" ? 0 : abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $x $y]
    }
  }
  dict set placed [$inst getName] [lrange $best 1 2]
  dict set anchored [$inst getName] 1
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $fresh {
    if {[dict exists $anchored [$inst getName]]} {
      continue
    }
    set centre [neighbour_centre $inst $placed]
    if {$centre ne ""} {
      dict set placed [$inst getName] [list [expr {int([lindex $centre 0])}] [expr {int([lindex $centre 1])}]]
    }
  }
}
foreach inst $fresh {
  if {![dict exists $placed [$inst getName]]} {
    puts stderr "ECO: [$inst getName] has no placed neighbour"
    exit 1
  }
  lassign [dict get $placed [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Tree pins: a reset pin joins the nearest sibling's net. A clock pin joins the leaf whose delay grows least, since
# the nearest leaf can be a weak inverter: its load in sink pins and wire (about 12 um of wire to a clock pin)
# over its drive strength, the distance breaking ties. A leaf net keeps at most eight sinks.
proc distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] ox oy
  return [expr {abs($x - $ox) + abs($y - $oy)}]
}
proc leaf_cost {net inst} {
  set driver [[$net getFirstOutput] getInst]
  if {![regexp {_([0-9]+)$} [[$driver getMaster] getName] -> drive]} {
    set drive 1
  }
  lassign [$inst getLocation] x_low y_low
  set x_high $x_low
  set y_high $y_low
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set x_low [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
  }
  set wire [um [expr {$x_high - $x_low + $y_high - $y_low}]]
  return [expr {([sinks $net] + 1 + $wire / 12.0) / $drive}]
}
# Where every leaf of the tree is full, a new leaf buffer of the same kind hangs from the full leaf's parent.
set leaf_buffers {}
proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
foreach item $tree_pins {
  lassign $item inst_name pin siblings
  set inst [find_inst $inst_name]
  set best ""
  set full_leaves {}
  foreach sibling_name [concat $siblings [dict keys $leaf_buffers]] {
    set sibling [find_inst $sibling_name]
    if {[dict exists $leaf_buffers $sibling_name]} {
      set net [[$sibling getFirstOutput] getNet]
    } else {
      set net [[$sibling findITerm $pin] getNet]
    }
    if {[dict exists $leaf_buffers $sibling_name] && [dict get $leaf_buffers $sibling_name] ne "$pin [lindex $siblings 0]"} {
      continue
    }
    set score [distance $inst $sibling]
    if {$pin eq "CLK" && [sinks $net] >= 8} {
      lappend full_leaves [list $score $net]
      continue
    }
    set cost [expr {$pin eq "CLK" ? [leaf_cost $net $inst] : 0}]
    if {$best eq "" || $cost < [lindex $best 2] - 1e-9 || ($cost < [lindex $best 2] + 1e-9 && $score < [lindex $best 0])} {
      set best [list $score $net $cost]
    }
  }
  if {$best eq ""} {
    # The new leaf hangs from the nearest full leaf's parent that has room for one more sink
    set leaf_inst ""
    foreach candidate [lsort -integer -index 0 $full_leaves] {
      set driver [[lindex $candidate 1] getFirstOutput]
      set parent [[[$driver getInst] findITerm A] getNet]
      if {[sinks $parent] < 8} {
        set leaf_inst [$driver getInst]
        break
      }
    }
    if {$leaf_inst eq ""} {
      puts stderr "ECO: no parent with room for a new leaf for $inst_name/$pin"
      exit 1
    }
    set buffer_name "eco1_clock_leaf_[dict size $leaf_buffers]"
    set buffer [odb::dbInst_create $block [$leaf_inst getMaster] $buffer_name]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set parent [[$leaf_inst findITerm A] getNet]
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block "${buffer_name}_net"]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    dict set leaf_buffers $buffer_name "$pin [lindex $siblings 0]"
    touch $parent
    set best [list 0 $net]
  }
  [$inst findITerm $pin] connect [lindex $best 1]
  touch [lindex $best 1]
}

# Sweep: gates that drive nothing any more go, with the antenna diodes on their nets
proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && ![string match sg13g2_antennanp [[[$other getInst] getMaster] getName]]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

set swept {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match *lgcp* [$master getName]] \
        || [string match sg13g2_antennanp [$master getName]] || ![drives_nothing $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} {
            odb::dbInst_destroy [$other getInst]
          }
        }
        dict unset ::touched [$net getName]
        odb::dbNet_destroy $net
      } else {
        touch $net
      }
    }
    lappend swept "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    set sweeping 1
  }
}

# Scan: each new register follows its nearest existing flop of the same clock in that flop's chain. Between two
# flops the shift path may pass buffers, hold delays and the inverter pairs of timing repair.
proc scan_successors {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && ($pin eq "SCD" || [string match *u_scan_out_gate* [$inst getName]])} {
      lappend found $iterm
    } elseif {[$iterm isInputSignal] && $depth < 8 && [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
      set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}]
      set found [concat $found [scan_successors [$output getNet] [expr {$depth + 1}]]]
    }
  }
  return $found
}

set stitched 0
foreach item $tree_pins {
  lassign $item inst_name pin siblings
  if {$pin ne "CLK"} {
    continue
  }
  set inst [find_inst $inst_name]
  set best ""
  foreach sibling_name $siblings {
    set other [find_inst $sibling_name]
    if {[string match sg13g2_sdfrbp* [[$other getMaster] getName]]} {
      set score [distance $inst $other]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $other]
      }
    }
  }
  if {$best eq ""} {
    puts stderr "ECO: $inst_name has no scan flop beside it on its clock"
    exit 1
  }
  set previous [lindex $best 1]
  set previous_q [output_net $previous Q]
  set successors [scan_successors $previous_q 0]
  if {[llength $successors] != 1} {
    puts stderr "ECO: [$previous getName] has [llength $successors] scan successors"
    exit 1
  }
  set successor [lindex $successors 0]
  touch [$successor getNet]
  $successor disconnect
  $successor connect [output_net $inst Q]
  [$inst findITerm SCD] connect $previous_q
  [$inst findITerm SCE] connect [[$previous findITerm SCE] getNet]
  touch $previous_q
  touch [[$inst findITerm Q] getNet]
  touch [[$previous findITerm SCE] getNet]
  incr stitched
}

# Every new flop is in a chain
foreach inst [new_cells] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && [[$inst findITerm SCD] getNet] eq "NULL"} {
    puts stderr "ECO: [$inst getName] is in no chain"
    exit 1
  }
}
# Chains as they now run, in the format of the base's report, for the scan shift simulation
set base_report [open $build/pnr/scan_chains.rpt]
set report [open $eco/pnr/scan_chains.rpt w]
foreach line [split [string trim [read $base_report]] "\n"] {
  lassign $line - index domain
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  while {1} {
    set next [scan_successors $net 0]
    if {[llength $next] != 1} {
      puts stderr "ECO: chain $index forks or breaks after [llength $chain] flops"
      exit 1
    }
    set inst [[lindex $next 0] getInst]
    if {[string match *u_scan_out_gate* [$inst getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm Q] getNet]
  }
  puts $report [format "chain %d %-8s %5d flops  first %s  last %s" $index $domain [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $base_report
close $report
puts [exec cat $eco/pnr/scan_chains.rpt]
global_connect

# Legal places for the new cells alone
foreach inst [$block getInsts] {
  if {[dict exists $base_insts [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $base_insts [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose -report_file_name $reports/eco1_placement.rpt

# Touched nets lose their wires and are routed again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco1_congestion.rpt

estimate_parasitics -global_routing
report_scenes $reports/eco1_groute.rpt

set out [open $reports/eco1_patch.rpt w]
puts $out "new cells       [llength [new_cells]]"
puts $out "swept cells     [llength $swept]"
puts $out "scan insertions $stitched"
puts $out "touched nets    [dict size $touched]"
puts $out "leaf buffers    [join [dict keys $leaf_buffers] { }]"
puts $out "\nswept:\n  [join $swept "\n  "]"
close $out
puts [exec head -n 4 $reports/eco1_patch.rpt]

set touched_file [open $eco/pnr/touched_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] "\n"]
close $touched_file
write_db $eco/pnr/eco1_groute.odb
