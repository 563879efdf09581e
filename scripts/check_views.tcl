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
