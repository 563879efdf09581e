# Low-power derivative: revision 2.1 in the compact outline, pin plan and spare plan, with its own clock trees

source [file dirname [info script]]/level_compact.tcl
