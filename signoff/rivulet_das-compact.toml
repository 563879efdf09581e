# Rivulet-DAS compact derivative, release 2.0: revision 1.1 laid out again from synthesis in its own outline
include = ["signoff/rivulet_das-compact.limits.toml", "signoff/power_sources-compact.toml", "signoff/rivulet_das.common.toml", "signoff/rivulet_das.modes.toml"]
name = "rivulet_das-compact"
design = "eco/design.json"
patience = 3

[files]
synth = "build/compact/synth/rivulet_das.v"
def = "build/compact/pnr/final.def"
gds = "build/compact/pnr/final.gds"
