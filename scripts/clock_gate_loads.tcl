# Load, slew and enable timing of every clock gate, at one corner, on one stage's database

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD_DIR)
set stage $::env(CLOCK_GATE_STAGE)
set corner $::env(CLOCK_GATE_CORNER)
set old_names $::env(CLOCK_GATE_OLD_NAMES)
set report_file $build/reports/clock_gates_${stage}_$corner.rpt

# Slew point of sg13g2_slgcp_1 (drive 1) and the sign-off's clock-pin slew limit at the typical corner
set load_point_ff 35.0
set clock_pin_slew_limit_ps 150.0

set corner_files {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corner_files {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_files $corner].lib
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $sram_corner_files $corner].lib
}
read_db $build/pnr/$stage.odb

# A stage with extracted wires has its trees built, and the constraints then count port budgets from the
# mean clock arrival, as in the layout's own timing
set ::clock_tree_built [file exists $build/pnr/$stage.spef]
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  read_spef $build/pnr/$stage.spef
  set wires "extracted"
} else {
  estimate_parasitics -placement
  set wires "estimated from the placement"
}

# Register clock pins below a net, through buffers and inverters of the tree
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$out getNet]]
        }
      }
    } elseif {[[$inst getMaster] isBlock] || $pin eq "CLK"} {
      lappend sinks "[$inst getName]/$pin"
    }
  }
  return $sinks
}

# Largest total capacitance of a net, pins and wire
proc net_load_ff {net} {
  with_output_to_variable text {report_net -digits 5 $net}
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    puts stderr "clock gates: no capacitance for $net"
    exit 1
  }
  return [expr {1000.0 * ($high eq "" ? $low : $high)}]
}

proc worst_slack {pin delay} {
  with_output_to_variable text {report_checks -to $pin -path_delay $delay -format end -digits 3}
  if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    return $slack
  }
  return "none"
}

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  puts stderr "clock gates: no sg13g2_slgcp_1 in $stage.odb"
  exit 1
}

set report [open $report_file w]
puts $report "Clock gates of $stage.odb at the $corner corner, mode func, wires $wires"
puts $report "Load point $load_point_ff fF (gate drive 1); sink clock-pin slew limit $clock_pin_slew_limit_ps ps judged at typ"
puts $report ""
puts $report [format "%-52s %-3s %5s %5s %8s %8s %9s %8s %8s" gate new loads sinks load_fF slew_ps sink_slew setup hold]
set over 0
set unread 0
set counts {new 0 old 0}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set name [$inst getName]
  set parent [lindex [split $name .] end-1]
  set kind [expr {$parent in $old_names ? "old" : "new"}]
  dict incr counts $kind
  set gclk [$inst findITerm GCLK]
  set net [$gclk getNet]
  set loads [expr {[llength [$net getITerms]] - 1}]
  set sinks [tree_sinks $net]

  set gclk_pin [get_pins $name/GCLK]
  set load_ff [net_load_ff [get_full_name [get_nets -of_objects $gclk_pin]]]
  set slew_ps [expr {1000.0 * [get_property $gclk_pin slew_max]}]
  set sink_slew 0.0
  foreach sink $sinks {
    set value [expr {1000.0 * [get_property [get_pins $sink] slew_max]}]
    set sink_slew [expr {max($sink_slew, $value)}]
  }
  set setup [worst_slack [get_pins $name/GATE] max]
  set hold [worst_slack [get_pins $name/GATE] min]

  set flags {}
  if {$load_ff > $load_point_ff} {
    lappend flags "load over point"
  }
  if {$corner eq "typ" && $sink_slew > $clock_pin_slew_limit_ps} {
    lappend flags "sink slew over limit"
  }
  if {$setup eq "none" || $hold eq "none"} {
    lappend flags "enable check not found"
    incr unread
  } elseif {$setup < 0 || $hold < 0} {
    lappend flags "enable check violated"
  }
  if {[llength $flags] > 0} {
    incr over
  }
  puts $report [format "%-52s %-3s %5d %5d %8.2f %8.1f %9.1f %8s %8s %s" $name $kind $loads [llength $sinks] \
    $load_ff $slew_ps $sink_slew $setup $hold [join $flags ", "]]
}
puts $report ""
puts $report "gates [llength $gates] (new [dict get $counts new], old [dict get $counts old]), flagged $over"
close $report
puts [read [open $report_file]]
if {$over > 0} {
  puts stderr "clock gates: $over of [llength $gates] flagged at $corner on $stage.odb"
  exit 1
}
