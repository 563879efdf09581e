# Scan chains stitched by placement: eight chains, each within one clock domain

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/scan_domains.tcl
read_db $build/pnr/global_place.odb
set block [ord::get_db_block]

# Scan flops by domain
set flops [dict create]
foreach domain [dict keys $scan_chains_per_domain] {
  dict set flops $domain {}
}
set orphans 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf?bp* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set domain [clock_domain [$inst findITerm CLK]]
  if {![dict exists $flops $domain]} {
    puts stderr "Scan stitch: [$inst getName] is clocked from '$domain', which has no chain"
    incr orphans
    continue
  }
  dict lappend flops $domain $inst
}
if {$orphans > 0} {
  exit 1
}

# Chain order: stripes west to east within a domain, and a serpentine by rows within a stripe
set serpentine_band 60.0
proc chain_order {insts} {
  global serpentine_band
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int([um $y] / $serpentine_band)}]
    set key [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set ordered [lsort -integer -index 0 $ordered]
  set result {}
  foreach item $ordered {
    lappend result [lindex $item 2]
  }
  return $result
}

set chains {}
foreach domain $scan_order {
  set count [dict get $scan_chains_per_domain $domain]
  set keyed {}
  foreach inst [dict get $flops $domain] {
    lappend keyed [list [lindex [$inst getLocation] 0] $inst]
  }
  set by_x {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend by_x [lindex $item 1]
  }
  set total [llength $by_x]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set chain [chain_order [lrange $by_x $first $last]]

    # The chain's end must not be a synchronizer's first stage: the last other flop takes the end
    if {[is_sync_first_stage [[lindex $chain end] getName]]} {
      for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
        if {![is_sync_first_stage [[lindex $chain $index] getName]]} {
          set tail [lindex $chain $index]
          set chain [concat [lreplace $chain $index $index] [list $tail]]
          break
        }
      }
    }
    lappend chains [list $domain $chain]
  }
}

# Chain ends at the AND gate behind each scan_out port: the input that does not come from test_mode takes the
# chain's end
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc from_test_mode {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "test_mode"}]
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match {sg13g2_[bi][un][fv]_*} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc scan_out_input {index} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]
  set gate ""
  for {set depth 0} {$depth < 20 && $gate eq ""} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match *u_scan_out_gate* [$inst getName]]} {
      set gate $inst
    } else {
      break
    }
  }
  if {$gate eq ""} {
    puts stderr "Scan stitch: scan_out\[$index\] is not driven by a u_scan_out_gate AND gate"
    exit 1
  }
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![from_test_mode [$iterm getNet]])} {
      return $iterm
    }
  }
  puts stderr "Scan stitch: [$gate getName] has no input free for the chain end"
  exit 1
}

# Buffers, inverters and tie cells that drive nothing once the chain ends are joined
proc remove_dead_drivers {net} {
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [driver_of $net]
    odb::dbNet_destroy $net
    if {$driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set next "NULL"
    if {[string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]]} {
      set next [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    set net $next
  }
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[string map {\\ {} . _ [ _ ] _ $ _} [$inst getName]]"]
    $q connect $net
  }
  return [$q getNet]
}

set report [open $build/pnr/scan_chains.rpt w]
set index 0
foreach item $chains {
  lassign $item domain chain
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  set end_pin [scan_out_input $index]
  set tie_net [$end_pin getNet]
  $end_pin disconnect
  $end_pin connect $previous
  if {$tie_net ne "NULL"} {
    remove_dead_drivers $tie_net
  }

  set line [format "chain %d %-8s %5d flops  first %s  last %s" $index $domain [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  puts $line
  puts $report $line
  incr index
}
close $report

write_db $build/pnr/scan_stitch.odb
write_verilog $build/pnr/scan_stitch.v
