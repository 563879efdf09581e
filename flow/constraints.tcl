# Functional constraints and wire values for placement timing

run_strict "functional constraints" read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
