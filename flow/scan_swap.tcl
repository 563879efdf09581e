# Scan swap: every flop becomes its scan twin with SE on scan_en; chains are stitched after placement
# This runs before the power grid, because the router's scan replacement crashes once a grid exists.

source [file dirname [info script]]/libraries.tcl
read_db $build/pnr/floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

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

  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  incr swapped
}
puts "Scan swap: $swapped flops swapped, $kept sequential cells without a twin"
if {$kept > 0} {
  exit 1
}

write_db $build/pnr/scan_swap.odb
