# Trim of the useful skew at the 512-word macros on the routed layout, before the ECO stage's repair
#
# The tree stage sets each macro's offset on wires estimated from the placement, and routing moves it by up to
# 0.03 ns. Here, on extracted wires, a macro whose offset is over macro_skew_eco_max_offset gets the cell that
# clocks it alone one step weaker where its read slack can pay for that, and else the leaf of its latest capture
# register one step stronger; a macro whose read slack is under the target gets the leaf of its earliest register
# one step weaker where the offset allows. Only the resized leaves move, and only their nets are routed
# again.

source [file dirname [info script]]/macro_skew_lib.tcl

set block [ord::get_db_block]
set resized_cells {}
foreach {macro_name ::macro_skew_target_slack} $macro_skew_eco_macros {
  set macro [$block findInst $macro_name]
  set clock_term [expr {[[$macro getMaster] findMTerm B_CLK] ne "NULL" ? "B_CLK" : "A_CLK"}]
  set clock_pin [get_pins $macro_name/$clock_term]
  set registers [macro_skew_captures $macro_name]
  set state [macro_skew_state $macro_name $clock_pin $registers]
  macro_skew_report "routed" $macro_name $state

  set macro_net [[$macro findITerm $clock_term] getNet]
  set macro_driver [macro_skew_driver $macro_net]
  if {[llength [$macro_net getITerms]] != 2} {
    set macro_driver ""
  }
  set tried {}
  for {set round 0} {$round < $macro_skew_rounds} {incr round} {
    lassign [macro_skew_extremes $registers] earliest latest
    if {[lindex $state 2] > $macro_skew_eco_max_offset && [lindex $state 0] > $macro_skew_target_slack + 0.02
        && $macro_driver ne "" && $macro_driver ni $tried} {
      # Over the offset with slack to spare: the cell that clocks the macro alone one step weaker
      set leaf $macro_driver
      set step 1
    } elseif {[lindex $state 2] > $macro_skew_eco_max_offset} {
      set leaf [macro_skew_driver [[$latest findITerm CLK] getNet]]
      set step -1
    } elseif {[lindex $state 0] < $macro_skew_target_slack} {
      set leaf [macro_skew_driver [[$earliest findITerm CLK] getNet]]
      set step 1
    } else {
      break
    }
    set master [expr {$leaf eq "" ? "" : [macro_skew_resized $leaf $step]}]
    if {$master eq ""} {
      break
    }
    set undo [macro_skew_apply [list resize $leaf $master]]
    set trial [macro_skew_state $macro_name $clock_pin $registers]
    if {$step < 0 || $leaf eq $macro_driver} {
      set kept [expr {[lindex $trial 2] < [lindex $state 2] - 0.001}]
    } else {
      set kept [expr {[lindex $trial 0] > [lindex $state 0] + 0.001 && [lindex $trial 2] <= $macro_skew_eco_max_offset
        && [macro_skew_clock_slew $registers] <= $macro_skew_max_clock_slew}]
    }
    if {!$kept} {
      macro_skew_undo $undo
      if {$leaf eq $macro_driver} {
        lappend tried $macro_driver
        continue
      }
      break
    }
    set state $trial
    lappend resized_cells $leaf
  }
  macro_skew_report "trimmed" $macro_name $state
}

# The resized leaves take their new widths with every other cell held in place, and their nets are routed again
set resized_cells [lsort -unique $resized_cells]
puts "macro_skew_eco: [llength $resized_cells] leaves resized"
if {[llength $resized_cells] > 0} {
  remove_fillers
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized_cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach cell $resized_cells {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  set threads [ord::thread_count]
  set_thread_count 8
  detailed_route -output_drc $build/reports/macro_skew_eco_drc.rpt -verbose 1
  set_thread_count $threads
}
