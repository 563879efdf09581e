# Metal-only ECO 2, first part: the patch mapped onto release 2.0's spare cells, as connection edits only
# No cell is added, removed, resized or moved. The edit list names every pin of every spare that the patch uses.

source [file dirname [info script]]/corners.tcl
set eco $::env(ECO2_DIR)
set start $::env(ECO2_START)
read_db $start/final.odb
set ::clock_tree_built 1
read_modes
read_spef $start/final.spef
set block [ord::get_db_block]
set db [ord::get_db]
set reports $eco/reports
file mkdir $reports

proc fail {message} {
  puts stderr "ECO 2: $message"
  exit 1
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

set touched {}
proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# An input port reaches logic only through its port buffer, so new loads join the buffer's output
proc past_input_buffer {net} {
  if {[llength [$net getBTerms]] == 0} {
    return $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  fail "the port net [$net getName] has no port buffer"
}

# A source of the patch: a base cell's output, a port, or the output of a new register (a spare flop)
proc source_net {kind args} {
  switch $kind {
    base {
      lassign $args inst_name pin net_name
      set inst [find_inst $inst_name]
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        fail "$inst_name/$pin drives no net"
      }
      return $net
    }
    net {
      set name [lindex $args 0]
      set bterm [$::block findBTerm $name]
      if {$bterm ne "NULL"} {
        return [past_input_buffer [$bterm getNet]]
      }
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        fail "no net or port $name"
      }
      return $net
    }
    cell {
      return [register_output [lindex $args 0]]
    }
  }
}

proc source_place {kind args} {
  switch $kind {
    base {
      return [centre [find_inst [lindex $args 0]]]
    }
    net {
      set net [source_net net {*}$args]
      return [centre [[$net getFirstOutput] getInst]]
    }
    cell {
      return [centre [dict get $::register_spare [lindex $args 0]]]
    }
  }
}

# Patch, as the patch finder wrote it
set registers {}
set register_pins {}
set tree_pins {}
set rectifies {}
proc eco2_register {name master} {
  if {[dict get $::scan_twin $master] ne "sg13g2_sdfrbpq_1"} {
    fail "$name needs $master, which no spare group holds"
  }
  lappend ::registers $name
}
proc eco2_register_pin {name pin args} {
  lappend ::register_pins [list $name $pin $args]
}
proc eco2_tree_pin {name pin siblings} {
  dict set ::tree_pins $name $pin $siblings
}
proc eco2_rectify {endpoint pin args} {
  lappend ::rectifies [list $endpoint $pin {*}$args]
}
source $eco/pnr/eco2_patch.tcl
if {[llength $registers] != 2} {
  fail "the patch adds [llength $registers] registers; this stage maps a two-flop synchronizer"
}

# Spare groups and what each still holds
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_([a-z]+)} [$inst getName] -> group role] && ![string match tie* $role]} {
    dict lappend groups $group $inst
  }
}
proc group_centre {group} {
  set x 0
  set y 0
  set insts [dict get $::groups $group]
  foreach inst $insts {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
set spare_type {
  sg13g2_nand2_1 NAND2 sg13g2_nor2_1 NOR2 sg13g2_inv_1 INV sg13g2_a21oi_1 AOI21 sg13g2_o21ai_1 OAI21
  sg13g2_mux2_1 MUX2 sg13g2_buf_4 BUF sg13g2_sdfrbpq_1 FLOP
}
# Metal2 shapes of the wires that stay, around every group
set group_boxes {}
dict for {group insts} $groups {
  set box [[lindex $insts 0] getBBox]
  set x_low [$box xMin]
  set y_low [$box yMin]
  set x_high [$box xMax]
  set y_high [$box yMax]
  foreach inst $insts {
    set box [$inst getBBox]
    set x_low [expr {min($x_low, [$box xMin])}]
    set y_low [expr {min($y_low, [$box yMin])}]
    set x_high [expr {max($x_high, [$box xMax])}]
    set y_high [expr {max($y_high, [$box yMax])}]
  }
  lappend group_boxes [list $x_low $y_low $x_high $y_high]
}
set metal2 [[ord::get_db_tech] findLayer Metal2]
set held_metal2 {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [string match spare_* [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || ([$via getTopLayer] ne $metal2 && [$via getBottomLayer] ne $metal2)} {
        continue
      }
    } elseif {[$shape getTechLayer] ne $metal2} {
      continue
    }
    set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    foreach box $group_boxes {
      if {[lindex $rect 2] >= [lindex $box 0] && [lindex $rect 0] <= [lindex $box 2] \
          && [lindex $rect 3] >= [lindex $box 1] && [lindex $rect 1] <= [lindex $box 3]} {
        lappend held_metal2 $rect
        break
      }
    }
  }
}

# An output is reachable where a via can stand on it: some point of its pin with no held Metal2 within a via
# enclosure and a spacing of it
proc output_reachable {inst} {
  set clearance [dbu 0.36]
  set output [$inst getFirstOutput]
  set box [$output getBBox]
  set free [list [list [$box xMin] [$box xMax]]]
  foreach rect $::held_metal2 {
    lassign $rect x_low y_low x_high y_high
    if {$y_high < [$box yMin] || $y_low > [$box yMax]} {
      continue
    }
    set kept {}
    foreach interval $free {
      lassign $interval low high
      set cut_low [expr {$x_low - $clearance}]
      set cut_high [expr {$x_high + $clearance}]
      if {$cut_high <= $low || $cut_low >= $high} {
        lappend kept $interval
        continue
      }
      if {$cut_low > $low} {
        lappend kept [list $low $cut_low]
      }
      if {$cut_high < $high} {
        lappend kept [list $cut_high $high]
      }
    }
    set free $kept
  }
  return [expr {[llength $free] > 0}]
}

# Each row of a group runs east from its tie cells, so the spare farthest east leaves the least of its tie net's
# wire to route again. A spare whose output has a held Metal2 wire over its whole width can only be reached on
# Metal1 across its neighbours, so it is not used.
set used {}
proc free_spares {group type} {
  set free {}
  foreach inst [dict get $::groups $group] {
    if {[dict get $::spare_type [[$inst getMaster] getName]] eq $type && ![dict exists $::used [$inst getName]]
        && [output_reachable $inst]} {
      lappend free $inst
    }
  }
  return [lsort -decreasing -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $free]
}

# Synchronizer pair: one group with both flops free, near the read path it feeds, with a clock leaf, a reset
# buffer and a scan enable buffer nearby that each have room for two more loads
set clock_siblings {}
set reset_siblings {}
foreach name $registers {
  set clock_siblings [concat $clock_siblings [dict get $tree_pins $name CLK]]
  set reset_siblings [concat $reset_siblings [dict get $tree_pins $name RESET_B]]
}
proc nets_on {siblings pin} {
  set nets {}
  foreach name [lsort -unique $siblings] {
    set inst [find_inst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  return [dict values $nets]
}
proc with_room {nets} {
  set kept {}
  foreach net $nets {
    if {[sinks $net] <= 6 && [$net getFirstOutput] ne "NULL"} {
      lappend kept $net
    }
  }
  return $kept
}
set ungated {}
foreach net [nets_on $clock_siblings CLK] {
  dict set ungated [$net getName] 1
}
set leaves [with_room [nets_on $clock_siblings CLK]]
set reset_nets [with_room [nets_on $reset_siblings RESET_B]]
set clock_flops {}
foreach name [lsort -unique $clock_siblings] {
  if {[string match sg13g2_sdfrbp* [[[find_inst $name] getMaster] getName]]} {
    lappend clock_flops $name
  }
}
set scan_enable_nets [with_room [nets_on $clock_flops SCE]]

# The leaf whose delay grows least, by ECO 1's measure: sink pins and wire (about 12 um to a clock pin) over the
# driver's strength
proc leaf_cost {net place} {
  set driver [[$net getFirstOutput] getInst]
  if {![regexp {_([0-9]+)$} [[$driver getMaster] getName] -> drive]} {
    set drive 1
  }
  lassign $place x_low y_low
  set x_high $x_low
  set y_high $y_low
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    set x_low [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
  }
  set wire [um [expr {$x_high - $x_low + $y_high - $y_low}]]
  return [expr {([sinks $net] + 2 + $wire / 12.0) / $drive}]
}
# Clock arrival at the fast corner, where hold binds: the launch latency of the net's first flop sink; none for a
# leaf that clocks only gates
set arrivals {}
proc clock_arrival {net} {
  if {[dict exists $::arrivals [$net getName]]} {
    return [dict get $::arrivals [$net getName]]
  }
  set arrival ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      set pin "[string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      tee -variable ::arrival_report -quiet [list report_checks -path_delay min -scenes func_fast -from [get_pins $pin] -digits 3]
      if {[regexp {([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $::arrival_report -> arrival]} {
        break
      }
    }
  }
  dict set ::arrivals [$net getName] $arrival
  return $arrival
}
proc nearest_net {nets place} {
  set best ""
  foreach net $nets {
    set score [distance $place [centre [[$net getFirstOutput] getInst]]]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $net]
    }
  }
  return $best
}

# Links of the clk_apb chain: between two flops the shift path may pass buffers and hold delays
proc scan_successors {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && ($pin eq "SCD" || [string match *u_scan_out_gate* [$inst getName]])} {
      lappend found $iterm
    } elseif {[$iterm isInputSignal] && $depth < 8 && [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
      set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}]
      set found [concat $found [scan_successors [$output getNet] [expr {$depth + 1}]]]
    }
  }
  return $found
}
proc chain {index} {
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  set links {}
  set previous ""
  while {1} {
    set next [scan_successors $net 0]
    if {[llength $next] != 1} {
      fail "chain $index forks or breaks after [llength $links] flops"
    }
    set iterm [lindex $next 0]
    if {$previous ne ""} {
      lappend links [list $previous $iterm]
    }
    set inst [$iterm getInst]
    if {[string match *u_scan_out_gate* [$inst getName]]} {
      return $links
    }
    set previous $inst
    set net [[$inst findITerm Q] getNet]
  }
}
set apb_chain ""
foreach line [split [string trim [read [open $start/scan_chains.rpt]]] "\n"] {
  lassign $line - index domain
  if {$domain eq "clk_apb"} {
    set apb_chain $index
  }
}
if {$apb_chain eq ""} {
  fail "no clk_apb chain in the start's chain report"
}
set apb_links [chain $apb_chain]

set endpoints {}
foreach item $rectifies {
  lappend endpoints [centre [find_inst [lindex $item 0]]]
}
# The first stage is the register whose data comes from outside the new pair
set first ""
foreach item $register_pins {
  lassign $item name pin source
  if {$pin eq "D" && [lindex $source 0] ne "cell"} {
    set first $name
    set stop_source [source_net {*}$source]
  }
}
if {$first eq ""} {
  fail "neither new register takes data from outside the pair"
}
set best ""
foreach group [dict keys $groups] {
  if {[llength [free_spares $group FLOP]] < 2} {
    continue
  }
  set place [group_centre $group]
  set leaf ""
  foreach net $leaves {
    if {[clock_arrival $net] eq ""} {
      continue
    }
    set cost [leaf_cost $net $place]
    if {[distance $place [centre [[$net getFirstOutput] getInst]]] <= [dbu 200.0] && ($leaf eq "" || $cost < [lindex $leaf 0])} {
      set leaf [list $cost $net]
    }
  }
  set reset [nearest_net $reset_nets $place]
  set enable [nearest_net $scan_enable_nets $place]
  if {$leaf eq "" || $reset eq "" || $enable eq "" || [lindex $reset 0] > [dbu 200.0] || [lindex $enable 0] > [dbu 200.0]} {
    continue
  }
  # The flops on either side of the pair in the chain are on ungated leaves too, so that the shift paths into
  # and out of the pair see no gate's insertion delay
  set link ""
  foreach item $apb_links {
    lassign $item previous next
    set next_clock [[$next getInst] findITerm CLK]
    if {$next_clock eq "NULL" || ![dict exists $ungated [[$next_clock getNet] getName]] \
        || ![dict exists $ungated [[[$previous findITerm CLK] getNet] getName]]} {
      continue
    }
    # Early clock arrivals of the neighbours against the leaf's: a next flop clocked later than the pair, or a
    # previous one clocked earlier, eats into the hold margin of its shift path, at 1 um of wire a picosecond
    set leaf_arrival [clock_arrival [lindex $leaf 1]]
    set late_next [expr {max(0.0, [clock_arrival [$next_clock getNet]] - $leaf_arrival)}]
    set early_previous [expr {max(0.0, $leaf_arrival - [clock_arrival [[$previous findITerm CLK] getNet]])}]
    set score [expr {[distance $place [centre $previous]] + [distance $place [centre [$next getInst]]] \
      + [dbu [expr {1000.0 * ($late_next + $early_previous)}]]}]
    if {$link eq "" || $score < [lindex $link 0]} {
      set link [list $score $item]
    }
  }
  set score 0
  foreach endpoint $endpoints {
    incr score [distance $place $endpoint]
  }
  set score [expr {$score + [lindex $reset 0] + [lindex $enable 0] + [lindex $link 0] / 2 \
    + [distance $place [centre [[$stop_source getFirstOutput] getInst]]] / 4}]
  if {$best eq "" || $score < [lindex $best 0]} {
    set best [list $score $group [lindex $leaf 1] [lindex $reset 1] [lindex $enable 1] [lindex $link 1]]
  }
}
if {$best eq ""} {
  fail "no spare group has two free flops with a clock leaf, a reset buffer and a scan enable buffer with room nearby"
}
lassign $best - sync_group leaf_net reset_net enable_net link
set register_spare {}
foreach name $registers spare [lrange [free_spares $sync_group FLOP] 0 1] {
  dict set register_spare $name $spare
  dict set used [$spare getName] 1
}
set second [lindex [lsearch -inline -not -all $registers $first] 0]
proc register_output {name} {
  set spare [dict get $::register_spare $name]
  set iterm [$spare findITerm Q]
  return [$iterm getNet]
}

# Patch gates on spare types, each changed input rebuilt from its old net and the literals
# A term added: new = old | term; a term taken away: new = old & !term. A negative literal takes an inverter.
set gate_count 0
proc gate {type inputs} {
  set id "g$::gate_count"
  incr ::gate_count
  lappend ::gates [list $id $type $inputs]
  return [list gate $id]
}
proc literal_signal {literal} {
  set polarity [lindex $literal 0]
  set source [list src [lrange $literal 1 end]]
  if {$polarity} {
    return $source
  }
  return [gate INV [list A $source]]
}
proc map_patch {mode old literals} {
  set count [llength $literals]
  if {$count == 1 && ![lindex $literals 0 0]} {
    set x [list src [lrange [lindex $literals 0] 1 end]]
    if {$mode eq "or"} {
      return [gate NAND2 [list A [gate INV [list A $old]] B $x]]
    }
    return [gate INV [list A [gate NAND2 [list A $old B $x]]]]
  }
  set signals {}
  foreach literal $literals {
    lappend signals [literal_signal $literal]
  }
  set base [expr {$mode eq "or" ? $old : [gate INV [list A $old]]}]
  switch $count {
    1 {
      set term [lindex $signals 0]
      set inner [gate NOR2 [list A $base B $term]]
      return [expr {$mode eq "or" ? [gate INV [list A $inner]] : [gate NOR2 [list A $base B $term]]}]
    }
    2 {
      set inner [gate AOI21 [list A1 [lindex $signals 0] A2 [lindex $signals 1] B1 $base]]
    }
    3 {
      set pair [gate INV [list A [gate NAND2 [list A [lindex $signals 0] B [lindex $signals 1]]]]]
      set inner [gate AOI21 [list A1 $pair A2 [lindex $signals 2] B1 $base]]
    }
    4 {
      set low [gate NAND2 [list A [lindex $signals 0] B [lindex $signals 1]]]
      set high [gate NAND2 [list A [lindex $signals 2] B [lindex $signals 3]]]
      set inner [gate NOR2 [list A $base B [gate NOR2 [list A $low B $high]]]]
    }
    default {
      fail "a term of $count literals"
    }
  }
  return [expr {$mode eq "or" ? [gate INV [list A $inner]] : $inner}]
}

# Place of a signal's driver, for choosing spares near their fan-in and fan-out
proc signal_places {signal} {
  if {[lindex $signal 0] eq "src"} {
    return [list [source_place {*}[lindex $signal 1]]]
  }
  return {}
}

set gate_spare {}
set spare_use {}
set patch_outputs {}
foreach item $rectifies {
  lassign $item endpoint pin old_source mode literals
  set old [list src $old_source]
  set gates {}
  set output [map_patch $mode $old $literals]
  set places [list [centre [find_inst $endpoint]]]
  foreach each $gates {
    dict for {input signal} [lindex $each 2] {
      set places [concat $places [signal_places $signal]]
    }
  }
  set needed {}
  foreach each $gates {
    dict incr needed [lindex $each 1]
  }

  # One group with every type the patch needs, nearest its fan-in and fan-out; else each gate's nearest
  set best ""
  foreach group [dict keys $groups] {
    set fits 1
    dict for {type count} $needed {
      if {[llength [free_spares $group $type]] < $count} {
        set fits 0
      }
    }
    if {!$fits} {
      continue
    }
    set score 0
    foreach place $places {
      incr score [distance [group_centre $group] $place]
    }
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $group]
    }
  }
  foreach each $gates {
    lassign $each id type inputs
    set group [lindex $best 1]
    if {$best eq ""} {
      set nearest ""
      foreach candidate [dict keys $groups] {
        if {[llength [free_spares $candidate $type]] == 0} {
          continue
        }
        set score [distance [group_centre $candidate] [lindex $places 0]]
        if {$nearest eq "" || $score < [lindex $nearest 0]} {
          set nearest [list $score $candidate]
        }
      }
      if {$nearest eq ""} {
        fail "no spare $type left"
      }
      set group [lindex $nearest 1]
    }
    set spare [lindex [free_spares $group $type] 0]
    dict set used [$spare getName] 1
    dict set gate_spare $id [list $spare $inputs]
    dict set spare_use [$spare getName] "gate of $endpoint/$pin"
  }
  lappend patch_outputs [list $endpoint $pin $output]
}

# Output nets of the used gates and of the second flop are new; the first flop's output is its own new net
set net_count 0
proc new_net {} {
  set net [odb::dbNet_create $::block "eco2_net_$::net_count"]
  incr ::net_count
  touch $net
  return $net
}

# Do-not-touch is cleared only on the spares that the patch uses and on the tie nets that they leave
set released_nets {}
foreach name [lsort [dict keys $used]] {
  set inst [find_inst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      $net setDoNotTouch 0
      dict set released_nets [$net getName] 1
      touch $net
      $iterm disconnect
    }
  }
}

# New output nets
dict for {id item} $gate_spare {
  set spare [lindex $item 0]
  set output [$spare getFirstOutput]
  $output connect [new_net]
}
foreach name $registers {
  [[dict get $register_spare $name] findITerm Q] connect [new_net]
}
proc signal_net {signal} {
  if {[lindex $signal 0] eq "gate"} {
    return [[[lindex [dict get $::gate_spare [lindex $signal 1]] 0] getFirstOutput] getNet]
  }
  return [source_net {*}[lindex $signal 1]]
}
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}
dict for {id item} $gate_spare {
  lassign $item spare inputs
  dict for {input signal} $inputs {
    connect $spare $input [signal_net $signal]
  }
}

# The pair: data, the shared clock leaf, the power-on reset tree, the scan enable tree, and the chain
foreach item $register_pins {
  lassign $item name pin source
  connect [dict get $register_spare $name] $pin [source_net {*}$source]
}
foreach name $registers {
  set spare [dict get $register_spare $name]
  connect $spare CLK $leaf_net
  connect $spare RESET_B $reset_net
  connect $spare SCE $enable_net
}
# The pair goes in right after the previous flop, so that any hold delays of the link stay in front of the next
# flop, whose clock they were sized for
proc chain_head {net target depth} {
  foreach iterm [$net getITerms] {
    if {$iterm eq $target} {
      return $iterm
    }
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && $depth < 8 && [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
      set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}]
      if {[chain_head [$output getNet] $target [expr {$depth + 1}]] ne ""} {
        return $iterm
      }
    }
  }
  return ""
}
lassign $link previous next
set previous_net [[$previous findITerm Q] getNet]
set head [chain_head $previous_net $next 0]
set first_spare [dict get $register_spare $first]
set second_spare [dict get $register_spare $second]
connect $first_spare SCD $previous_net
connect $second_spare SCD [[$first_spare findITerm Q] getNet]
connect [$head getInst] [[$head getMTerm] getName] [[$second_spare findITerm Q] getNet]

# Changed register inputs take the patch outputs
foreach item $patch_outputs {
  lassign $item endpoint pin output
  connect [find_inst $endpoint] $pin [signal_net $output]
}

# Edit list: every pin of every used spare and its net, and the tie nets they left
set edits [open $eco/pnr/eco2_edits.csv w]
puts $edits "cell,master,pin,net,role"
foreach name [lsort [dict keys $used]] {
  set inst [find_inst $name]
  set role [expr {[dict exists $spare_use $name] ? [dict get $spare_use $name] : ""}]
  foreach register $registers {
    if {[dict get $register_spare $register] eq $inst} {
      set role $register
    }
  }
  foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} [$inst getITerms]] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    puts $edits [join [list $name [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
      [expr {$net eq "NULL" ? "" : [$net getName]}] $role] ","]
  }
}
foreach name [lsort [dict keys $released_nets]] {
  puts $edits ",,,$name,released"
}
close $edits

# Touched nets lose their wires; the routing stage routes them alone
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set touched_file [open $eco/pnr/touched_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] "\n"]
close $touched_file

# Chains as they now run, in the start's report format
set report [open $eco/pnr/scan_chains.rpt w]
foreach line [split [string trim [read [open $start/scan_chains.rpt]]] "\n"] {
  lassign $line - index domain
  set links [chain $index]
  set flops [llength $links]
  set first_flop [[lindex $links 0 0] getName]
  set last_flop [[lindex $links end 0] getName]
  puts $report [format "chain %d %-8s %5d flops  first %s  last %s" $index $domain $flops $first_flop $last_flop]
}
close $report

set out [open $reports/eco2_edit.rpt w]
puts $out "spares used      [dict size $used]"
puts $out "patch gates      [dict size $gate_spare]"
puts $out "nets touched     [dict size $touched] (the routing estimate)"
puts $out "synchronizer     group $sync_group: $first on [$first_spare getName], $second on [$second_spare getName]"
puts $out "clock leaf       [$leaf_net getName] ([sinks $leaf_net] sinks with the pair)"
puts $out "reset net        [$reset_net getName] ([sinks $reset_net] loads with the pair)"
puts $out "scan enable net  [$enable_net getName] ([sinks $enable_net] loads with the pair)"
puts $out "chain            $apb_chain, between [$previous getName] and [[$next getInst] getName]"
dict for {id item} $gate_spare {
  lassign $item spare inputs
  puts $out "gate $id          [$spare getName] [[$spare getMaster] getName]"
}
close $out
puts [exec cat $reports/eco2_edit.rpt]
puts [exec cat $eco/pnr/scan_chains.rpt]

estimate_parasitics -placement
report_scenes $reports/eco2_edit_timing.rpt
write_db $eco/pnr/eco2_edit.odb
