# Modes of releases 1.0 to 2.2: the func constraints with clk_core at 120 MHz, and scan shift

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
