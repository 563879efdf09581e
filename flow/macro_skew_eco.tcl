# Trim of the useful skew at the 512-word macros on the routed layout, before the ECO stage's repair
#
# The tree stage sets each macro's offset on wires estimated from the placement, and routing moves it by up to
# 0.04 ns. Here, on extracted wires, the buffers and inverters of each macro's capture tree and the cell that
# clocks the macro alone are resized, one step at a time, until the offset is within macro_skew_eco_max_offset
# and the read slack at its target. Only the resized cells move, and only their nets are routed again.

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

  # Candidates: every buffer and inverter of the capture registers' tree below the gate, and the cell that clocks
  # the macro alone, each one step either way. Each round takes the candidate that gains most: while over the
  # offset, the one that pulls the latest register in furthest and keeps the read slack at its target (or, with
  # none such, loses least); else, while under the target slack, the one that gains most slack within the offset.
  set gate [macro_skew_gate [lindex $registers 0]]
  set macro_net [[$macro findITerm $clock_term] getNet]
  set cells [macro_skew_subtree $gate]
  if {[llength [$macro_net getITerms]] == 2} {
    lappend cells [macro_skew_driver $macro_net]
  }
  for {set round 0} {$round < $macro_skew_rounds} {incr round} {
    set over [expr {[lindex $state 2] > $macro_skew_eco_max_offset}]
    if {!$over && [lindex $state 0] >= $macro_skew_target_slack} {
      break
    }
    set best ""
    foreach cell $cells {
      foreach step {1 -1} {
        set master [macro_skew_resized $cell $step]
        if {$master eq ""} {
          continue
        }
        set undo [macro_skew_apply [list resize $cell $master]]
        set trial [macro_skew_state $macro_name $clock_pin $registers]
        set slew_ok [expr {[macro_skew_clock_slew $registers] <= $macro_skew_max_clock_slew}]
        macro_skew_undo $undo
        if {!$slew_ok} {
          continue
        }
        if {$over} {
          if {[lindex $trial 2] >= [lindex $state 2] - 0.001} {
            continue
          }
          set score [expr {[lindex $trial 0] >= $macro_skew_target_slack ? 10.0 - [lindex $trial 2] : [lindex $trial 0]}]
          # With least_pull, the step that keeps most read slack wins, so that the trim walks the registers in by
          # small steps and stops as soon as the offset is within the limit
          if {[info exists ::macro_skew_eco_least_pull] && $::macro_skew_eco_least_pull
              && [lindex $trial 0] >= $macro_skew_target_slack} {
            set score [expr {10.0 + [lindex $trial 0]}]
          }
        } else {
          if {[lindex $trial 2] > $macro_skew_eco_max_offset || [lindex $trial 0] <= [lindex $state 0] + 0.001} {
            continue
          }
          set score [lindex $trial 0]
        }
        if {$best eq "" || $score > [lindex $best 0]} {
          set best [list $score $cell $master $trial]
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best score cell master state
    macro_skew_apply [list resize $cell $master]
    lappend resized_cells $cell
  }
  macro_skew_report "trimmed" $macro_name $state
}

# The resized cells take their new widths with every other cell held in place, and their nets are routed again
set resized_cells [lsort -unique $resized_cells]
puts "macro_skew_eco: [llength $resized_cells] cells resized"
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
