Release 2.2: the release run of all five levels
================================================

``make signoff SIGNOFF_FLAGS=--release`` ran once from a clean clone of ``08ee798``, the release commit of
2.2, in a build folder of its own, from 18:08 to 21:59 UTC (13,828 s, 3 h 50 min). It built 1.0, 1.1,
2.0, 2.1 and 2.2 in turn from synthesis to GDS and ran on each the sign-off with the release bars, the own
checks and the views. Other work beside it ran at four threads (a clean-clone CI run of ``13239b0``, 46 of
46 steps in 1,031 s); no second whole sign-off ran.

Verdicts
--------

===================  =========================================  =========  ============
Level                Verdict                                    Record     Sign-off end
===================  =========================================  =========  ============
1.0                  SIGNOFF FAIL, 29 passed, failed: mutants   16 of 16   18:42
1.1 (eco1)           SIGNOFF FAIL, 30 passed, failed: mutants   16 of 16   19:27
2.0 (compact)        SIGNOFF FAIL, 29 passed, failed: mutants   16 of 16   20:08
2.1 (compact-eco2)   SIGNOFF FAIL, 30 passed, failed: mutants   16 of 16   20:50
2.2 (compact-lp)     SIGNOFF FAIL, 29 passed, failed: mutants   16 of 16   21:47
===================  =========================================  =========  ============

Each level fails on the full mutant draw alone, the row that ``signoff/pending`` lists for it; under
``--release`` nothing may be open, so the listed row fails the run instead of leaving it open. The record
check compared every recorded figure of each level with ``runs/signoff.csv`` and found each within its
tolerance. Make ended with status 2, and the log names the failed steps:

::

  lp-signoff: step signoff-2.2 ended with exit status 1
  lp-checks: every step ended with exit status 0
  lp-signoff: failed steps: signoff-2.2
  signoff: step lp-signoff ended with exit status 2
  signoff: failed steps: signoff-1.0 eco1-signoff compact-signoff eco2-signoff lp-signoff

Each level's own make step (``eco1-signoff``, ``compact-signoff``, ``eco2-signoff``, ``lp-signoff``) names
its sign-off step as its only failed step.

Every other step ended with status 0: on each level the clock report (0 failures), the scan shift and
four-state reset simulations, the strict antenna deck (0 markers), the floorplan check on the routed
database and the views (``check_views: 0 failures``), and on 2.2 also the planted-fault tests of the routed
checks, the lockstep with its invariant checks and the clock gate report.

Figures against the record
--------------------------

==================  ==========  ==========  ==========  ==========  ==========
Figure              1.0         1.1         2.0         2.1         2.2
==================  ==========  ==========  ==========  ==========  ==========
power, mW           65.78       65.91       66.045      66.051      56.008
setup, ns           +0.848      +0.849      +0.790      +0.790      +1.004
hold, ns            +0.064      +0.064      +0.085      +0.085      +0.077
synthesized cells   36,034      36,118      36,118      36,118      37,054
wire, mm            1,934.1     1,983.5     1,924.8     1,926.7     2,008.5
frame cycles        5,504       5,504       5,504       5,504       5,504
routed DEF          8b77bb5f72  a7b22c03fe  802949020f  f2ba3d8c01  a09f5821c3
==================  ==========  ==========  ==========  ==========  ==========

Each routed DEF equals the one of its recorded run and of the working build byte for byte (2.2's is that of
release 2.2 sign-off 1).

Result
------

Release 2.2 is released at ``08ee798`` and, like 1.0, 1.1, 2.0 and 2.1, not signed off: the only failed
check on every level is the listed mutant draw (2.2: 20 of 30 where 26 are needed). The power goal of 2.2
passed again (56.008 mW against at most 59.4 mW).
