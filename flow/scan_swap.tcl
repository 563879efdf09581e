# Scan swap: every flop becomes its scan twin with SE on scan_en; chains are stitched after placement
# This runs before the power grid, because the router's scan replacement crashes once a grid exists.

source [file dirname [info script]]/libraries.tcl
read_db $build/pnr/floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Registers whose D input a listed macro's read data drive
set fast_setup {}
foreach macro_name $scan_fast_setup_macros {
  foreach iterm [[$block findInst $macro_name] getITerms] {
    if {![string match {[AB]_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        dict set fast_setup [[$load getInst] getName] 1
      }
    }
  }
}
set tie_master [$db findMaster sg13g2_tiehi]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {![dict exists $scan_twin $master_name]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match *lgcp* $master_name]} {
      incr kept
      puts "Scan swap: no scan twin for [$inst getName] ($master_name)"
    }
    continue
  }

  # Same name, same nets and same guide, so that names still pair with the RTL
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set twin_name [dict get $scan_twin $master_name]
  if {[dict exists $fast_setup $name]} {
    set twin_name $scan_fast_setup_twin
  }
  set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  if {[dict exists $fast_setup $name]} {
    set tie [odb::dbInst_create $block $tie_master tie_set_$swapped]
    set tie_net [odb::dbNet_create $block tie_set_net_$swapped]
    [$tie findITerm L_HI] connect $tie_net
    [$twin findITerm SET_B] connect $tie_net
  }
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  incr swapped
}
puts "Scan swap: $swapped flops swapped, [dict size $fast_setup] of them to $scan_fast_setup_twin, $kept sequential cells without a twin"
if {$kept > 0} {
  exit 1
}

write_db $build/pnr/scan_swap.odb
