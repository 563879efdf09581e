# Rivulet-DAS block sign-off: paths and lists that follow the implementation
include = ["signoff/rivulet_das.limits.toml", "signoff/power_sources.toml", "signoff/rivulet_das.common.toml", "signoff/rivulet_das.modes.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/rivulet_das.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"
