# Rivulet-DAS speed grade, release 3.0: release 2.2's function with clk_core at 140 MHz, laid out again from
# synthesis in release 2.0's outline, pin plan, macro places and spare plan. The grid is release 2.0's, so the
# feed points are those of release 2.0. Mode func reads the speed grade's own constraint file, which gives
# clk_core's period and setup uncertainty and then reads release 2.2's func constraints.
include = ["signoff/rivulet_das-fast.limits.toml", "signoff/power_sources-compact.toml", "signoff/rivulet_das.common.toml"]
name = "rivulet_das-fast"
design = "fast/design.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/func_fast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/fast/synth/rivulet_das.v"
def = "build/fast/pnr/final.def"
gds = "build/fast/pnr/final.gds"
