# Rivulet-DAS release 3.2: release 3.1 with the output port taking the output reset at once; laid out again at
# 140 MHz in release 2.0's outline, pin plan, macro places and spare plan, with the speed grade's limits. Mode
# func reads the speed grade's constraint file.
include = ["signoff/rivulet_das-fast.limits.toml", "signoff/power_sources-compact.toml", "signoff/rivulet_das.common.toml"]
name = "rivulet_das-fast32"
design = "fast32/design.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/func_fast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/fast32/synth/rivulet_das.v"
def = "build/fast32/pnr/final.def"
gds = "build/fast32/pnr/final.gds"
