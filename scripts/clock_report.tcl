# Skew, insertion delay, SRAM clock offsets and reset checks of each clock tree, at one corner

# One corner per session (CLOCK_REPORT_CORNER slow, typ or fast), with the views that libraries.tcl names taken at
# that corner. The fast SRAM views are characterized at -55 C and the cell views at -40 C, hence the pattern.
set corner $::env(CLOCK_REPORT_CORNER)
set view_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m*C}
if {![dict exists $view_corners $corner]} {
  puts stderr "clock report: no corner '$corner'"
  exit 1
}
rename read_liberty read_liberty_view
proc read_liberty {slow_view} {
  set view [glob [regsub {_slow_1p08V_125C\.lib$} $slow_view "_[dict get $::view_corners $::corner].lib"]]
  read_liberty_view $view
}
source [file dirname [info script]]/../flow/libraries.tcl
rename read_liberty {}
rename read_liberty_view read_liberty

# The routed design by default; CLOCK_REPORT_STAGE names an earlier stage, timed on wires estimated from the
# placement, for judging a tree before routing
set stage [expr {[info exists ::env(CLOCK_REPORT_STAGE)] ? $::env(CLOCK_REPORT_STAGE) : "final"}]
set out_dir [expr {[info exists ::env(CLOCK_REPORT_DIR)] ? $::env(CLOCK_REPORT_DIR) : "$build/reports"}]
set report_file $out_dir/[expr {$stage eq "final" ? "clock_report" : "clock_report_$stage"}]_$corner.rpt
file mkdir $out_dir

read_db $build/pnr/$stage.odb
set ::clock_tree_built 1
run_strict "func constraints" read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
if {$stage eq "final"} {
  read_spef $build/pnr/final.spef
} else {
  estimate_parasitics -placement
}

# Limits
# A domain whose SRAM clock pins lead their capture registers by more than the flops' own skew uses useful skew,
# and clk_core is then held to 0.5 ns with the SRAM pins counted
set clocks {clk_core clk_adc clk_out clk_apb}
set skew_limit {clk_core 0.6 clk_adc 0.6 clk_out 0.5 clk_apb 0.6}
set useful_skew_limit {clk_core 0.5}
set insertion_limit 2.7
set offset_limit 0.35
set enable_pins {A_MEN A_WEN A_REN B_MEN B_WEN B_REN}

# Early and late arrival of a clock's rising edge at a pin, or nothing where the clock does not rise there
proc rise_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 5 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Worst slack of one kind of check into a clock's registers
proc worst_check {clock delay group} {
  with_output_to_variable text {
    report_checks -path_delay $delay -path_group $group -to [get_clocks $clock] -digits 3
  }
  if {[regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    return $slack
  }
  return "-"
}

proc setup_slack {pin} {
  with_output_to_variable text {report_checks -to $pin -path_delay max -format end -digits 3}
  if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    return $slack
  }
  return ""
}

# Names as in the source, without the database's escapes
proc plain {name} {
  return [string map {\\ {}} $name]
}

# A pin on a tie cell's net carries no timing
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [regexp {^sg13g2_tie(lo|hi)} [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set faults {}
proc fail {text} {
  lappend ::faults "FAIL $text"
}

# SRAM clock pins
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] == 0} {
  puts stderr "clock report: no SRAM in $stage.odb"
  exit 1
}

proc is_macro {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

# Clock pin of every register, by instance, for finding the capture registers' clock
set register_clock {}
foreach pin [all_registers -clock_pins] {
  set inst_name [get_full_name [get_property $pin instance]]
  if {![is_macro $inst_name]} {
    dict set register_clock $inst_name $pin
  }
}

# Capture registers of each SRAM port: registers whose data input the read data reaches, and how many data
# endpoints lie elsewhere (other SRAMs, ports)
set captures {}
set elsewhere {}
foreach inst $macros {
  foreach port {A B} {
    if {[$inst findITerm ${port}_CLK] eq "NULL"} {
      continue
    }
    set pin_name "[$inst getName]/${port}_CLK"
    set registers {}
    set other 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![string match "${port}_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]] > 0} {
        set loaded 1
      }
    }
    set read_data [get_pins -quiet [$inst getName]/${port}_DOUT*]
    if {$loaded && [llength $read_data] > 0} {
      foreach end [get_fanout -from $read_data -endpoints_only] {
        if {[get_property $end is_port]} {
          incr other
          continue
        }
        set end_inst [get_full_name [get_property $end instance]]
        if {[dict exists $register_clock $end_inst]} {
          dict set registers $end_inst [dict get $register_clock $end_inst]
        } elseif {[get_property $end direction] eq "input"} {
          incr other
        }
      }
    }
    dict set captures $pin_name $registers
    dict set elsewhere $pin_name $other
    if {$loaded && [dict size $registers] == 0} {
      set read_unreached($pin_name) 1
    }
  }
}

set report [open $report_file w]
puts $report "Clock trees of $stage.odb at the $corner corner, mode func ($::env(SDC_FUNC))"
puts $report "Skew by late arrivals over every sink, SRAM clock pins included; flop skew over the flops alone."
puts $report "Offsets are capture register arrival minus SRAM clock pin arrival, earliest and latest register."
puts $report "Lead: an SRAM pin of the domain leads its capture registers by more than the flop skew (useful skew)."
puts $report ""
puts $report [format "%-9s %-5s %6s %6s %7s %7s %9s %7s %7s %9s %6s %6s %9s %8s" clock corner flops macros first last \
  flop_skew skew spread insertion limit lead recovery removal]

# Per domain: flops, SRAM pins and their offsets
set offset_rows {}
set macro_clock {}
set domain_skew {}
foreach clock $clocks {
  set flop_late {}
  set all_late {}
  set all_early {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[is_macro [get_full_name [get_property $pin instance]]]} {
      continue
    }
    set times [rise_arrival $pin $clock]
    if {$times eq ""} {
      continue
    }
    lassign $times early late
    lappend flop_late $late
    lappend all_late $late
    lappend all_early $early
  }
  if {[llength $flop_late] == 0} {
    fail "$clock $corner: no register clock pin of the domain has an arrival"
    continue
  }
  set flop_skew [expr {[tcl::mathfunc::max {*}$flop_late] - [tcl::mathfunc::min {*}$flop_late]}]

  set domain_rows {}
  foreach pin_name [dict keys $captures] {
    set times [rise_arrival [get_pins $pin_name] $clock]
    if {$times eq ""} {
      continue
    }
    dict lappend macro_clock $pin_name $clock
    lassign $times early late
    lappend all_late $late
    lappend all_early $early
    set capture_late {}
    foreach {register clock_pin} [dict get $captures $pin_name] {
      set capture_times [rise_arrival $clock_pin $clock]
      if {$capture_times ne ""} {
        lappend capture_late [lindex $capture_times 1]
      }
    }
    set others [expr {[dict size [dict get $captures $pin_name]] - [llength $capture_late]}]
    if {[llength $capture_late] > 0} {
      set early_offset [expr {[tcl::mathfunc::min {*}$capture_late] - $late}]
      set late_offset [expr {[tcl::mathfunc::max {*}$capture_late] - $late}]
    } else {
      set early_offset ""
      set late_offset ""
    }
    lappend domain_rows [list $pin_name $clock $late [llength $capture_late] $others [dict get $elsewhere $pin_name] \
      $early_offset $late_offset]
  }

  # A lead beyond the flops' own skew is useful skew
  set useful no
  foreach row $domain_rows {
    set late_offset [lindex $row 7]
    if {$late_offset ne "" && $late_offset > $flop_skew} {
      set useful yes
    }
  }
  set limit [dict get $skew_limit $clock]
  if {$useful && [dict exists $useful_skew_limit $clock]} {
    set limit [dict get $useful_skew_limit $clock]
  }

  set first [tcl::mathfunc::min {*}$all_late]
  set last [tcl::mathfunc::max {*}$all_late]
  set skew [expr {$last - $first}]
  set spread [expr {$last - [tcl::mathfunc::min {*}$all_early]}]
  set recovery [worst_check $clock max asynchronous]
  set removal [worst_check $clock min asynchronous]
  puts $report [format "%-9s %-5s %6d %6d %7.3f %7.3f %9.3f %7.3f %7.3f %9.3f %6.2f %6s %9s %8s" $clock $corner \
    [llength $flop_late] [llength $domain_rows] $first $last $flop_skew $skew $spread $last $limit $useful \
    $recovery $removal]
  dict set domain_skew $clock [list $skew $flop_skew $limit $useful $last $recovery $removal]
  lappend offset_rows {*}$domain_rows
}

# Domain limits
dict for {clock values} $domain_skew {
  lassign $values skew flop_skew limit useful insertion recovery removal
  if {$skew > $limit} {
    set reason [expr {$useful ? ", useful skew in use" : ""}]
    fail [format "%s %s: skew %.3f ns with the SRAM clock pins, over %.2f ns%s (flops alone %.3f ns)" \
      $clock $corner $skew $limit $reason $flop_skew]
  }
  if {$insertion > $insertion_limit} {
    fail [format "%s %s: insertion %.3f ns, over %.1f ns" $clock $corner $insertion $insertion_limit]
  }
  foreach slack [list $recovery $removal] {
    if {$slack ne "-" && $slack < 0} {
      fail "$clock $corner: reset check slack $slack ns"
    }
  }
}

# SRAM clock pins
puts $report ""
puts $report [format "%-44s %-9s %8s %8s %8s %6s %8s %8s" "SRAM clock pin" clock arrival captures crossing other \
  earliest latest]
foreach row $offset_rows {
  lassign $row pin_name clock late count others ports early_offset late_offset
  set shown [expr {$early_offset eq "" ? [list - -] : [list [format %.3f $early_offset] [format %.3f $late_offset]]}]
  puts $report [format "%-44s %-9s %8.3f %8d %8d %6d %8s %8s" [plain $pin_name] $clock $late $count $others $ports {*}$shown]
  if {$late_offset ne "" && $late_offset > $offset_limit} {
    fail [format "%s %s %s: offset %.3f ns to its latest capture register, over %.2f ns" \
      [plain $pin_name] $clock $corner $late_offset $offset_limit]
  }
  if {$early_offset ne "" && $early_offset < 0} {
    fail [format "%s %s %s: arrives %.3f ns after its earliest capture register" \
      [plain $pin_name] $clock $corner [expr {-$early_offset}]]
  }
}
foreach pin_name [dict keys $captures] {
  if {![dict exists $macro_clock $pin_name]} {
    fail "[plain $pin_name] $corner: no clock of the domains rises at the pin"
  }
  if {[info exists read_unreached($pin_name)]} {
    fail "[plain $pin_name] $corner: its read data has loads but reaches no register"
  }
}

# Enable and write-enable setup at the SRAMs, at the slow corner, where their setup times are largest
if {$corner eq "slow"} {
  puts $report ""
  puts $report [format "%-42s %s" "SRAM setup slack" [join [lmap pin $enable_pins {format %7s $pin}] " "]]
  foreach inst $macros {
    set slacks {}
    foreach pin $enable_pins {
      if {[$inst findITerm $pin] eq "NULL"} {
        lappend slacks -
        continue
      }
      set slack [setup_slack [get_pins [$inst getName]/$pin]]
      if {$slack eq "" && [tied [$inst findITerm $pin]]} {
        lappend slacks tied
      } elseif {$slack eq ""} {
        lappend slacks none
        fail "[plain [$inst getName]]/$pin $corner: no setup check found"
      } else {
        lappend slacks $slack
        if {$slack < 0} {
          fail "[plain [$inst getName]]/$pin $corner: setup slack $slack ns"
        }
      }
    }
    puts $report [format "%-42s %s" [plain [$inst getName]] [join [lmap slack $slacks {format %7s $slack}] " "]]
  }
}

puts $report ""
foreach fault $faults {
  puts $report $fault
}
puts $report "clock_report $corner: [llength $faults] failures"
close $report
puts [read [open $report_file]]
if {[llength $faults] > 0} {
  exit 1
}
