# Useful skew at the 512-word macros, after the trees are built
#
# A 512-word macro's read data reach its capture registers too late at the slow corner for a balanced tree at
# 7.142 ns. Each macro's capture registers hang behind one read-data gate, so buffers after that gate delay them
# all, until the read paths keep the macro's target slack or the registers lie its largest offset behind the macro's
# clock pin (macro_skew_macros gives both for each macro). The macro's own pins and the gate's enable keep their timing.

source [file dirname [info script]]/macro_skew_lib.tcl

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
foreach {macro_name ::macro_skew_target_slack macro_skew_max_offset} $macro_skew_macros {
  set macro [$block findInst $macro_name]
  set clock_term [expr {[[$macro getMaster] findMTerm B_CLK] ne "NULL" ? "B_CLK" : "A_CLK"}]
  set clock_pin [get_pins $macro_name/$clock_term]
  set registers [macro_skew_captures $macro_name]
  set gates [lsort -unique [lmap register $registers {macro_skew_gate $register}]]
  if {[llength $registers] == 0 || [llength $gates] != 1} {
    puts stderr "macro_skew: $macro_name has [llength $registers] capture registers under [llength $gates] gates"
    exit 1
  }
  set gate [lindex $gates 0]
  set state [macro_skew_state $macro_name $clock_pin $registers]
  macro_skew_report before $macro_name $state

  # Moves, the best of each round first: a buffer after the gate, at the gate, which delays every register (with
  # the tree's first cell or its leaves one step stronger, or as they were), every leaf one step weaker or
  # stronger, the cell that clocks the macro alone one step weaker or stronger, the leaf of the earliest register
  # one step weaker, or the leaf of the latest one one step stronger. A weaker leaf also slows the clock edge, which shortens the
  # registers' setup. A move counts only while the latest register stays within
  # the largest offset of the macro and the registers' clock slew within macro_skew_max_clock_slew.
  set added 0
  set resized 0
  for {set round 0} {$round < $macro_skew_rounds && [lindex $state 0] < $macro_skew_target_slack} {incr round} {
    set best ""
    set subtree [macro_skew_subtree $gate]
    set leaves [lsort -unique [lmap register $registers {macro_skew_driver [[$register findITerm CLK] getNet]}]]
    set moves {}
    foreach step {1 -1} {
      set resizes [macro_skew_resize_all $leaves $step]
      if {$resizes ne ""} {
        lappend moves $resizes
      }
    }
    foreach master_name $macro_skew_buffers {
      lappend moves [list [list buffer $gate $master_name]]
      set stronger [macro_skew_resized [lindex $subtree 0] -1]
      if {$stronger ne ""} {
        lappend moves [list [list buffer $gate $master_name] [list resize [lindex $subtree 0] $stronger]]
      }
      set resizes [macro_skew_resize_all $leaves -1]
      if {$resizes ne ""} {
        lappend moves [concat [list [list buffer $gate $master_name]] $resizes]
      }
    }
    # The cell that clocks the macro alone, one step either way, which moves the macro against its registers
    set macro_net [[$macro findITerm $clock_term] getNet]
    set macro_driver [macro_skew_driver $macro_net]
    if {$macro_driver ne "" && [llength [$macro_net getITerms]] == 2} {
      foreach step {1 -1} {
        set master [macro_skew_resized $macro_driver $step]
        if {$master ne ""} {
          lappend moves [list [list resize $macro_driver $master]]
        }
      }
      # A buffer after the gate with the macro's cell weaker, which trims the buffer's step
      set weaker [macro_skew_resized $macro_driver 1]
      if {$weaker ne ""} {
        foreach master_name $macro_skew_buffers {
          lappend moves [list [list buffer $gate $master_name] [list resize $macro_driver $weaker]]
        }
      }
    }

    # The leaf of the earliest register one step weaker, and the leaf of the latest one step stronger
    lassign [macro_skew_extremes $registers] earliest latest
    foreach {register step} [list $earliest 1 $latest -1] {
      set leaf [macro_skew_driver [[$register findITerm CLK] getNet]]
      set master [expr {$leaf eq "" ? "" : [macro_skew_resized $leaf $step]}]
      if {$master ne ""} {
        lappend moves [list [list resize $leaf $master]]
      }
    }
    foreach move $moves {
      set undos [lmap step $move {macro_skew_apply $step}]
      estimate_parasitics -placement
      set trial [macro_skew_state $macro_name $clock_pin $registers]
      if {[lindex $trial 2] <= $macro_skew_max_offset && [macro_skew_clock_slew $registers] <= $macro_skew_max_clock_slew
          && [macro_skew_better $trial [expr {$best eq "" ? $state : [lindex $best 1]}]]} {
        set best [list $move $trial]
      }
      foreach undo [lreverse $undos] {
        macro_skew_undo $undo
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best move
    foreach step $move {
      macro_skew_apply $step
      if {[lindex $step 0] eq "buffer"} {
        incr added
      } else {
        incr resized
      }
    }
    # Applied again, a buffer can land on another legal site than in its trial, so the state is measured anew
    estimate_parasitics -placement
    set state [macro_skew_state $macro_name $clock_pin $registers]
  }
  # Then the leaf of the latest register one step stronger, while that pulls the latest register in and costs the
  # worst read slack at most 3 ps, so that routing's drift keeps within the offset
  for {set round 0} {$round < $macro_skew_rounds} {incr round} {
    lassign [macro_skew_extremes $registers] earliest latest
    set leaf [macro_skew_driver [[$latest findITerm CLK] getNet]]
    set master [expr {$leaf eq "" ? "" : [macro_skew_resized $leaf -1]}]
    if {$master eq ""} {
      break
    }
    set undo [macro_skew_apply [list resize $leaf $master]]
    estimate_parasitics -placement
    set trial [macro_skew_state $macro_name $clock_pin $registers]
    if {[lindex $trial 2] > [lindex $state 2] - 0.002 || [lindex $trial 0] < [lindex $state 0] - 0.003} {
      macro_skew_undo $undo
      break
    }
    set state $trial
    incr resized
  }

  # And the leaf of the earliest register one step weaker, while that gains read slack and leaves the latest
  # register where it was
  for {set round 0} {$round < $macro_skew_rounds} {incr round} {
    lassign [macro_skew_extremes $registers] earliest latest
    set leaf [macro_skew_driver [[$earliest findITerm CLK] getNet]]
    set master [expr {$leaf eq "" ? "" : [macro_skew_resized $leaf 1]}]
    if {$master eq ""} {
      break
    }
    set undo [macro_skew_apply [list resize $leaf $master]]
    estimate_parasitics -placement
    set trial [macro_skew_state $macro_name $clock_pin $registers]
    if {[lindex $trial 2] > [lindex $state 2] + 0.001 || [lindex $trial 0] < [lindex $state 0] + 0.001
        || [macro_skew_clock_slew $registers] > $macro_skew_max_clock_slew} {
      macro_skew_undo $undo
      break
    }
    set state $trial
    incr resized
  }

  estimate_parasitics -placement
  set state [macro_skew_state $macro_name $clock_pin $registers]
  macro_skew_report "after $added buffers and $resized resized cells" $macro_name $state
}
