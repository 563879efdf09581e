# Procedures of the useful-skew steps at the 512-word macros: the tree stage's and the ECO stage's

# Latest rising arrival of clk_core at a pin, at the slow corner
proc macro_skew_arrival {pin} {
  with_output_to_variable text {report_arrival -scene func_slow -digits 5 $pin}
  if {![regexp {\(clk_core \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    puts stderr "macro_skew: no clk_core arrival at [get_full_name $pin]"
    exit 1
  }
  return $late
}

# Registers whose D input a macro's read-data pins drive
proc macro_skew_captures {macro_name} {
  set block [ord::get_db_block]
  set registers {}
  foreach iterm [[$block findInst $macro_name] getITerms] {
    if {![string match {[AB]_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend registers [$load getInst]
      }
    }
  }
  return [lsort -unique $registers]
}

# The clock gate above a register, through the buffers and inverters of its tree
proc macro_skew_gate {register} {
  set net [[$register findITerm CLK] getNet]
  for {set level 0} {$level < 12} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match sg13g2_*lgcp* [[$driver getMaster] getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  puts stderr "macro_skew: no clock gate above [$register getName]"
  exit 1
}

# Worst read slack, earliest and latest register behind the macro, and the registers' total shortfall against
# the target slack
proc macro_skew_state {macro_name clock_pin registers} {
  set data_pins [get_pins -quiet [lmap register $registers {string cat [$register getName] /D}]]
  set clock_pins [get_pins -quiet [lmap register $registers {string cat [$register getName] /CLK}]]
  set paths [find_timing_paths -path_delay max -scenes func_slow -from $clock_pin -to $data_pins \
    -group_path_count [llength $registers] -endpoint_path_count 1]
  if {[llength $paths] == 0 || [llength $clock_pins] != [llength $registers]} {
    puts stderr "macro_skew: no read path from $macro_name, or a register without its clock pin"
    exit 1
  }
  set worst ""
  set shortfall 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    set shortfall [expr {$shortfall + max(0.0, $::macro_skew_target_slack - $slack)}]
  }
  set arrivals [lsort -real [lmap pin $clock_pins {macro_skew_arrival $pin}]]
  set macro_arrival [macro_skew_arrival $clock_pin]
  return [list $worst [expr {[lindex $arrivals 0] - $macro_arrival}] [expr {[lindex $arrivals end] - $macro_arrival}] \
    $shortfall]
}

# A state is better with a higher worst slack, or the same and a smaller shortfall
proc macro_skew_better {trial state} {
  if {[lindex $trial 0] > [lindex $state 0] + 0.002} {
    return 1
  }
  return [expr {[lindex $trial 0] > [lindex $state 0] - 0.001 && [lindex $trial 3] < [lindex $state 3] - 0.02}]
}

proc macro_skew_report {label macro_name state} {
  lassign $state slack earliest latest
  puts [format "macro_skew: %s %s: read slack %.3f ns, registers %.3f to %.3f ns behind the macro" $macro_name $label \
    $slack $earliest $latest]
}

# Buffers and inverters of the tree below a gate
proc macro_skew_subtree {gate} {
  set cells {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
        lappend cells $inst
        lappend nets [[$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
      }
    }
  }
  return $cells
}

# The next weaker (step 1) or stronger (step -1) master of a buffer or inverter, or nothing
proc macro_skew_resized {inst step} {
  if {![regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} [[$inst getMaster] getName] -> base drive]} {
    return ""
  }
  set drives {16 8 4 2 1}
  set index [expr {[lsearch $drives $drive] + $step}]
  if {[lsearch $drives $drive] < 0 || $index < 0 || $index >= [llength $drives]} {
    return ""
  }
  set master [[ord::get_db] findMaster ${base}_[lindex $drives $index]]
  return [expr {$master eq "NULL" ? "" : $master}]
}

proc macro_skew_clock_slew {registers} {
  set worst 0.0
  foreach register $registers {
    set slew [get_property [get_pins [$register getName]/CLK] actual_rise_transition_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

proc macro_skew_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Every cell one step weaker or stronger, or nothing where one of them has no such master
proc macro_skew_resize_all {cells step} {
  set resizes {}
  foreach cell $cells {
    set master [macro_skew_resized $cell $step]
    if {$cell eq "" || $master eq ""} {
      return ""
    }
    lappend resizes [list resize $cell $master]
  }
  return $resizes
}

# The registers with the earliest and the latest clock
proc macro_skew_extremes {registers} {
  set arrivals [lmap register $registers {list $register [macro_skew_arrival [get_pins [$register getName]/CLK]]}]
  set arrivals [lsort -real -index 1 $arrivals]
  return [list [lindex $arrivals 0 0] [lindex $arrivals end 0]]
}

# A move and its undoing
proc macro_skew_apply {move} {
  if {[lindex $move 0] eq "resize"} {
    lassign $move kind cell new_master
    set master [$cell getMaster]
    $cell swapMaster $new_master
    return [list resize $cell $master]
  }
  lassign $move kind gate buffer_master
  set gate_net [[$gate findITerm GCLK] getNet]
  lassign [$gate getLocation] x y
  set name [format "macro_skew_buf_%s" [regsub -all {[^A-Za-z0-9]+} [$gate getName] _]]
  set buffer [insert_buffer -buffer_cell $buffer_master -net [get_nets [$gate_net getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net]
  # Legal at once, so that its wires are judged where it will stay
  detailed_placement
  return [list unbuffer [[ord::get_db_block] findInst [$buffer getName]]]
}

proc macro_skew_undo {undo} {
  if {[lindex $undo 0] eq "resize"} {
    lassign $undo kind cell master
    $cell swapMaster $master
    return
  }
  set buffer [lindex $undo 1]
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

