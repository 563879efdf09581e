# A copy of a routed database with one SRAM clock pin moved up its tree, for the clock report to fail on

source [file dirname [info script]]/../../flow/libraries.tcl
set pin_name $::env(EARLY_PIN)
set lead $::env(EARLY_LEAD)

read_db $::env(EARLY_DB)/final.odb
set ::clock_tree_built 1
run_strict "func constraints" read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(EARLY_DB)/final.spef

proc late_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 5 $pin}
  if {[regexp {\(clk_[a-z]+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return $late
  }
  return ""
}

# The pin by its source name, whose brackets the database escapes
set block [ord::get_db_block]
set slash [string last / $pin_name]
set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
set inst [$block findInst $inst_name]
if {$inst eq "NULL"} {
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
}
if {$inst eq "NULL"} {
  puts stderr "plant_early_pin: no instance for $pin_name"
  exit 1
}
set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
set net [$iterm getNet]
set pin_late [late_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
if {$pin_late eq ""} {
  puts stderr "plant_early_pin: no clock rises at $pin_name"
  exit 1
}

# Up the tree through buffers and inverter pairs, to the first net that the clock reaches at least EARLY_LEAD
# earlier than the pin, or to the root
set target ""
set target_late ""
set inverted 0
while {1} {
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver $candidate
    }
  }
  if {$driver eq ""} {
    break
  }
  set master [[[$driver getInst] getMaster] getName]
  if {![regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
    break
  }
  set input [[$driver getInst] findITerm A]
  set net [$input getNet]
  if {$kind eq "inv"} {
    set inverted [expr {!$inverted}]
  }
  if {$inverted} {
    continue
  }
  set target $net
  set target_late [late_arrival [get_pins [[$driver getInst] getName]/A]]
  if {$target_late ne "" && $pin_late - $target_late >= $lead} {
    break
  }
}
if {$target eq ""} {
  puts stderr "plant_early_pin: no buffer above $pin_name"
  exit 1
}

set old_net [[$iterm getNet] getName]
$iterm disconnect
$iterm connect $target
puts [format "plant_early_pin: %s from %s (%.3f ns) to %s (%.3f ns at its load), %.3f ns earlier at slow" \
  $pin_name $old_net $pin_late [$target getName] $target_late [expr {$pin_late - $target_late}]]
write_db $::env(EARLY_OUT)/final.odb
