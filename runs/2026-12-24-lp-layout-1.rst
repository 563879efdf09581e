Low-power layout 1: release 2.2 with its clock gates, routed in the compact outline
=====================================================================================

The 2.2 copy (revision 2.1 with ``lp/rtl.patch``, 48 exact clock gates) was synthesized and laid out with
``make lp-gds`` in the working build at ``17f8378``, with release 2.0's floorplan, pin plan, macro places and
46 spare groups and the low-power level's clock trees (run record low-power clock trees 1). The routed DEF
(sha256 ``a105154b04ee...``) equals the one of the layout branch's own build, on which the sign-off's
``--only power`` and ``--only slack,electrical`` runs were made. No whole sign-off of 2.2 has been run.

Layout
------

Synthesis gives 37,061 cells with 6,832 registers and 70 ``sg13g2_slgcp_1`` (22 of 2.1, 48 new); the placed
layout holds 45,165 cells with spares and ties. Utilization is 70.2% at the start of placement and 74% routed.
Global routing ends with 4 gcell edges over their adjusted capacity, all with free tracks, and detailed
routing with 0 router markers. ``--only slack,electrical`` passed: setup +1.004 / +1.927 / +2.374 ns and hold
+0.324 / +0.176 / +0.077 ns in func at the slow, typical and fast corners, setup +17.365 ns and hold +0.094 ns
in shift.

Own checks (``make lp-checks``, ``make lp-views``, both exit 0): clock report with 0 failures, scan shift
through the eight chains (10 passed), four-state reset of the 2.2 RTL (17 passed), strict antenna deck
0 markers, floorplan check at the start and end of placement and on the routed database, release 2.0's
macro record, pin plan on the routed DEF, spare check (46 groups, worst row point 136.4 um), views read back.
The lockstep of the gates against 2.1 passes on all twelve bench runs (``make lp-lockstep``, 23 s, 0
mismatches in about 100 M compares).

Clocks from the own clock report (slow corner, ns):

=========  ======  =====  =========
Clock      Flops   Skew   Insertion
=========  ======  =====  =========
clk_core   6,254   0.157  1.699
clk_adc    145     0.015  0.894
clk_out    234     0.098  1.211
clk_apb    199     0.062  1.429
=========  ======  =====  =========

Power
-----

The sign-off's power check, typical corner, mW. Whole run from ``--only power`` on the routed layout; the
windows from ``--only power`` with the activity window of pulses 1 to 2 (57,205.2 to 159,605.2 ns) and 17 to
18 (876,405.2 to 978,805.2 ns), configurations written under ``build/lp/window`` for this measurement only.
Revision 2.1's figures are ECO 2 sign-off 1 and the windowed runs of run record low-power trace.

=============  ==========  ==========  ============  ============  ============  ============
Group          2.1 whole   2.2 whole   2.1 p. 1-2    2.2 p. 1-2    2.1 p. 17-18  2.2 p. 17-18
=============  ==========  ==========  ============  ============  ============  ============
Total          66.051      56.008      71.288        61.435        71.257        61.468
Clock          10.812      7.454       10.826        7.553         10.826        7.554
Sequential     31.076      24.220      32.719        25.948        32.710        25.988
Combinational  9.692       9.862       10.817        11.010        10.826        11.033
Macro          14.472      14.472      16.925        16.924        16.895        16.894
=============  ==========  ==========  ============  ============  ============  ============

The whole run falls by 10.04 mW (15.2%) to 56.008 mW, against the goal of 59.4 mW, and the steady pulses by
9.85 and 9.79 mW (13.8%). The flops give 6.86 mW whole and 6.77 mW steady, close to the 8.17 and 8.01 mW that
the gate savings table expected at their clock pins. The clock trees give 3.36 and 3.27 mW, from the smaller
leaves and the gated sub-trees. The gates' enables and compares cost 0.17 to 0.21 mW more in the
combinational group, and the SRAMs are unchanged, as review P4 says.

A later ``--only power,ir`` run on the same layout in the working build gave 56.008 mW again and a static
IR drop of 0.087% (1.04 mV), within the 3% limit.

Not made here: the split by unit and clock domain from the power split script, a whole sign-off, and the
proof of the 2.2 RTL against 2.1's (the equivalence tool gave no answer, specification section Release 2.2).
