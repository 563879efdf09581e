# Antenna areas of the abstract's signal pins, from the cells on each pin's net in the routed database
# Sourced by views.tcl once the abstract is written, with final.odb loaded.

set lef_file $views/rivulet_das.lef
set block [ord::get_db_block]

# A cell pin can give its area on several layers, but these describe the same gate or junction, so only
# the largest counts
proc largest_area {pairs} {
  set largest 0.0
  foreach pair $pairs {
    set largest [expr {max($largest, [lindex $pair 0])}]
  }
  return $largest
}

# Highest routing layer of a net's wire
proc top_layer {net} {
  set top NULL
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $top
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } else {
      continue
    }
    if {$top eq "NULL" || [$layer getRoutingLevel] > [$top getRoutingLevel]} {
      set top $layer
    }
  }
  return $top
}

# Gate and diffusion area of each pin's net
# The areas are given on the highest layer of the net's wire inside the block, because a gate or driver
# reaches the pin only once that layer is made. A diffusion area given lower would protect the chip's
# lower wires too early.
set antenna {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set gate 0.0
  set diff 0.0
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm hasDefaultAntennaModel]} {
        set gate [expr {$gate + [largest_area [[$mterm getDefaultAntennaModel] getGateArea]]}]
      }
      set diff [expr {$diff + [largest_area [$mterm getDiffArea]]}]
    }
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {[llength $layers] != 1} {
    puts stderr "antenna: pin [$bterm getName] on layers {$layers}, not on one"
    exit 1
  }
  set layer [[ord::get_db_tech] findLayer [lindex $layers 0]]
  if {$net ne "NULL"} {
    set top [top_layer $net]
    if {$top ne "NULL" && [$top getRoutingLevel] > [$layer getRoutingLevel]} {
      set layer $top
    }
  }
  dict set antenna [$bterm getName] [list $gate $diff [$layer getName]]
}

# Pin headers rewritten
# The abstract writer leaves out a pin whose net reaches no gate, while here every signal pin gets a gate
# area, zero included.
set source_file [open $lef_file]
set lines [split [read -nonewline $source_file] "\n"]
close $source_file

set output {}
set pin ""
set kept {}
set changed 0
foreach line $lines {
  if {[regexp {^  PIN (\S+)$} $line - name]} {
    set pin [expr {[dict exists $antenna $name] ? $name : ""}]
    set header {}
    set partial {}
    set ratios {}
    set written {}
    lappend output $line
    continue
  }
  if {$pin eq ""} {
    lappend output $line
    continue
  }

  if {[regexp {^\s*(ANTENNA\w+)\s+(\S+)} $line - keyword value]} {
    switch -glob $keyword {
      ANTENNAPARTIAL* {lappend partial $line}
      ANTENNAMAX* {lappend ratios $line}
      ANTENNAGATEAREA - ANTENNADIFFAREA {
        regexp {LAYER\s+(\S+)} $line - written_layer
        dict lappend written $keyword [list $value $written_layer]
      }
      ANTENNAMODEL {
        if {$value ne "OXIDE1"} {
          puts stderr "antenna: pin $pin has model $value, which this script does not carry"
          exit 1
        }
      }
      default {
        puts stderr "antenna: pin $pin has $keyword, which this script does not carry"
        exit 1
      }
    }
    continue
  }
  if {![regexp {^    PORT$} $line]} {
    lappend header $line
    continue
  }

  lassign [dict get $antenna $pin] gate diff layer
  lappend output {*}$header {*}$partial
  if {$diff > 0} {
    lappend output [format "    ANTENNADIFFAREA %.5f LAYER %s ;" $diff $layer]
  }
  lappend output "    ANTENNAMODEL OXIDE1 ;" [format "    ANTENNAGATEAREA %.5f LAYER %s ;" $gate $layer]
  lappend output {*}$ratios $line
  foreach {keyword value} [list ANTENNAGATEAREA $gate ANTENNADIFFAREA $diff] {
    set before 0.0
    if {[dict exists $written $keyword]} {
      foreach entry [dict get $written $keyword] {
        set before [expr {$before + [lindex $entry 0]}]
        if {[lindex $entry 1] ne $layer} {
          incr changed
        }
      }
    }
    if {abs($before - $value) > 1e-5} {
      incr changed
    }
  }
  lappend kept $pin
  set pin ""
}

if {[llength $kept] != [dict size $antenna]} {
  puts stderr "antenna: [dict size $antenna] signal pins in the database, [llength $kept] rewritten in the abstract"
  exit 1
}

# Provenance after the writer's first line
set note {
  "# ANTENNAGATEAREA and ANTENNADIFFAREA of every signal pin are generated by flow/abstract_antenna.tcl:"
  "# the sums over the cell and SRAM pins on the pin's net in the routed database, from the kit's LEF values,"
  "# on the highest layer of the net's wire inside the block."
  "# The partial areas and ANTENNAMAX* ratios are those of the abstract writer."
}
set output [linsert $output 1 {*}$note]
set target [open $lef_file w]
puts $target [join $output "\n"]
close $target

# Summary
set largest_gate 0.0
set largest_name ""
set with_diff 0
dict for {name values} $antenna {
  lassign $values gate diff
  if {[[$block findBTerm $name] getIoType] eq "INPUT" && $gate > $largest_gate} {
    set largest_gate $gate
    set largest_name $name
  }
  if {$diff > 0} {
    incr with_diff
  }
}
puts [format "antenna: %d signal pins, largest input gate area %.4f um2 (%s), %d with diffusion area, %d values or layers differ from the abstract writer's" \
  [dict size $antenna] $largest_gate $largest_name $with_diff $changed]
