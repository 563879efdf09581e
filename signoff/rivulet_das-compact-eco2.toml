# Rivulet-DAS revision 2.1: metal-only ECO 2 on the routed database of release 2.0, with its spare cells
include = ["signoff/rivulet_das-compact.limits.toml", "signoff/power_sources-compact.toml", "signoff/rivulet_das.common.toml"]
name = "rivulet_das-compact-eco2"
design = "eco2/design.json"
patience = 3

[files]
synth = "build/eco2/synth/rivulet_das.v"
def = "build/eco2/pnr/final.def"
gds = "build/eco2/pnr/final.gds"

# The start is the routed database that release 2.0 signs, after its own ECO stage
[frozen]
start = "build/compact/pnr/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = []
reason = "a metal-only ECO on the signed routed database of release 2.0: every cell keeps its master, place and orientation, and only metal and via shapes change. The exceptions are the clock tree's new sinks, the two spare scan flops that become the STATUS.STOP_REQ synchronizer."

# ECO size goals: no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
