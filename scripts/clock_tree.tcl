# Clock trees by level and master, sinks per leaf, inverter pairs, wire and tree power at the typical corner

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD_DIR)
set stage $::env(CLOCK_TREE_STAGE)
set db_file $build/pnr/$stage.odb
set report_file $build/reports/clock_tree_$stage.rpt

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
read_db $db_file
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Extracted wires where the stage has them, else estimates from the placement
if {[file exists $build/pnr/$stage.spef]} {
  read_spef $build/pnr/$stage.spef
  set wires "extracted ($stage.spef)"
} else {
  estimate_parasitics -placement
  set wires "estimated from the placement"
}

set block [ord::get_db_block]
set scene [sta::cmd_scene]

# A load pin is a sink (register or SRAM clock pin), passes the clock on (buffer, inverter, clock gate, mux), or
# is some other input that the clock reaches
proc pin_role {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  set name [$master getName]
  if {[$master isBlock]} {
    return [expr {$pin in {A_CLK B_CLK} ? "sink" : "other"}]
  }
  if {[regexp {^sg13g2_(buf|inv|mux2)_} $name] && $pin in {A A0 A1}} {
    return "pass"
  }
  if {[regexp {^sg13g2_s?lgcp_} $name] && $pin eq "CLK"} {
    return "pass"
  }
  if {[regexp {^sg13g2_s?df|^sg13g2_dl} $name] && $pin in {CLK GATE GATE_N}} {
    return "sink"
  }
  return "other"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc kind {master_name} {
  if {[regexp {^sg13g2_inv_} $master_name]} {
    return inverter
  } elseif {[regexp {^sg13g2_s?lgcp_} $master_name]} {
    return gate
  } elseif {[regexp {^sg13g2_mux2_} $master_name]} {
    return mux
  }
  return buffer
}

proc femto {farads} {
  return [expr {$farads * 1e15}]
}

# Tree power of a list of instances from the timer's per-instance report, in mW
proc tree_power {insts} {
  if {[llength $insts] == 0} {
    return {0.0 0.0 0.0 0.0}
  }
  set names [lmap inst $insts {$inst getName}]
  with_output_to_variable text {report_power -instances [get_cells $names] -digits 6}
  set internal 0.0
  set switching 0.0
  set leakage 0.0
  foreach line [split $text "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 5 && [string is double -strict [lindex $fields 0]]} {
      set internal [expr {$internal + [lindex $fields 0]}]
      set switching [expr {$switching + [lindex $fields 1]}]
      set leakage [expr {$leakage + [lindex $fields 2]}]
    }
  }
  set total [expr {$internal + $switching + $leakage}]
  return [lmap value [list $internal $switching $leakage $total] {expr {$value * 1e3}}]
}

set out [open $report_file w]
puts $out "Clock trees of $stage.odb in mode func at the typical corner, wires $wires\n"
set roots {
  clk_core u_rst_clk_ctrl.u_core_clock_mux.u_mux
  clk_adc u_rst_clk_ctrl.u_adc_clock_mux.u_mux
  clk_out u_rst_clk_ctrl.u_out_clock_mux.u_mux
  clk_apb u_rst_clk_ctrl.u_apb_clock_mux.u_mux
}
set summary {}
foreach {clock root_name} $roots {
  set root [$block findInst $root_name]
  set cells {}
  set levels [dict create]
  set sinks_of [dict create]
  set sink_count 0
  set macro_sinks 0
  set other_loads 0
  set inverter_pairs 0
  set wire_cap 0.0
  set pin_cap 0.0
  set leaf_wire_cap 0.0
  set wire_length 0
  set worst_slew 0.0
  set worst_slew_pin -
  set front [list [list $root 0]]
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item inst level
      lappend cells $inst
      dict set levels $inst $level
      set net [output_net $inst]
      dict set sinks_of $inst 0
      if {$net eq "NULL"} {
        continue
      }
      set sta_net [sta::find_net [$net getName]]
      set net_wire [femto [$sta_net wire_capacitance $scene max]]
      set wire_cap [expr {$wire_cap + $net_wire}]
      set pin_cap [expr {$pin_cap + [femto [$sta_net pin_capacitance $scene max]]}]
      if {[$net getWire] ne "NULL"} {
        incr wire_length [[$net getWire] getLength]
      }
      set inverter_loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        switch [pin_role $iterm] {
          sink {
            dict incr sinks_of $inst
            incr sink_count
            set sink_pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set slew [get_property $sink_pin slew_max]
            if {$slew > $worst_slew} {
              set worst_slew $slew
              set worst_slew_pin [get_full_name $sink_pin]
            }
            if {[[[$iterm getInst] getMaster] isBlock]} {
              incr macro_sinks
            }
          }
          pass {
            lappend next [list [$iterm getInst] [expr {$level + 1}]]
            if {[kind [[[$iterm getInst] getMaster] getName]] eq "inverter"} {
              incr inverter_loads
            }
          }
          default {
            incr other_loads
          }
        }
      }
      if {[kind [[$inst getMaster] getName]] eq "inverter" && $inverter_loads > 0} {
        incr inverter_pairs $inverter_loads
      }
      if {[dict get $sinks_of $inst] > 0} {
        set leaf_wire_cap [expr {$leaf_wire_cap + $net_wire}]
      }
    }
    set front $next
  }

  # Cells by level and master; the mux at level 0 is the root
  set by_level [dict create]
  set masters {}
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    dict incr by_level "[dict get $levels $inst] $master"
    if {$master ni $masters} {
      lappend masters $master
    }
  }
  set masters [lsort -dictionary $masters]
  set depth [tcl::mathfunc::max {*}[dict values $levels]]
  puts $out "$clock: [expr {[llength $cells] - 1}] cells below the root $root_name, $sink_count sinks\
    ($macro_sinks SRAM clock pins), $other_loads other loads, depth $depth"
  puts $out [format "  %-5s %s" level [join [lmap master $masters {format %14s [string map {sg13g2_ ""} $master]}] ""]]
  for {set level 0} {$level <= $depth} {incr level} {
    set row [format "  %-5d" $level]
    foreach master $masters {
      set count [expr {[dict exists $by_level "$level $master"] ? [dict get $by_level "$level $master"] : 0}]
      append row [format %14s [expr {$count == 0 ? "." : $count}]]
    }
    puts $out $row
  }
  set totals "  all  "
  set by_master [dict create]
  foreach inst $cells {
    dict incr by_master [[$inst getMaster] getName]
  }
  foreach master $masters {
    append totals [format %14d [dict get $by_master $master]]
  }
  puts $out $totals

  # Leaves: cells that drive sinks, and how many each drives
  set histogram [dict create]
  set leaves 0
  set leaf_masters [dict create]
  dict for {inst count} $sinks_of {
    if {$count > 0} {
      incr leaves
      dict incr histogram $count
      dict incr leaf_masters [[$inst getMaster] getName]
    }
  }
  set spread {}
  foreach count [lsort -integer [dict keys $histogram]] {
    lappend spread "$count:[dict get $histogram $count]"
  }
  set leaf_list {}
  foreach master [lsort -dictionary [dict keys $leaf_masters]] {
    lappend leaf_list "[string map {sg13g2_ ""} $master] [dict get $leaf_masters $master]"
  }
  puts $out [format "  leaves %d, %.2f sinks a leaf (sinks:leaves %s), leaf masters %s" $leaves \
    [expr {$leaves ? double($sink_count) / $leaves : 0}] [join $spread " "] [join $leaf_list ", "]]
  puts $out [format "  inverter pairs %d, wire %.0f fF (leaf nets %.0f fF), pins %.0f fF, routed wire %.0f um" \
    $inverter_pairs $wire_cap $leaf_wire_cap $pin_cap [expr {double($wire_length) / [$block getDefUnits]}]]
  puts $out [format "  worst sink slew %.0f ps at %s" [expr {$worst_slew * 1e3}] $worst_slew_pin]

  # Power of the tree's cells, which carries the switching of their output nets, the sinks' pins among them
  lassign [tree_power [lrange $cells 1 end]] internal switching leakage total
  puts $out [format "  tree power %.3f mW (internal %.3f, switching %.3f, leakage %.4f), root excluded\n" \
    $total $internal $switching $leakage]
  lappend summary [format "%s cells %d leaves %d sinks %d pairs %d wire_fF %.0f slew_ps %.0f power_mW %.3f" $clock \
    [expr {[llength $cells] - 1}] $leaves $sink_count $inverter_pairs $wire_cap [expr {$worst_slew * 1e3}] $total]
}
close $out
puts [read [open $report_file]]
puts [join $summary "\n"]
