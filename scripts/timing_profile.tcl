# Setup profile of a routed layout under another func constraint file: every endpoint that misses, by class
#
# Reads BUILD_DIR's routed database and its extracted wires with the modes of flow/corners.tcl (SDC_FUNC names the
# func constraints, such as release 3.0's), and writes PROFILE_OUT.tsv, a line per failing setup endpoint at the
# slow corner (class, slack, endpoint, startpoint, clocks), and PROFILE_OUT.rpt, each class's count, worst slack and
# worst path with its stages. Classes:
#   sram_read   paths that start at an SRAM's read-data pin (named by macro)
#   sram_input  paths that end at an SRAM pin (named by macro)
#   gate_enable paths that end at a clock gate's enable
#   crossing    paths between two clocks
#   port        paths from or to a port
#   datapath    the rest, by the endpoint's unit
# The run fails when a path has no start or end that the script can read, or when no path is found at all while
# the worst slack is negative.

source [file dirname [info script]]/../flow/corners.tcl
set out_base $::env(PROFILE_OUT)
read_db $build/pnr/final.odb
set ::clock_tree_built 1
read_modes
read_spef $build/pnr/final.spef

set scene func_slow
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# The macro instance of a pin name, or nothing
proc macro_of {pin_name} {
  set inst_name [join [lrange [split $pin_name /] 0 end-1] /]
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return ""
  }
  if {[[$inst getMaster] getName] in $::macro_masters} {
    return $inst_name
  }
  return ""
}

proc master_of {pin_name} {
  set inst_name [join [lrange [split $pin_name /] 0 end-1] /]
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return ""
  }
  return [[$inst getMaster] getName]
}

proc object_name {object} {
  if {$object eq "" || $object eq "NULL"} {
    return ""
  }
  return [get_full_name $object]
}

proc classify {start end start_clock end_clock} {
  set start_macro [macro_of $start]
  set end_macro [macro_of $end]
  if {$start_macro ne ""} {
    return "sram_read $start_macro"
  }
  if {$end_macro ne ""} {
    return "sram_input $end_macro"
  }
  if {[string match sg13g2_*lgcp* [master_of $end]]} {
    return "gate_enable"
  }
  if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
    return "crossing $start_clock>$end_clock"
  }
  if {[string first / $start] < 0 || [string first / $end] < 0} {
    return "port"
  }
  set unit [lindex [split $end .] 0]
  return "datapath $unit"
}

set worst [sta::worst_slack -max -scene $scene]
set path_ends [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max 0.0]

set tsv [open $out_base.tsv w]
puts $tsv "class\tslack_ns\tendpoint\tstartpoint\tstart_clock\tend_clock"
set counts [dict create]
set worst_of [dict create]
set worst_end [dict create]
set unread 0
foreach path_end $path_ends {
  set start [object_name [get_property $path_end startpoint]]
  set end [object_name [get_property $path_end endpoint]]
  set start_clock [object_name [get_property $path_end startpoint_clock]]
  set end_clock [object_name [get_property $path_end endpoint_clock]]
  set slack [get_property $path_end slack]
  if {$start eq "" || $end eq "" || ![string is double -strict $slack]} {
    incr unread
    continue
  }
  set class [classify $start $end $start_clock $end_clock]
  puts $tsv [format "%s\t%.3f\t%s\t%s\t%s\t%s" $class $slack $end $start $start_clock $end_clock]
  dict incr counts $class
  if {![dict exists $worst_of $class] || $slack < [dict get $worst_of $class]} {
    dict set worst_of $class $slack
    dict set worst_end $class [list $start $end]
  }
}
close $tsv

set rpt [open $out_base.rpt w]
puts $rpt "setup profile at $scene with $::env(SDC_FUNC): worst slack [format %.3f $worst] ns, [llength $path_ends] failing endpoints"
puts $rpt [format "%-58s %6s %9s" class count worst_ns]
foreach class [lsort [dict keys $counts]] {
  puts $rpt [format "%-58s %6d %9.3f" $class [dict get $counts $class] [dict get $worst_of $class]]
}
close $rpt
foreach class [lsort [dict keys $counts]] {
  lassign [dict get $worst_end $class] start end
  with_output_to_variable text {
    report_checks -path_delay max -scenes $scene -from [get_pins -quiet $start] -to [get_pins -quiet $end] \
      -fields {slew cap fanout} -digits 3
  }
  if {$text eq "" || [string first "slack" $text] < 0} {
    with_output_to_variable text {
      report_checks -path_delay max -scenes $scene -through [get_pins -quiet $end] -fields {slew cap fanout} -digits 3
    }
  }
  set rpt [open $out_base.rpt a]
  puts $rpt "\n=== worst path of $class"
  puts $rpt $text
  close $rpt
}
puts [read [open $out_base.rpt]]
if {$unread > 0} {
  puts "timing_profile: $unread failing paths had no readable start, end or slack"
  exit 1
}
if {$worst < 0 && [llength $path_ends] == 0} {
  puts "timing_profile: worst slack $worst but no failing path was listed"
  exit 1
}
