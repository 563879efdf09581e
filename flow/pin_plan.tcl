# Pins from a committed pin plan, each placed exactly at its offset on the die edge

proc plural {count noun} {
  return "$count $noun[expr {$count == 1 ? {} : {s}}]"
}

proc place_pin_plan {file} {
  global macro_halo
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # Plan rows
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set plan [dict create]
  set faults 0
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#" || $line eq "name,edge,layer,offset_um"} {
      continue
    }
    lassign [split $line ","] name edge layer offset
    if {[llength [split $line ","]] != 4 || $edge ni {west east north south} || ![string is double -strict $offset]} {
      puts stderr "Pin plan: $file line $number is not a row of name, edge, layer and offset: $line"
      incr faults
      continue
    }
    if {[dict exists $plan $name]} {
      puts stderr "Pin plan: $name is planned twice in $file"
      incr faults
      continue
    }
    dict set plan $name [list $edge $layer $offset]
  }

  # Every signal port in the plan, and every row a port
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend ports [$bterm getName]
    if {![dict exists $plan [$bterm getName]]} {
      puts stderr "Pin plan: port [$bterm getName] is not in $file"
      incr faults
    }
  }
  dict for {name row} $plan {
    if {$name ni $ports} {
      puts stderr "Pin plan: $file plans $name, which is no signal port of the design"
      incr faults
    }
  }
  if {$faults > 0} {
    puts stderr "Pin plan: no pins placed, [plural $faults fault] in $file"
    exit 1
  }

  # Shapes as the block's pin placer makes them: 0.20 um along the edge and 0.72 um deep
  set along 0.20
  set depth 0.72
  set die_lx [um [$die xMin]]
  set die_ly [um [$die yMin]]
  set die_ux [um [$die xMax]]
  set die_uy [um [$die yMax]]
  set halos {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set halo [dbu $macro_halo]
      lappend halos [$inst getName] [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set counts {west 0 north 0 east 0 south 0}
  set tech [[ord::get_db] getTech]
  dict for {name row} $plan {
    lassign $row edge layer offset

    # Across the edge on the layer's own direction, and on one of its tracks
    set tech_layer [$tech findLayer $layer]
    set direction [expr {$edge in {north south} ? "VERTICAL" : "HORIZONTAL"}]
    if {$tech_layer eq "NULL" || [$tech_layer getDirection] ne $direction} {
      puts stderr "Pin plan: $name on the $edge edge needs a layer with $direction tracks, not $layer"
      incr faults
      continue
    }
    set grid [$block findTrackGrid $tech_layer]
    set on_track 0
    if {$grid ne "NULL"} {
      set axis [expr {$edge in {north south} ? "X" : "Y"}]
      for {set pattern 0} {$pattern < [$grid getNumGridPatterns$axis]} {incr pattern} {
        lassign [$grid getGridPattern$axis $pattern] origin lines step
        set steps [expr {([dbu $offset] - $origin) / double($step)}]
        if {$steps == round($steps) && $steps >= 0 && $steps < $lines} {
          set on_track 1
        }
      }
    }
    if {!$on_track} {
      puts stderr "Pin plan: $name at $offset on the $edge edge is on no $layer track"
      incr faults
      continue
    }
    switch $edge {
      west  { set location [list [expr {$die_lx + $depth / 2}] $offset]; set size [list $depth $along] }
      east  { set location [list [expr {$die_ux - $depth / 2}] $offset]; set size [list $depth $along] }
      south { set location [list $offset [expr {$die_ly + $depth / 2}]]; set size [list $along $depth] }
      north { set location [list $offset [expr {$die_uy - $depth / 2}]]; set size [list $along $depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size

    # Read back, since the placer may lengthen or snap a pin that it finds short of a rule
    set bterm [$block findBTerm $name]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes $box
      }
    }
    set wanted [list [dbu [expr {[lindex $location 0] - [lindex $size 0] / 2}]] \
      [dbu [expr {[lindex $location 1] - [lindex $size 1] / 2}]] \
      [dbu [expr {[lindex $location 0] + [lindex $size 0] / 2}]] \
      [dbu [expr {[lindex $location 1] + [lindex $size 1] / 2}]]]
    set box [lindex $boxes 0]
    if {[llength $boxes] != 1 || [[$box getTechLayer] getName] ne $layer ||
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $wanted} {
      puts stderr [format "Pin plan: %s is not the planned %.2f x %.2f um shape on %s at (%.3f %.3f)" \
        $name {*}$size $layer {*}$location]
      incr faults
    }

    # The point on the core edge straight in from the pin must be clear of every macro's halo
    switch $edge {
      west  { set inner [list [$core xMin] [dbu $offset]] }
      east  { set inner [list [$core xMax] [dbu $offset]] }
      south { set inner [list [dbu $offset] [$core yMin]] }
      north { set inner [list [dbu $offset] [$core yMax]] }
    }
    lassign $inner x y
    foreach {macro keep_out} $halos {
      lassign $keep_out low_x low_y high_x high_y
      if {$x >= $low_x && $x <= $high_x && $y >= $low_y && $y <= $high_y} {
        puts stderr "Pin plan: $name at $offset on the $edge edge faces $macro within its halo"
        incr faults
      }
    }
    dict incr counts $edge
  }
  if {$faults > 0} {
    puts stderr "Pin plan: [plural $faults pin] misplaced"
    exit 1
  }
  puts "Pin plan: [dict size $plan] pins placed from [file tail $file] ([join [lmap {edge count} $counts {list $edge $count}] {, }])"
}
