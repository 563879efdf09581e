# Hand-off views read back in a fresh session: abstract, netlist ports and each corner's timing model

set views $::env(VIEWS_DIR)
set corners $::env(VIEW_CORNERS)
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc um {value} {
  return [expr {double($value) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

# Ports of the routed netlist, bit by bit
set netlist [open $views/rivulet_das.v]
set header [read $netlist 200000]
close $netlist
set ports {}
foreach {- direction - high low name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $header] {
  if {$high eq ""} {
    dict set ports $name $direction
    continue
  }
  for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
    dict set ports "$name\[$bit\]" $direction
  }
}
if {[dict size $ports] == 0} {
  fail "netlist: no ports found"
}

# Abstract
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $views/rivulet_das.lef
set master [[ord::get_db] findMaster rivulet_das]
if {$master eq "NULL"} {
  fail "abstract: no macro rivulet_das"
  puts "check_views: $failures failures"
  exit 1
}
if {[$master getType] ne "BLOCK"} {
  fail "abstract: class [$master getType], not BLOCK"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set use [$mterm getSigType]
  if {$use ne "POWER" && $use ne "GROUND"} {
    lappend lef_pins $name
    continue
  }
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {$layers ne "TopMetal1"} {
    fail "abstract: supply pin $name on [join $layers {, }], not TopMetal1 alone"
  }
}
foreach {name use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
    fail "abstract: no $use pin $name"
  }
}
set lef_pins [lsort $lef_pins]
if {$lef_pins ne [lsort [dict keys $ports]]} {
  fail "abstract: [llength $lef_pins] signal pins, netlist has [dict size $ports] ports, or names differ"
}
puts "abstract: [format %.2f [um [$master getWidth]]] x [format %.2f [um [$master getHeight]]] um,\
  [llength $lef_pins] signal pins"

# Antenna areas of the abstract
# The expected areas are summed again from the routed netlist and the kit's cell and SRAM abstracts, so
# they do not come from the database that the abstract was written from.
proc largest_area {pairs} {
  set largest 0.0
  foreach pair $pairs {
    set largest [expr {max($largest, [lindex $pair 0])}]
  }
  return $largest
}

set netlist [open $views/rivulet_das.v]
set statements [split [read $netlist] ";"]
close $netlist
set port_cells {}
set srams {}
foreach statement $statements {
  if {![regexp {^\s*([A-Za-z_]\w*)\s+(\S+)\s*\((.*)\)\s*$} $statement - cell_name - connections]} {
    continue
  }
  if {[string match RM_IHPSG13_* $cell_name]} {
    lappend srams $cell_name
  }
  foreach {- pin_name net_name} [regexp -all -inline {\.(\w+)\(\s*([^()\s]+)\s*\)} $connections] {
    if {[dict exists $ports $net_name]} {
      dict lappend port_cells $net_name [list $cell_name $pin_name]
    }
  }
}

set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform_lef/sg13g2_stdcell.lef
foreach sram [lsort -unique $srams] {
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram.lef
}

set largest_gate {0.0 ""}
set with_diff 0
foreach name $lef_pins {
  set expected_gate 0.0
  set expected_diff 0.0
  set cells [expr {[dict exists $port_cells $name] ? [dict get $port_cells $name] : {}}]
  foreach cell $cells {
    lassign $cell cell_name pin_name
    set cell_master [[ord::get_db] findMaster $cell_name]
    set cell_mterm [expr {$cell_master eq "NULL" ? "NULL" : [$cell_master findMTerm $pin_name]}]
    if {$cell_mterm eq "NULL"} {
      fail "antenna: $name reaches $cell_name/$pin_name, which the kit's abstracts lack"
      continue
    }
    if {[$cell_mterm hasDefaultAntennaModel]} {
      set expected_gate [expr {$expected_gate + [largest_area [[$cell_mterm getDefaultAntennaModel] getGateArea]]}]
    }
    set expected_diff [expr {$expected_diff + [largest_area [$cell_mterm getDiffArea]]}]
  }
  if {[llength $cells] == 0 && [dict get $ports $name] eq "output"} {
    fail "antenna: output $name reaches no cell in the netlist"
  }

  set mterm [$master findMTerm $name]
  set gate_areas {}
  if {[$mterm hasDefaultAntennaModel]} {
    set gate_areas [[$mterm getDefaultAntennaModel] getGateArea]
  }
  set diff_areas [$mterm getDiffArea]
  set pin_level [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getRoutingLevel]
  foreach pair [concat $gate_areas $diff_areas] {
    if {[[lindex $pair 1] getRoutingLevel] < $pin_level} {
      fail "antenna: $name gives an area on [[lindex $pair 1] getName], below its pin"
    }
  }
  if {[llength $gate_areas] != 1} {
    fail "antenna: $name has [llength $gate_areas] ANTENNAGATEAREA values, not one (expected [format %.5f $expected_gate])"
  } elseif {abs([largest_area $gate_areas] - $expected_gate) > 1e-4} {
    fail "antenna: $name gate area [largest_area $gate_areas], the netlist gives [format %.5f $expected_gate]"
  }
  if {$expected_diff > 0 && [llength $diff_areas] != 1} {
    fail "antenna: $name has a driver or diode ([format %.5f $expected_diff] um2) and\
      [llength $diff_areas] ANTENNADIFFAREA values, not one"
  } elseif {abs([largest_area $diff_areas] - $expected_diff) > 1e-4} {
    fail "antenna: $name diffusion area [largest_area $diff_areas], the netlist gives [format %.5f $expected_diff]"
  }

  if {[dict get $ports $name] eq "input" && $expected_gate > [lindex $largest_gate 0]} {
    set largest_gate [list $expected_gate $name]
  }
  if {$expected_diff > 0} {
    incr with_diff
  }
}
puts [format "antenna: largest input gate area %.4f um2 (%s), %d pins with diffusion area" {*}$largest_gate $with_diff]

# Timing models
# Ports without arcs in mode func: the test controls, the scan outputs held low, and the APB inputs that
# no register reads
set no_arcs {scan_clk scan_en test_mode {scan_out\[*\]} {apb_pprot\[*\]} {apb_pstrb\[[23]\]}
  {apb_pwdata\[7\]} {apb_pwdata\[1[2-9]\]} {apb_pwdata\[[23]?\]}}
set clocks {clk_core clk_adc clk_out clk_apb}
proc expect_no_arc {name} {
  foreach pattern $::no_arcs {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set clock_to_output {}
foreach corner $corners {
  set library_name rivulet_das_$corner
  set file_name $views/$library_name.lib
  if {[catch {read_liberty $file_name} message]} {
    fail "$corner: $message"
    continue
  }
  set cell [get_lib_cells -quiet $library_name/rivulet_das]
  if {[llength $cell] != 1} {
    fail "$corner: no cell rivulet_das in library $library_name"
    continue
  }

  set lib_pins {}
  set directions {}
  foreach port [get_lib_pins $library_name/rivulet_das/*] {
    if {[$port is_bus] || [$port is_pwr_gnd]} {
      continue
    }
    lappend lib_pins [get_name $port]
    dict set directions [get_name $port] [sta::liberty_port_direction $port]
  }
  if {[lsort $lib_pins] ne $lef_pins} {
    fail "$corner: [llength $lib_pins] pins, the abstract has [llength $lef_pins], or names differ"
  }

  set roles {}
  foreach arc_set [$cell timing_arc_sets] {
    dict lappend roles [[$arc_set to] name] [$arc_set role]
  }
  set arcs 0
  foreach name $lib_pins {
    set pin_roles [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]
    incr arcs [llength $pin_roles]
    if {[expect_no_arc $name] || $name in $::clocks} {
      continue
    }
    set need [expr {[dict get $directions $name] eq "output" ? "Reg Clk to Q" : "setup"}]
    if {$need ni $pin_roles} {
      fail "$corner: [dict get $directions $name] $name has no $need arc"
    }
  }
  foreach clock $clocks {
    if {![dict exists $roles $clock] || "period" ni [dict get $roles $clock]} {
      fail "$corner: $clock has no period check"
    }
  }

  # Latest clock-to-output of each output, first entry of its delay table
  set lib_file [open $file_name]
  set lib_text [read $lib_file]
  close $lib_file
  set starts [regexp -all -indices -inline {pin\("[^"]+"\)} $lib_text]
  lappend starts [list [string length $lib_text] 0]
  for {set index 0} {$index < [llength $starts] - 1} {incr index} {
    set body [string range $lib_text [lindex $starts $index 0] [lindex $starts [expr {$index + 1}] 0]-1]
    if {![regexp {^pin\("([^"]+)"\) \{\s*direction : output;} $body - name]} {
      continue
    }
    foreach {- value} [regexp -all -inline {timing_type : rising_edge;[^\}]*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $body] {
      if {![dict exists $clock_to_output $corner $name] || $value > [dict get $clock_to_output $corner $name]} {
        dict set clock_to_output $corner $name $value
      }
    }
  }
  puts "$corner: [llength $lib_pins] pins, $arcs arcs"
}

# Corners in order
# Each model comes from a session of its own, so every clock-to-output must fall from slow to typical to fast.
set ordered [lsort -command {apply {{a b} {
  expr {[string match slow* $a] ? -1 : [string match slow* $b] ? 1 : [string match typ* $a] ? -1 : 1}
}}} $corners]
for {set index 1} {$index < [llength $ordered]} {incr index} {
  set slower [lindex $ordered [expr {$index - 1}]]
  set faster [lindex $ordered $index]
  if {![dict exists $clock_to_output $slower] || ![dict exists $clock_to_output $faster]} {
    continue
  }
  dict for {name delay} [dict get $clock_to_output $faster] {
    if {![dict exists $clock_to_output $slower $name]} {
      fail "$faster: $name has a clock-to-output that $slower lacks"
    } elseif {$delay >= [dict get $clock_to_output $slower $name]} {
      fail "$faster: $name clock-to-output $delay ns, not below $slower's [dict get $clock_to_output $slower $name] ns"
    }
  }
}
dict for {corner delays} $clock_to_output {
  puts "$corner: axis_tvalid clock-to-output [dict get $delays axis_tvalid] ns"
}

puts "check_views: $failures failures"
exit [expr {$failures > 0}]
