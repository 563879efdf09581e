# Spare cells: tied-off groups of gates and scan flops, fixed on the rows before global placement

set spare_flop [dict get $scan_twin sg13g2_dfrbpq_1]

# Group layout, two rows from the south, each row's cells abutted from the west. A tie-low cell drives the
# inputs of the cells after it, up to the next tie-low cell; RESET_B goes to the group's tie-high cell.
set spare_rows [list \
  [list tiehi sg13g2_tiehi tielo_0 sg13g2_tielo flop_0 $spare_flop flop_1 $spare_flop] \
  [list tielo_1 sg13g2_tielo nand_0 sg13g2_nand2_1 nand_1 sg13g2_nand2_1 nor_0 sg13g2_nor2_1 nor_1 sg13g2_nor2_1 \
    tielo_2 sg13g2_tielo inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1 \
    tielo_3 sg13g2_tielo mux sg13g2_mux2_1 buf sg13g2_buf_4]]
set spare_tie_fanout 8

set site [[lindex [$block getRows] 0] getSite]
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set core_box [$block getCoreArea]
set x_origin [$core_box xMin]

set group_width 0
foreach cells $spare_rows {
  set width 0
  foreach {role master_name} $cells {
    set width [expr {$width + [[$db findMaster $master_name] getWidth]}]
  }
  set group_width [expr {max($group_width, $width)}]
}
set group_height [expr {[llength $spare_rows] * $row_dbu}]

# Row pieces by height, after the halo cut
set row_pieces [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}

# Room that no group may take: placement blockages and the groups placed so far
# Unit guides stay open to spares. The north and south guides fill the pin gaps' rows, so a group kept out of
# them would leave the gaps' far ends over 150 um from spares. A fixed group in a guide is only an obstacle to
# the guide's members during global placement, as a blockage is, and takes about 250 um2 of a box sized for 35%
# fill. The guides are removed after global placement.
set taken {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap_intervals {first second} {
  set result {}
  foreach a $first {
    foreach b $second {
      set low [expr {max([lindex $a 0], [lindex $b 0])}]
      set high [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$high > $low} {
        lappend result [list $low $high]
      }
    }
  }
  return $result
}

proc cut_intervals {intervals boxes y_low y_high} {
  foreach box $boxes {
    lassign $box box_xl box_yl box_xh box_yh
    if {$box_yh <= $y_low || $box_yl >= $y_high} {
      continue
    }
    set kept {}
    foreach interval $intervals {
      lassign $interval low high
      if {$box_xh <= $low || $box_xl >= $high} {
        lappend kept $interval
        continue
      }
      if {$box_xl > $low} {
        lappend kept [list $low $box_xl]
      }
      if {$box_xh < $high} {
        lappend kept [list $box_xh $high]
      }
    }
    set intervals $kept
  }
  return $intervals
}

# Tiles of at most spare_reach * sqrt(2) on a side put every point within spare_reach of its tile's centre, and a
# tile with no rows gets no group. Where that gives fewer spare cells than spare_share of the netlist's cells, the
# tiles are cut finer, along whichever side is longer. On the compact core (1,894.08 x 1,183.14 um, reach 150 um)
# the reach alone gives 9 x 6 tiles and 40 groups of 12 cells (1.3% of 36,125). For 1.5% the core takes 10 x 6
# tiles of 189.4 x 197.2 um, 46 of them with rows. A tile whose centre is no free standard-cell area takes the
# free spot nearest it, so the spread is measured below on the rows themselves.
set cells_per_group 0
foreach cells $spare_rows {
  foreach {role master_name} $cells {
    if {![string match tie* $role]} {
      incr cells_per_group
    }
  }
}
set netlist_cells [llength [$block getInsts]]
proc tiles_with_rows {columns tile_rows} {
  global core_box x_origin row_pieces row_dbu
  set tile_dx [expr {double([$core_box dx]) / $columns}]
  set tile_dy [expr {double([$core_box dy]) / $tile_rows}]
  set tiles {}
  for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
    for {set column 0} {$column < $columns} {incr column} {
      set tile_xl [expr {$x_origin + $column * $tile_dx}]
      set tile_xh [expr {$tile_xl + $tile_dx}]
      set tile_yl [expr {[$core_box yMin] + $tile_row * $tile_dy}]
      set tile_yh [expr {$tile_yl + $tile_dy}]
      dict for {y pieces} $row_pieces {
        if {$y + $row_dbu > $tile_yl && $y < $tile_yh && [llength [overlap_intervals $pieces [list [list $tile_xl $tile_xh]]]] > 0} {
          lappend tiles [list $column $tile_row $tile_xl $tile_xh $tile_yl $tile_yh]
          break
        }
      }
    }
  }
  return $tiles
}
set tile_side [expr {$spare_reach * sqrt(2.0)}]
set columns [expr {int(ceil([um [$core_box dx]] / $tile_side - 1e-9))}]
set tile_rows [expr {int(ceil([um [$core_box dy]] / $tile_side - 1e-9))}]
# A level that keeps another level's spare plan gives its tiles, whatever its own netlist's size
if {[info exists spare_tiles]} {
  lassign $spare_tiles columns tile_rows
}
set tiles [tiles_with_rows $columns $tile_rows]
while {![info exists spare_tiles] && [llength $tiles] * $cells_per_group < $spare_share * $netlist_cells} {
  if {double([$core_box dx]) / $columns >= double([$core_box dy]) / $tile_rows} {
    incr columns
  } else {
    incr tile_rows
  }
  set tiles [tiles_with_rows $columns $tile_rows]
}

set centres {}
set group 0
set spare_count 0
set tie_count 0
set spare_area 0.0
foreach tile $tiles {
  lassign $tile column tile_row tile_xl tile_xh tile_yl tile_yh
  # Free spot nearest the tile's centre, on whole sites and rows
  set centre_x [expr {($tile_xl + $tile_xh) / 2.0}]
  set centre_y [expr {($tile_yl + $tile_yh) / 2.0}]
  set best ""
  dict for {y pieces} $row_pieces {
    set intervals $pieces
    for {set level 1} {$level < [llength $spare_rows]} {incr level} {
      set upper [expr {$y + $level * $row_dbu}]
      set intervals [expr {[dict exists $row_pieces $upper] ? [overlap_intervals $intervals [dict get $row_pieces $upper]] : {}}]
    }
    foreach interval [cut_intervals $intervals $taken $y [expr {$y + $group_height}]] {
      lassign $interval low high
      set low [expr {$x_origin + int(ceil(double($low - $x_origin) / $site_dbu)) * $site_dbu}]
      set high [expr {$x_origin + int(floor(double($high - $x_origin) / $site_dbu)) * $site_dbu}]
      if {$high - $low < $group_width} {
        continue
      }
      set x [expr {$centre_x - $group_width / 2.0}]
      set x [expr {$x_origin + round(($x - $x_origin) / $site_dbu) * $site_dbu}]
      set x [expr {min(max($x, $low), $high - $group_width)}]
      set distance [expr {hypot($x + $group_width / 2.0 - $centre_x, $y + $group_height / 2.0 - $centre_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
  }
  if {$best eq ""} {
    puts stderr "Spares: no free spot for the group of tile $column, $tile_row"
    exit 1
  }
  lassign $best distance group_x group_y
  lappend taken [list $group_x $group_y [expr {$group_x + $group_width}] [expr {$group_y + $group_height}]]
  lappend centres [list [expr {$group_x + $group_width / 2.0}] [expr {$group_y + $group_height / 2.0}]]

  # Cells, tie nets and placement
  set high_net [odb::dbNet_create $block spare_${group}_hi]
  set group_nets [list $high_net]
  set group_insts {}
  set low_net ""
  set loads 0
  set y $group_y
  foreach cells $spare_rows {
    set x $group_x
    foreach {role master_name} $cells {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master spare_${group}_$role]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $x $y
      # FIRM is written as FIXED in DEF
      $inst setPlacementStatus FIRM
      lappend group_insts $inst
      set x [expr {$x + [$master getWidth]}]
      set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      switch -glob $role {
        tiehi {
          [$inst findITerm L_HI] connect $high_net
          incr tie_count
          continue
        }
        tielo_* {
          set low_net [odb::dbNet_create $block spare_${group}_lo_[string range $role 6 end]]
          lappend group_nets $low_net
          [$inst findITerm L_LO] connect $low_net
          set loads 0
          incr tie_count
          continue
        }
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
          $iterm connect $high_net
        } else {
          $iterm connect $low_net
          incr loads
        }
      }
      if {$loads > $spare_tie_fanout} {
        puts stderr "Spares: [$low_net getName] drives $loads inputs, over the fanout limit of $spare_tie_fanout"
        exit 1
      }
      incr spare_count
    }
    set y [expr {$y + $row_dbu}]
  }

  # Do-not-touch comes last, since the database refuses to connect pins of such cells and nets
  foreach object [concat $group_insts $group_nets] {
    $object setDoNotTouch 1
  }
  incr group
}

# Spread: the rows sampled on a 10 um grid, with each row piece's ends
set step [dbu 10.0]
set worst 0.0
set worst_at {}
dict for {y pieces} $row_pieces {
  set first [expr {[$core_box yMin] + int(ceil(double($y - [$core_box yMin]) / $step)) * $step}]
  for {set sample_y $first} {$sample_y < $y + $row_dbu} {incr sample_y $step} {
    foreach piece $pieces {
      lassign $piece low high
      set samples [list $low $high]
      for {set sample_x [expr {$x_origin + int(ceil(double($low - $x_origin) / $step)) * $step}]} {$sample_x < $high} \
        {incr sample_x $step} {
        lappend samples $sample_x
      }
      foreach sample_x $samples {
        set nearest ""
        foreach centre $centres {
          set distance [expr {hypot([lindex $centre 0] - $sample_x, [lindex $centre 1] - $sample_y)}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
          }
        }
        if {$nearest > $worst} {
          set worst $nearest
          set worst_at [list $sample_x $sample_y]
        }
      }
    }
  }
}

set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells
  }
}
puts [format "Spares: %d groups in %d x %d tiles, %d cells and %d tie cells, %.0f um2, %.2f%% of %d cells, every row within %.1f um of a group" \
  $group $columns $tile_rows $spare_count $tie_count $spare_area [expr {100.0 * $spare_count / $cells}] $cells [um $worst]]
if {[um $worst] > $spare_reach} {
  puts stderr [format "Spares: (%.1f, %.1f) um is %.1f um from the nearest group, over the reach of %.0f um" \
    [um [lindex $worst_at 0]] [um [lindex $worst_at 1]] [um $worst] $spare_reach]
  exit 1
}
