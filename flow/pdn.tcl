# Power grid: Metal1 rails, Metal5 straps across the SRAMs' Metal4 supply pins, TopMetal1 straps as the block's pins

source [file dirname [info script]]/libraries.tcl
read_db $build/pnr/scan_swap.odb
set block [ord::get_db_block]

# Supply nets; the SRAMs' periphery and array supplies both go to VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The rails run parallel to Metal5, so Metal4 straps between the macros carry them up; their pitch is no wider
# than the narrowest row piece that the floorplan keeps
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.2 -pitch $narrowest_row -offset 10.08
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 40.32 -offset 20.16
add_pdn_stripe -grid core -layer TopMetal1 -width 3.28 -pitch 80.0 -offset 40.0
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Upright SRAMs: their Metal4 supply pins run north to south, under the Metal5 straps
define_pdn_grid -name upright_srams -macro -orient {R0 MX} -cells {RM_IHPSG13_.*} -halo 2.0 -grid_over_boundary
add_pdn_connect -grid upright_srams -layers {Metal4 Metal5}

# The turned output buffer's Metal4 pins run west to east, parallel to Metal5, so they join TopMetal1 directly
define_pdn_grid -name turned_srams -macro -orient {R270} -cells {RM_IHPSG13_.*} -halo 2.0 -grid_over_boundary
add_pdn_connect -grid turned_srams -layers {Metal4 TopMetal1}

pdngen -failed_via_report $build/pnr/pdn_failed_vias.rpt

# Every supply pin on its net, and each net's shapes joined
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts stderr "Power grid: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  exit 1
}
check_power_grid -net VDD -floorplanning -error_file $build/pnr/pdn_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $build/pnr/pdn_VSS.rpt

write_db $build/pnr/pdn.odb
