Release 2.1: the release run of all four levels
================================================

Commit ``0ae4c08``, revision 2.1 with the figures of ECO 2 sign-off 1 in ``runs/signoff.csv``. The run was
``make signoff SIGNOFF_FLAGS=--release`` from a clean clone with an empty build folder, started at 08:23 and
ended after 10,422 s (2 h 54 min), with standard output and standard error in one log and make's exit status
written by the command that started it. It built release 1.0, revision 1.1, release 2.0 and revision 2.1 in
turn to GDS, and ran on each the sign-off command with the release bars, the record comparison, the own
checks, the strict antenna deck and the views. Beside it ran work on release 2.2 at 4 threads a run, and
for about 46 minutes a second sign-off of release 2.0 in another build folder, started there by mistake.

Verdicts
--------

Each configuration fails on the listed mutant row alone, which the release bars do not let stay open::

    SIGNOFF FAIL rivulet_das (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL rivulet_das-eco1 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL rivulet_das-compact (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL rivulet_das-compact-eco2 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

In each the mutant check read ``fail all: 70 % (at least 85), 21 of 30 caught``, the control draw passed,
``PASS record 16 of 16`` found every recorded figure within its tolerance, and the goals passed (2, 6, 2
and 7 of them). So revision 2.1 is released but not signed off, as 1.0, 1.1 and 2.0 are.

The routed DEFs and synthesized netlists equal the working build's byte for byte (sha256 of ``final.def``:
1.0 ``8b77bb5f72f8``, 1.1 ``a7b22c03fe4a``, 2.0 ``802949020f38``, 2.1 ``f2ba3d8c017d``), so every figure of
the level's recorded run holds here. Main figures of this run:

=========  ==========  ================  ===============  ========  =========
Level      Power, mW   Setup slow, ns    Hold fast, ns    IR, %     Cells
=========  ==========  ================  ===============  ========  =========
1.0        65.78       +0.848            +0.064           0.078     43,295
1.1        65.91       +0.849            +0.064           0.078     43,596
2.0        66.05       +0.790            +0.085           0.093     44,071
2.1        66.05       +0.790            +0.085           0.093     44,071
=========  ==========  ================  ===============  ========  =========

Own checks and views
--------------------

Every own-check and view step of every level ended with exit status 0:

* 1.0: clock report 0 failures, scan shift 10 passed, four-state reset 17 passed, strict antenna deck
  0 markers, views read back with 0 failures, floorplan check at the start and end of placement and on the
  routed database.
* 1.1: the same checks on the ECO layout (floorplan check at the start and on the routed database) and its
  views, 0 failures.
* 2.0: the same checks, pin plan 176 of 176 on the routed DEF and the abstract, spare check (46 groups, worst
  row point 136.4 um), views with the pin and spare tables, and the planted-fault tests of the abstract's
  pins (clk_core one track east fails) and the routed floorplan check (moved macro, wider die).
* 2.1: clock report (clk_core skew 0.160 ns, insertion 1.649 ns slow, clk_apb 199 flops), scan shift,
  four-state reset of the 2.1 RTL, strict antenna deck 0 markers, routed floorplan check, pin plan, spare
  check with the edit list and the do-not-touch flags (8 spares used as listed), mask count (9 layers),
  views, and the planted-fault tests of the spare check and the mask count.

Exit status
-----------

Make ended with status 2, and the log says why in its last lines::

    eco2-signoff: step signoff-2.1 ended with exit status 1
    eco2-checks: every step ended with exit status 0
    eco2-signoff: failed steps: signoff-2.1
    signoff: step eco2-signoff ended with exit status 2
    signoff: failed steps: signoff-1.0 eco1-signoff compact-signoff eco2-signoff

The only failed steps are the four sign-off runs, each with exit status 1 for its mutant row, which a
release run must report. This is the expected status of a release run while the mutant row stays open.

The first clean-clone attempt at revision 2.1's record, at ``72158c5`` (``make eco2-signoff
SIGNOFF_FLAGS=--record``), had been reported as ending with status 2 and no error message. Its kept files were
read again: the 246-line log has no make error line and ends with ``make[1]: Leaving directory``, and the
status file that the starting command wrote holds 0. The status 2 came from the session's job as a whole,
whose command and status files were on a machine that has since been replaced, so the step that returned
it cannot be named now. A make error would have shown, as here, only on standard error. The fix is in the
sign-off recipes of every level: each step runs on its own, a step that ends non-zero is named with its
status, and the recipe ends with the list of failed steps. Before it, one sub-make with several targets
stopped at the first failing one and skipped the rest without a line of its own. The release runs now
write standard error into the log and the status into a file of its own.

Times
-----

Per level, from the first file written in each level's build folder (1.1 ``build/eco1``, 2.0
``build/compact``, 2.1 ``build/eco2``) to the next: 1.0 45 min, 1.1 45 min, 2.0 41 min, 2.1 41 min, in all
2 h 54 min. The estimate from the separate runs had been about four hours.

Not run: the kit's extra DRC rules, which the sign-off command leaves out of a release of over 10,000 cells,
and the kit's density rules, which apply to the filled chip. ``make eco2-mask-nets``, added after this
commit, was not part of the run.
