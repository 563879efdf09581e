ECO 2 sign-off 1: revision 2.1's recorded sign-off from a clean checkout
=========================================================================

Revision 2.1's metal-only ECO was built from a clean clone of ``7e0e42e`` into an empty build folder and
signed off with the figures recorded. The steps ran one after the other, each with its exit status kept:
``make eco2-gds`` (release 2.0's layout from synthesis, then the ECO stages), ``signoff run
signoff/rivulet_das-compact-eco2.toml -j 4 --record``, and the own checks ``make eco2-checks``,
``eco2-views``, ``eco2-spares-test`` and ``eco2-masks-test``. The routed DEF of release 2.0 was
``802949020f38...`` and that of revision 2.1 ``f2ba3d8c017d...``, both byte for byte those of the working
build (run record ECO 2).

Verdict
-------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 28 s
    PASS  placement    3 of 3 items passed, 114 s
    PASS  crossings    11 of 11 items passed, 135 s
    PASS  frozen       7 of 7 items passed, 148 s
    PASS  antenna      1 of 1 items passed, 210 s
    PASS  equiv        6 of 6 items passed, 219 s
    PASS  grid         7 of 7 items passed, 279 s
    PASS  coverage     3 of 3 items passed, 309 s
    PASS  parasitics   3 of 3 items passed, 351 s
    PASS  electrical   19 of 19 items passed, 352 s
    PASS  corners      12 of 12 items passed, 352 s
    PASS  slack        42 of 42 items passed, 353 s
    PASS  clocks       19 of 19 items passed, 478 s
    PASS  constrained  19 of 19 items passed, 478 s
    PASS  exceptions   3 of 3 items passed, 478 s
    PASS  sdc          26 of 26 items passed, 479 s
    PASS  lvs          12 of 12 items passed, 480 s
    PASS  bench        19 of 19 items passed, 852 s
    PASS  power        6 of 6 items passed, 972 s
    PASS  drc          3 of 3 items passed, 1853 s
    PASS  routing      6 of 6 items passed, 1870 s
    PASS  ir           2 of 2 items passed, 1980 s
    PASS  macros       15 of 15 items passed, 2074 s
    PASS  rtl          7 of 7 items passed, 2120 s
    PASS  gatesim      24 of 24 items passed, 2289 s
    OPEN  mutants      1 of 2 items passed, 2716 s
            fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent); see /var/cache/rivulet/record21b_build/eco2/signoff_full/mutants/mutants.csv [open: 21 of 30 caught (26 needed) on the RTL of revision 2.1, with the survivors of revision 1.1 and release 1.0 (3, 9, 13, 14, 17, 18, 22, 23, 24): no drawn mutant lands in the logic that revision 2.1 adds (ID and STATUS.STOP_REQ), and the patch changes none of the survivors' logic (run record ECO 2 bench). The control draw passes at 16 of 20]
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rivulet_das-compact-eco2 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Exit statuses: build 0, sign-off 0, ``eco2-checks`` 0, ``eco2-views`` 0, ``eco2-spares-test`` 0,
``eco2-masks-test`` 0. The whole run took 64 minutes (sign-off 47). The 14 figures went to
``runs/signoff.csv``, equal to those of the earlier attempt below.

Worst slack in ns, each scene the worst of its setup-side and hold-side checks, as compact sign-off 1 gives
them for release 2.0:

==========  =======  ======  ===============
Scene       Setup    Hold    Release 2.0
==========  =======  ======  ===============
func slow   0.790    0.243   0.790 / 0.243
func typ    1.874    0.166   1.874 / 0.166
func fast   2.352    0.085   2.352 / 0.085
shift slow  18.607   0.358   18.608 / 0.358
shift typ   22.536   0.216   22.536 / 0.216
shift fast  24.784   0.119   24.784 / 0.119
==========  =======  ======  ===============

Against release 2.0 (compact sign-off 1, ``4c68df2``):

==================================  =====================  =====================
Figure                              Release 2.0            Revision 2.1
==================================  =====================  =====================
Die (um2)                           2,308,229              2,308,229
Cells added, removed, moved,        -                      0, 0, 0, 0
resized
Nets rerouted (goal 48)             -                      24
Wire length (um)                    1,924,753              1,926,700 (+0.1%)
Power, typical corner (mW)          66.05                  66.05
Static IR drop, worst rail          0.093% (1.11 mV)       0.093% (1.11 mV)
clk_apb flops, skew, slow (own)     197, 0.037 ns          199, 0.035 ns
clk_core skew / insertion (own)     0.160 / 1.649 ns       0.160 / 1.649 ns
Mask layers differing from 2.0      -                      9
==================================  =====================  =====================

The frozen check found 0 changes to base layers, placement, pins, pin order, outline and clock tree, with
the two used spare flops its only allowed exceptions. The crossings check passed with ``stop_req`` now taken
by synchronizers in clk_core and clk_apb. Every check passed but the mutant draw: 21 of 30 caught, the
survivors those of revision 1.1 (3, 9, 13, 14, 17, 18, 22, 23, 24), and no drawn mutant in the logic that
2.1 adds (run record ECO 2 bench).

Own checks and views
--------------------

Lines from the own checks' logs::

    clock_report: 0 failures                      (clk_apb 199 flops, skew 0.035 ns slow)
    10 passed, 0 failed                           (scan shift through the eight chains, chain 7 at 199)
    17 passed, 0 failed                           (four-state reset of the 2.1 RTL)
    markers 0 on 0 gates: 0 stand, 0 fail         (strict antenna deck on the GDS)
    check_floorplan: all checks passed, not judged here: utilization   (routed database)
    check_pin_plan: all 176 signal pins of build/eco2/pnr/final.def on their planned edge, layer and offset
    check_spares: ... 8 spares used as listed; reach over the spares left: ... all checks passed
    mask_count: 9 mask layers differ (Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4)
    check_views: 0 failures
    check_pin_plan: all 176 signal pins of build/eco2/views/rivulet_das.lef on their planned edge, layer and offset
    spare_table: 46 groups, 8 used spares as in build/eco2/views/rivulet_das_spares.csv
    eco2-spares-test: the ECO's spares pass, and spare_0_inv_0/A on eco2_net_0 fails
    eco2-masks-test: the same GDS counts no layer, and the planted box and moved cell are counted

The views are the abstract, a timing model per corner, netlist, SPEF, mode constraints, GDS and the spare
table with the eight used spares marked, whose table in the integration notes the check found equal.

Earlier attempt
---------------

The first clean clone (``72158c5``) ran ``make eco2-signoff SIGNOFF_FLAGS=--record``, with the same DEFs,
the same verdict line and the same figures, and every own check printed its pass line, but the make ended
with exit status 2 and no error message in its log. That run was not kept as the record; this one takes the
steps apart so that each status is known.

Not run here: the release run of all four levels from one checkout (``make signoff
SIGNOFF_FLAGS=--release``), estimated at about four hours, which is still open for revision 2.1.
