Release 2.0: the release run of the compact derivative
======================================================

Commit ``a885ace``, release 2.0, which holds the figures of compact sign-off 1 in ``runs/signoff.csv``. The
run was ``make compact-signoff SIGNOFF_FLAGS=--release ANTENNA_THREADS=4`` from a clean clone with an empty
build folder (4 cores), started at 01:01 and ended after 2,753 s (46 minutes), with a CI run beside it for
12 of them. It built the patched copy and the derivative's layout to GDS, ran the sign-off command with the
release bars on ``signoff/rivulet_das-compact.toml``, compared the figures with the record, and ran the own
checks and views.

::

    FAIL  mutants      1 of 2 items passed, 2074 s
            fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL rivulet_das-compact (not signed off): 29 passed; failed: mutants; not applicable: frozen,
      rebuilt, levels, faults

The run fails on the listed mutant row alone, which the release bars do not let stay open, so release 2.0
is released but not signed off, as releases 1.0 and 1.1. Every other check passed, and the record check
found each of the 14 recorded figures within its tolerance. The routed DEF was the same, byte for byte, as
compact sign-off 1's (sha256 ``80294902...``), so every figure of that record holds for this run.

Own checks and views, all passed: clock report (0 failures), scan shift through the eight chains (10
passed), four-state reset (17 passed), strict antenna deck (0 markers), floorplan check at the start and end
of placement, pin plan (176 of 176 pins as planned), spare check (46 groups, worst row point 136.4 um from a
group), views read back with 0 failures, and the notes' pin and spare group tables equal to the plan and the
views' spare table.

Not run: the kit's extra DRC rules, which the sign-off command leaves out of a release of over 10,000 cells,
and the kit's density rules, which apply to the filled chip. The recorded ``make signoff`` of all three
levels in one run from a clean checkout was not made: release 1.0 and revision 1.1 had their release run
(run record release 1.1) and the derivative its recorded run and this one, each from a clean checkout.
