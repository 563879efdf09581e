# Floorplan: fixed outline, macros by query, pins by side and unit guides

source [file dirname [info script]]/libraries.tcl

# The platform's technology and cell LEF, which sign-off reads too
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_verilog $::env(NETLIST)
link_design rivulet_das

set block [ord::get_db_block]
set db [ord::get_db]

# Area with the scan flops already swapped in
set cell_area 0.0
set scan_extra 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_twin [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twin [$master getName]]]
    set scan_extra [expr {$scan_extra + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
  }
}

# Outline held at its size at RTL freeze; the core the netlist would get at the target utilization is reported
# beside it
set site_width 0.48
set row_height 3.78
set start_area [expr {$cell_area + $scan_extra + $macro_area}]
set derived_width [expr {round(sqrt($start_area / $target_utilization * $aspect_ratio) / $site_width) * $site_width}]
set derived_height [expr {round($derived_width / $aspect_ratio / $row_height) * $row_height}]
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set outline_report [format "Floorplan: cells %.0f um2, scan swap %+.0f um2, macros %.0f um2\n" $cell_area $scan_extra $macro_area]
append outline_report [format "Floorplan: at %.0f%% the netlist asks for a core of %.2f x %.2f um\n" \
  [expr {100.0 * $target_utilization}] $derived_width $derived_height]
append outline_report [format "Floorplan: fixed die %.2f x %.2f um, core %.2f x %.2f um, %.1f%% full at the start of placement" \
  $die_width $die_height $core_width $core_height [expr {100.0 * $start_area / ($core_width * $core_height)}]]
puts $outline_report
file mkdir $build/reports
set report [open $build/reports/floorplan_outline.rpt w]
puts $report $outline_report
close $report

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
foreach layer {TopMetal1 TopMetal2} {
  set pitch [um [[[$db getTech] findLayer $layer] getPitch]]
  make_tracks $layer -x_offset [expr {$pitch / 2}] -x_pitch $pitch -y_offset [expr {$pitch / 2}] -y_pitch $pitch
}

# Macros by master and unit, bank 0 first
proc find_macros {master_name pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  set found [lsort -dictionary $found]
  if {[llength $found] != $count} {
    puts stderr "Floorplan: expected $count $master_name matching $pattern, found [llength $found]: $found"
    exit 1
  }
  return $found
}

lassign [find_macros RM_IHPSG13_2P_512x32_c2_bm_bist *frame_buffer* 2] frame_bank0 frame_bank1
lassign [find_macros RM_IHPSG13_1P_256x32_c2_bm_bist *transpose* 2] transpose_bank0 transpose_bank1
lassign [find_macros RM_IHPSG13_1P_512x64_c2_bm_bist *unwrapper* 2] state_bank0 state_bank1
set output_buffer [find_macros RM_IHPSG13_2P_512x32_c2_bm_bist *out* 1]

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [macro_size $frame_bank0] frame_width frame_height
lassign [macro_size $transpose_bank0] transpose_width transpose_height
lassign [macro_size $state_bank0] state_width state_height
lassign [macro_size $output_buffer] buffer_width buffer_height

# Positions snap onto the site and row grid so that rows stay whole: down at the core's edges, up where a
# channel must keep its width
proc snap {value origin step direction} {
  set steps [expr {($value - $origin) / $step}]
  set steps [expr {$direction eq "ceil" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$origin + $steps * $step}]
}
proc snap_x {x {direction floor}} {
  global core_lx site_width
  return [snap $x $core_lx $site_width $direction]
}
proc snap_y {y {direction floor}} {
  global core_ly row_height
  return [snap $y $core_ly $row_height $direction]
}

# West: frame buffers in the corners, pins facing the band
set frame_x $core_lx
set frame_north_y [snap_y [expr {$core_uy - $frame_height}]]
set frame_east [expr {$frame_x + $frame_width}]

# North and south rows: transpose banks one channel east of the frame buffers
set transpose_x [snap_x [expr {$frame_east + $macro_channel}] ceil]
set transpose_east [expr {$transpose_x + $transpose_width}]

# East: the output buffer turned to face west, and the state banks in the edge rows. In the block's arrangement
# the state banks take the east corners and the buffer stands above state bank 0. The compact one keeps the east
# column for the buffer alone, centred, with the state banks one channel west of it, so that the port corner
# above the buffer stays free for the output stage.
set buffer_x [snap_x [expr {$core_ux - $buffer_height}]]
if {$state_bank_column eq "corner"} {
  set state_x [snap_x [expr {$core_ux - $state_width}]]
  set buffer_y [snap_y [expr {$core_ly + $state_height + $output_buffer_lift}] ceil]
} else {
  set state_x [snap_x [expr {$buffer_x - $macro_channel - $state_width}]]
  set buffer_y [snap_y [expr {($core_ly + $core_uy - $buffer_width) / 2.0}]]
}
set state_north_y [snap_y [expr {$core_uy - $state_height}]]
set buffer_top [expr {$buffer_y + $buffer_width}]

# A core too narrow for the transpose banks in the edge rows takes them into the band, back to back one channel
# apart
set edge_gap [expr {$state_x - $transpose_east}]
set transpose_in_band [expr {$edge_gap < $macro_channel}]
if {$transpose_in_band} {
  set band_middle [expr {($core_ly + $core_uy) / 2.0}]
  set transpose_south_y [snap_y [expr {$band_middle - $macro_channel / 2.0 - $transpose_height}]]
  set transpose_north_y [snap_y [expr {$band_middle + $macro_channel / 2.0}] ceil]
  set transpose_south_orient R0
  set transpose_north_orient MX
  set edge_gap [expr {$state_x - $frame_east}]
  set gap_west $frame_east
} else {
  set transpose_south_y $core_ly
  set transpose_north_y [snap_y [expr {$core_uy - $transpose_height}]]
  set transpose_south_orient MX
  set transpose_north_orient R0
  set gap_west $transpose_east
}
puts [format "Floorplan: edge gap %.1f um between %s and the state banks" $edge_gap \
  [expr {$transpose_in_band ? "the frame buffers" : "the transpose banks"}]]

set placements [list \
  $frame_bank1     $frame_x     $frame_north_y     R0 \
  $frame_bank0     $frame_x     $core_ly           MX \
  $transpose_bank1 $transpose_x $transpose_north_y $transpose_north_orient \
  $transpose_bank0 $transpose_x $transpose_south_y $transpose_south_orient \
  $state_bank1     $state_x     $state_north_y     R0 \
  $state_bank0     $state_x     $core_ly           MX \
  $output_buffer   $buffer_x    $buffer_y          R270]
foreach {name x y orient} $placements {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Macro legality: inside the core, on the manufacturing grid, and a full channel apart
set grid [[$db getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach {name x y orient} $placements {
  lappend macros [$block findInst $name]
}
set illegal 0
foreach macro $macros {
  set box [$macro getBBox]
  lassign [$macro getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts stderr "Floorplan: [$macro getName] is off the manufacturing grid"
    incr illegal
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts stderr "Floorplan: [$macro getName] lies outside the core"
    incr illegal
  }
  foreach other $macros {
    if {[$other getName] <= [$macro getName]} {
      continue
    }
    set other_box [$other getBBox]
    set x_gap [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    set y_gap [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    if {max($x_gap, $y_gap) < [dbu $macro_channel]} {
      puts stderr [format "Floorplan: %s and %s are %.2f um apart, under the %.0f um channel" \
        [$macro getName] [$other getName] [um [expr {max($x_gap, $y_gap)}]] $macro_channel]
      incr illegal
    }
  }
}
if {$illegal > 0} {
  exit 1
}

# Halos: no rows and no cells within them
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $narrowest_row
foreach {name x y orient} $placements {
  set box [[$block findInst $name] getBBox]
  set blockage [odb::dbBlockage_create $block \
    [expr {[$box xMin] - [dbu $macro_halo]}] [expr {[$box yMin] - [dbu $macro_halo]}] \
    [expr {[$box xMax] + [dbu $macro_halo]}] [expr {[$box yMax] + [dbu $macro_halo]}]]
}

# Pins: from the level's committed pin plan where it has one, else by side, each group centred on its gap
set die_height [um [[$block getDieArea] yMax]]
set axis_low [expr {$buffer_top + $macro_halo}]
set axis_high [expr {$state_bank_column eq "corner" ? $state_north_y - $macro_halo : $core_uy}]
set gap_low [expr {$gap_west + $macro_halo}]
set gap_high [expr {$state_x - $macro_halo}]
set gap_middle [expr {($gap_west + $state_x) / 2.0}]
if {$pin_plan ne ""} {
  source [file dirname [info script]]/pin_plan.tcl
  place_pin_plan $pin_plan
} else {
  set pin_span_per_pin 1.0
  proc span_around {middle low high count} {
    global pin_span_per_pin
    set half [expr {max(($high - $low) / 2.0, $count * $pin_span_per_pin / 2.0 + 5.0)}]
    return [format "%.2f-%.2f" [expr {$middle - $half}] [expr {$middle + $half}]]
  }
  proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          lappend names [$bterm getName]
          break
        }
      }
    }
    return $names
  }

  set adc_pins [ports_matching {clk_adc adc_*}]
  set adc_low [expr {$core_ly + $frame_height + $macro_halo}]
  set adc_high [expr {$frame_north_y - $macro_halo}]
  set_io_pin_constraint -pin_names $adc_pins \
    -region left:[span_around [expr {$die_height / 2.0}] [expr {$die_height / 2.0 - 40}] [expr {$die_height / 2.0 + 40}] [llength $adc_pins]]

  set apb_pins [ports_matching {clk_apb apb_* por_n}]
  set_io_pin_constraint -pin_names $apb_pins -region top:[span_around $gap_middle $gap_low $gap_high [llength $apb_pins]]

  set south_pins [ports_matching {clk_core stop_* scan_* test_mode}]
  set_io_pin_constraint -pin_names $south_pins -region bottom:[span_around $gap_middle $gap_low $gap_high [llength $south_pins]]

  set axis_pins [ports_matching {clk_out axis_*}]
  set_io_pin_constraint -pin_names $axis_pins \
    -region right:[span_around [expr {($buffer_top + $state_north_y) / 2.0}] $axis_low $axis_high [llength $axis_pins]]

  place_pins -hor_layers Metal3 -ver_layers Metal2
}

# Unit guides for the units that face the pins. Each is a box against its pins, sized for its registers at a
# low fill so that their logic fits beside them. Guides are fences to the placer, which closes them to every
# other cell and to repair buffers, so the units of the processing chain are left to follow their macros.
set guide_fill 0.35
set guides [list \
  u_adc_capture* west  [expr {$die_height / 2.0}] \
  u_axis_tx*     east  [expr {($axis_low + $axis_high) / 2.0}] \
  u_apb_regs*    north $gap_middle \
  u_rst_clk_ctrl* south $gap_middle]
set guide_index 0
foreach {pattern edge middle} $guides {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend members $inst
      set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
  }
  if {[llength $members] == 0} {
    puts "Floorplan: no cells for guide $pattern"
    continue
  }

  # Along the edge the box spans the pin gap where there is one, and reaches into the core as far as it needs
  set room [expr {$area / $guide_fill}]
  switch $edge {
    west - east {
      set span [expr {$edge eq "west" ? 200.0 : $axis_high - $axis_low}]
      set depth [expr {$room / $span}]
      set y_low [expr {$middle - $span / 2.0}]
      set y_high [expr {$middle + $span / 2.0}]
      set x_low [expr {$edge eq "west" ? $core_lx : $core_ux - $depth}]
      set x_high [expr {$edge eq "west" ? $core_lx + $depth : $core_ux}]
    }
    north - south {
      set span [expr {$gap_high - $gap_low}]
      set depth [expr {$room / $span}]
      set x_low $gap_low
      set x_high $gap_high
      set y_low [expr {$edge eq "south" ? $core_ly : $core_uy - $depth}]
      set y_high [expr {$edge eq "south" ? $core_ly + $depth : $core_uy}]
    }
  }
  set region [odb::dbRegion_create $block guide_$guide_index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x_low] [dbu $y_low] [dbu $x_high] [dbu $y_high]
  set group [odb::dbGroup_create $region guide_$guide_index]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Floorplan: guide %-16s %5d cells in x %.0f-%.0f, y %.0f-%.0f" $pattern [llength $members] \
    $x_low $x_high $y_low $y_high]
  incr guide_index
}

# Spare cells of a level that has them, placed and fixed before global placement
if {$spare_cells} {
  source [file dirname [info script]]/spares.tcl
}

source [file dirname [info script]]/constraints.tcl

write_db $build/pnr/floorplan.odb
