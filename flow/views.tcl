# Hand-off views of the routed block: the abstract and mode constraints, or with VIEW_CORNER one corner's timing model

set views $::env(BUILD_DIR)/views
file mkdir $views

if {![info exists ::env(VIEW_CORNER)] || $::env(VIEW_CORNER) eq ""} {
  source [file dirname [info script]]/corners.tcl
  read_db $build/pnr/final.odb
  set ::clock_tree_built 1
  read_modes

  # Abstract
  # Shapes merge into obstructions, while the TopMetal1 supply straps stay pins for the chip's TopMetal2 vias
  write_abstract_lef $views/rivulet_das.lef
  source [file dirname [info script]]/abstract_antenna.tcl

  # Mode constraints with the trees' port budgets
  foreach mode {func shift} {
    write_sdc -mode $mode -digits 4 $views/rivulet_das_$mode.sdc
  }
  exit
}

# Timing model
# One corner a session: with several corners loaded, a fast model can take the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set corner_views {}
rename read_liberty read_liberty_view
proc read_liberty {slow_view} {
  set pattern [regsub {_slow_1p08V_125C\.lib$} $slow_view "_[regsub {_[^_]*C$} $::corner {_*C}].lib"]
  set found [glob -nocomplain $pattern]
  if {[llength $found] != 1} {
    puts stderr "views: no single $::corner view for $slow_view"
    exit 1
  }
  read_liberty_view [lindex $found 0]
  lappend ::corner_views [lindex $found 0]
}
source [file dirname [info script]]/libraries.tcl
rename read_liberty {}
rename read_liberty_view read_liberty

read_db $build/pnr/final.odb

# Constraints without the input drivers
# write_timing_model counts a port's driving cell into every arc from it, and the chip's own driver would
# count twice, so the model is written from a copy of mode func without set_driving_cell.
# A mode file that reads another from its own folder (a speed grade's) gets that file's text in place of the
# source line, since the copy stands in the views folder, and the driving cells come out of both.
proc model_sdc_text {path} {
  set stream [open $path]
  set text [regsub -all -line {^\s*set_driving_cell\s.*$} [read $stream] {}]
  close $stream
  set pattern {^\s*source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$}
  while {[regexp -line -indices $pattern $text line name]} {
    set inner [file join [file dirname $path] [string range $text {*}$name]]
    set text [string replace $text {*}$line [model_sdc_text $inner]]
  }
  return $text
}
set sdc_text [model_sdc_text $::env(SDC_FUNC)]
set model_sdc $views/func_$corner.sdc
set sdc_file [open $model_sdc w]
puts -nonewline $sdc_file $sdc_text
close $sdc_file
set ::clock_tree_built 1
run_strict "func constraints" read_sdc $model_sdc
set_propagated_clock [all_clocks]
file delete $model_sdc

read_spef $build/pnr/final.spef
write_timing_model -library_name rivulet_das_$corner -cell_name rivulet_das $views/rivulet_das_$corner.lib
