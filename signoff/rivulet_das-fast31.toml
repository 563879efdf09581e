# Rivulet-DAS release 3.1: release 3.0 with the repair of frame loss after an overrun, of the frame history and
# prime over a core reset or a load at the decision, and of the capture and output stages against domain resets;
# laid out again at 140 MHz in release 2.0's outline, pin plan, macro places and spare plan, with the speed
# grade's limits. Mode func reads the speed grade's constraint file.
include = ["signoff/rivulet_das-fast.limits.toml", "signoff/power_sources-compact.toml", "signoff/rivulet_das.common.toml"]
name = "rivulet_das-fast31"
design = "fast31/design.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/func_fast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/fast31/synth/rivulet_das.v"
def = "build/fast31/pnr/final.def"
gds = "build/fast31/pnr/final.gds"
