# Global route with timing repair on its wires, antenna repair, fill cells and detailed route; the repair on
# extracted wires follows in the ECO stage

source [file dirname [info script]]/corners.tcl
read_db $build/pnr/cts.odb
set ::clock_tree_built 1
read_modes

# Antenna gates of the macros
# The SRAM views give each input's gate area on Metal3, where the macro joins its pin to the gate, and the
# router's check counts the gate from there. The sign-off's antenna check counts it from the pin's own layer
# (Metal2). A level that sets macro_gate_area_on_pin_layer gives each such pin the same gate area on its own
# layer as well, so that the cures below meet the stricter reading.
if {$macro_gate_area_on_pin_layer} {
  foreach master_name $sram_masters {
    foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
      if {![$mterm hasDefaultAntennaModel]} {
        continue
      }
      set pin_layer ""
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING" &&
              ($pin_layer eq "" || [$layer getRoutingLevel] < [$pin_layer getRoutingLevel])} {
            set pin_layer $layer
          }
        }
      }
      set model [$mterm getDefaultAntennaModel]
      set entries [$model getGateArea]
      set layers [lmap entry $entries {[lindex $entry 1] getName}]
      if {$pin_layer ne "" && [$pin_layer getName] ni $layers && [llength $entries] > 0} {
        $model addGateAreaEntry [lindex $entries 0 0] $pin_layer
      }
    }
  }
}

# Global route
# Capacity is cut most on the lower layers, where the cells' pins crowd, so that detailed routing keeps room
# there.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -verbose -congestion_report_file $build/reports/congestion.rpt

estimate_parasitics -global_routing
report_scenes $build/reports/groute_before_repair.rpt

# Repairs on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_scenes $build/reports/groute_summary.rpt

# Antennas
repair_antennas sg13g2_antennanp
check_antennas -report_file $build/reports/antenna_groute.rpt

# Fill
# Decap cells break Metal1 spacing on this kit, so plain fill cells are used.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose -report_file_name $build/pnr/check_route.rpt

# Detailed route
# Routing, and the ECO's repair that reroutes, are the only steps that get eight threads.
set threads [ord::thread_count]
set_thread_count 8
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
set_thread_count $threads

check_antennas -report_file $build/reports/antenna_route.rpt
write_db $build/pnr/route.odb
