# Rivulet-DAS release 3.0, mode func: release 2.2's constraints with clk_core at 140 MHz
# This file is the one place that gives the speed grade's clk_core period and setup uncertainty (3% of the
# period); every other constraint and exception is release 2.2's, read from the file below.
set core_period_ns 7.142
set core_setup_uncertainty_ns 0.215
source [file join [file dirname [info script]] func.sdc]
