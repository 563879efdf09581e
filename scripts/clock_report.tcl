# Skew, insertion delay and reset checks of each clock tree on the routed design

source [file dirname [info script]]/../flow/corners.tcl

# The routed design by default; CLOCK_REPORT_STAGE names an earlier stage, timed on wires estimated from the
# placement, for judging a tree before routing
set stage [expr {[info exists ::env(CLOCK_REPORT_STAGE)] ? $::env(CLOCK_REPORT_STAGE) : "final"}]
read_db $build/pnr/$stage.odb
set ::clock_tree_built 1
read_modes
if {$stage eq "final"} {
  read_spef $build/pnr/final.spef
  set report_file $build/reports/clock_report.rpt
} else {
  estimate_parasitics -placement
  set report_file $build/reports/clock_report_$stage.rpt
}

set clocks {clk_core clk_adc clk_out clk_apb}
set skew_limit {clk_core 0.6 clk_adc 0.6 clk_out 0.5 clk_apb 0.6}
set insertion_limit 2.7

# Early and late arrival of a clock's rising edge at a pin, or nothing where the clock does not rise there
proc rise_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 5 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Worst slack of one kind of check into a clock's registers
proc worst_check {clock scene delay group} {
  with_output_to_variable text {
    report_checks -path_delay $delay -path_group $group -to [get_clocks $clock] -scenes $scene -digits 3
  }
  if {[regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    return $slack
  }
  return "-"
}

set report [open $report_file w]
set failures 0
puts $report [format "%-9s %-5s %6s %7s %7s %7s %7s %8s %8s %9s %8s" clock corner flops first last skew spread \
  insertion macros recovery removal]
foreach scene {func_slow func_fast} {
  set corner [lindex [split $scene _] 1]
  foreach clock $clocks {
    set flop_late {}
    set flop_early {}
    set macro_late {}
    set macro_pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set times [rise_arrival $pin $clock $scene]
      if {$times eq ""} {
        continue
      }
      lassign $times early late
      # SRAM ports clock on A_CLK and B_CLK, every flop on CLK
      if {[regexp {/[AB]_CLK$} [get_full_name $pin]]} {
        lappend macro_late $late
        lappend macro_pins [get_full_name $pin] $late
      } else {
        lappend flop_early $early
        lappend flop_late $late
      }
    }

    # Skew by late arrivals, the derated spread from earliest early to latest late beside it
    set first [tcl::mathfunc::min {*}$flop_late]
    set last [tcl::mathfunc::max {*}$flop_late]
    set mean [expr {[tcl::mathop::+ {*}$flop_late] / [llength $flop_late]}]
    set skew [expr {$last - $first}]
    set spread [expr {$last - [tcl::mathfunc::min {*}$flop_early]}]
    set insertion [tcl::mathfunc::max $last {*}$macro_late]
    set macro_last [expr {[llength $macro_late] ? [format %.3f [tcl::mathfunc::max {*}$macro_late]] : "-"}]
    set recovery [worst_check $clock $scene max asynchronous]
    set removal [worst_check $clock $scene min asynchronous]
    puts $report [format "%-9s %-5s %6d %7.3f %7.3f %7.3f %7.3f %8.3f %8s %9s %8s" $clock $corner [llength $flop_late] \
      $first $last $skew $spread $insertion $macro_last $recovery $removal]

    if {$skew > [dict get $skew_limit $clock] || $insertion > $insertion_limit} {
      puts $report "FAIL $clock $corner: skew [format %.3f $skew] ns, insertion [format %.3f $insertion] ns"
      incr failures
    }
    foreach {pin late} $macro_pins {
      if {$late > $mean} {
        puts $report [format "FAIL %s %s: macro clock %s at %.3f ns, after the registers' mean %.3f ns" \
          $clock $corner $pin $late $mean]
        incr failures
      }
    }
    foreach slack [list $recovery $removal] {
      if {$slack ne "-" && $slack < 0} {
        puts $report "FAIL $clock $corner: reset check slack $slack ns"
        incr failures
      }
    }
  }
}
puts $report "clock_report: $failures failures"
close $report
puts [read [open $report_file]]
if {$failures > 0} {
  exit 1
}
