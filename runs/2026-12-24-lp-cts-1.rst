Low-power clock trees 1: the clk_core tree of release 2.2
==========================================================

The low-power level (``FLOW_LEVEL=lp``, ``make lp-gds``) runs release 2.0's stages in ``build/lp`` with 2.0's
outline, pin plan, macro places and 46 spare groups. We first built it on the sources of revision 2.1 (no
``lp/rtl.patch``), read the clk_core tree after clock tree synthesis with ``make lp-clock-tree``
(``scripts/clock_tree.tcl`` and the clock report on estimated wires) and tried the builder's settings on the
placed database, each try under a minute on 4 threads. Tree power below is the tree's cells with their
output nets, at the typical corner in mode func, every edge clocked, so gates count as open.

What the tree was
-----------------

With 2.0's settings (eight sinks a leaf, skew bound 0.3 ns) the builder gave 1,016 cells for 6,232 sinks, 805
leaves with 7.74 sinks each, and 218 inverter pairs. Most leaves were ``buf_4`` (556) and ``inv_4`` (192), and
it aimed the leaves at 92.5 ps at the slow corner (LPN-0154). Per cell at the typical corner a buffer
costs about four times the internal power of the inverter of the same drive:

==========  ===============  ================
Master      Internal, uW     Switching, uW
==========  ===============  ================
buf_4       2.36             3.41
inv_4       0.59             2.88
buf_8       4.49             4.60
inv_8       1.06             5.45
==========  ===============  ================

So the inverter pairs cost little, and the leaves' drive is what to cut. Leaves stay at eight sinks at
most, because the Liberty fanout limit of 8 binds clock pins and sign-off checks it.

What was tried
--------------

================================================  =====  ======  ======  ==========  =========  ==========
Try (clk_core, placed wires)                      cells  leaves  pairs   slew typ    skew slow  power mW
================================================  =====  ======  ======  ==========  =========  ==========
2.0's settings                                    1,016  805     218     71 ps       0.112      6.443
buffers only (buf_2 to buf_16)                    1,053  804     0       n/a         0.122      7.350
buffers only (buf_2 to buf_8)                     1,035  819     0       n/a         0.119      6.915
inverters only (inv_2 to inv_16)                  1,146  805     1,105   n/a         0.048      5.949
leaf slew aim 120 ps                              1,193  944     0       108 ps      0.105      6.089
leaf slew aim 130 ps                              1,195  963     26      100 ps      0.101      5.776
leaf slew aim 130 ps, clusters 60 um wide         1,351  1,105   158     104 ps      0.129      5.687
leaf slew aim 140 ps                              1,024  818     26      153 ps      0.110      5.636
leaf slew aim 150 ps                              1,015  805     225     130 ps      0.095      5.645
================================================  =====  ======  ======  ==========  =========  ==========

Buffers alone cost more, as the table of masters says. Inverters alone saved 0.5 mW but built 17 levels and
put the SRAM clocks after the registers' mean, which the clock report fails, and a list of inv_1 to inv_8 left
clk_apb without a tree (CTS-0900). A higher slew aim lets buf_2 and inv_4 leaves take the eight sinks. Above
130 ps the worst clock-pin slew at the typical corner came near or over the 150 ps limit on placed wires
alone, so we kept 130 ps (``clock_tree_max_slew`` in ``flow/level_lp.tcl``). The builder's leaf rule of eight
sinks stays.

Result
------

Routed and extracted, on revision 2.1's sources, the clk_core tree took 5.526 mW against 6.556 mW for
release 2.0's routed tree read the same way (``build/compact/pnr/final.odb``), with 1,195 cells, 963 leaves,
26 inverter pairs and a worst clock-pin slew of 84 ps. The clock report passed: clk_core skew 0.122 ns and
insertion 1.587 ns at the slow corner.

With the gating patch of branch ``lp-rtl`` at ``7ce97c9`` applied for the run (not part of this branch),
synthesis gave 37,061 cells with 64 gates on clk_core, and the same level settings gave:

=====================================  ================  ==================
Figure                                 2.0 (routed)      2.2 gated (routed)
=====================================  ================  ==================
clk_core tree cells (below the mux)    1,028             1,173 (64 gates)
leaves, sinks a leaf                   816, 7.64         880, 7.11
leaf masters                           buf_4 444, buf_8 135, inv_4 189   buf_2 326, buf_4 260, inv_4 118, inv_2 103
inverter pairs                         197               168
tree power, every edge clocked         6.556 mW          6.156 mW
skew, insertion (slow)                 0.160, 1.649 ns   0.157, 1.699 ns
=====================================  ================  ==================

On that layout ``signoff run signoff/rivulet_das-compact-lp.toml --only power`` gave power_mw 56.008
(clock 7.454, sequential 24.220, combinational 9.862, macro 14.472), and ``--only slack,electrical`` passed
with setup 1.004 ns and hold 0.077 ns worst (fast corner, mode func).

Open
----

The gated tree has more leaves than the ungated one, since gates split the sinks. Each gate's own load was
not read against the 35 fF slew point of sg13g2_slgcp_1, and the gates are not cloned; the sign-off's
electrical check passed on this layout. The power figure was not split by unit or domain.
