# Rivulet-DAS revision 1.1: functional ECO 1 on the routed database of release 1.0
include = ["signoff/rivulet_das.limits.toml", "signoff/power_sources.toml", "signoff/rivulet_das.common.toml"]
name = "rivulet_das-eco1"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco1/synth/rivulet_das.v"
def = "build/eco1/pnr/final.def"
gds = "build/eco1/pnr/final.gds"

# The start is the routed database that release 1.0 signs, after its own ECO stage
[frozen]
start = "build/pnr/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "an all-layer functional ECO on the signed routed database of release 1.0: ports, outline, every placed cell and the clock tree above the new flops stay as they are"
