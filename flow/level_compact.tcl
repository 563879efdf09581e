# Compact derivative: revision 1.1 at 70% in an outline 24% smaller, with a pin plan and spare cells

set target_utilization 0.70

# Core at 70% of the patched netlist's cells with scan and spares (609,234 + 98,689 + spares) plus the
# macros (851,132 um2), at 1.6 : 1 on the site and row grid
set die_width 1914.24
set die_height 1205.82

set state_bank_column beside_buffer
set pin_plan [file dirname [info script]]/compact_pins.csv
set spare_cells 1

# Spare groups: every point of the standard-cell area within this distance of a group, and spare cells (ties
# apart) at least this share of the netlist's cells
set spare_reach 150.0
set spare_share 0.015
