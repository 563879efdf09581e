# Modes and corners for the stages from the clock tree on

# Libraries
# libraries.tcl reads the slow views alone. While it runs, each view that it names is read with its fast twin
# (1.32 V, cold) as well.
set slow_views {}
set fast_views {}
rename read_liberty read_liberty_view
proc read_liberty {slow_view} {
  set fast_view [glob [regsub {_slow_1p08V_125C\.lib$} $slow_view {_fast_1p32V_m*C.lib}]]
  read_liberty_view $slow_view
  read_liberty_view $fast_view
  lappend ::slow_views $slow_view
  lappend ::fast_views $fast_view
}
source [file dirname [info script]]/libraries.tcl
rename read_liberty {}
rename read_liberty_view read_liberty

# Steps that the router does its own way
source [file dirname [info script]]/../tools/layout_hooks.tcl

# Scenes, constraints and wire values
# Mode func and mode shift each get a slow and a fast scene. Repairs then also see hold in shift, where every
# tree runs on scan_clk and the crossings are timed.
proc read_modes {} {
  foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $::slow_views
    define_scene ${mode}_fast -mode $mode -liberty $::fast_views
  }
  read_constraints
  source $::platform/setRC.tcl
  set_routing_layers -signal $::signal_layers
}

# Once the tree is built (::clock_tree_built) the constraints are read again, so that port budgets count from
# the mean clock arrival
proc read_constraints {} {
  foreach {mode sdc} [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] {
    set_mode $mode
    read_strict "$mode constraints" $mode $sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}

# As run_strict, but a search that names no scene in a mode that has two only warns
proc read_strict {label mode sdc} {
  tee -variable ::strict_output [list read_sdc -mode $mode $sdc]
  set faults [regexp -all -line -inline {^.*(?:Warning|WARNING|Error|ERROR).*$} $::strict_output]
  set faults [lsearch -all -inline -not $faults {*STA-1556*}]
  if {[llength $faults] > 0} {
    puts stderr "$label: [llength $faults] warnings or errors, treated as errors"
    puts stderr [join $faults "\n"]
    exit 1
  }
}

# Worst setup and hold slack of each scene
proc report_scenes {file_name} {
  file mkdir [file dirname $file_name]
  set out [open $file_name w]
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts $out [format "%-11s setup WNS %8.3f TNS %10.3f  hold WNS %8.3f TNS %10.3f" $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
  close $out
  puts [read [open $file_name]]
}
