# Release 3.2: release 3.0's level settings, with the routed trim of the 512-word macros' offsets taking the
# least pull that brings an offset within the limit

source [file dirname [info script]]/level_fast.tcl

# In 3.2's first layout, bank 1 came out of routing 0.02 ns over the limit, and the trim's largest pull took it
# 0.06 ns in, to 0.303 ns, leaving 0.002 ns of read slack at sign-off. The limit keeps 0.005 ns for the other
# corners, where 3.1's offsets read up to 0.004 ns more than at the trim.
set macro_skew_eco_least_pull 1
set macro_skew_eco_max_offset 0.345
