# Rivulet-DAS low-power derivative, release 2.2: revision 2.1 laid out again from synthesis in release 2.0's outline
# The grid is release 2.0's, and the feed points that scripts/power_sources.py finds on this layout's DEF equal
# those of release 2.0, so the derivative shares its file.
include = ["signoff/rivulet_das-compact-lp.limits.toml", "signoff/power_sources-compact.toml", "signoff/rivulet_das.common.toml", "signoff/rivulet_das.modes.toml"]
name = "rivulet_das-compact-lp"
design = "lp/design.json"
patience = 3

[files]
synth = "build/lp/synth/rivulet_das.v"
def = "build/lp/pnr/final.def"
gds = "build/lp/pnr/final.gds"
