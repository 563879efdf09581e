# Global placement, timing driven against the functional constraints

source [file dirname [info script]]/libraries.tcl
read_db $build/pnr/pdn.odb
source [file dirname [info script]]/constraints.tcl

require_constrained "Global placement"

global_placement -timing_driven -density 0.62

estimate_parasitics -placement
report_worst_slack -max

# The unit guides only steer global placement, so that repair buffers and legalization are free of them later
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}
write_db $build/pnr/global_place.odb
