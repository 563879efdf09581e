Release 1.1: the release run of revision 1.1
============================================

Commit ``277ae97``, release 1.1. The run was ``make signoff SIGNOFF_FLAGS=--release ANTENNA_THREADS=4``
from a clean clone with an empty build folder (4 cores), started at 22:27 and ended after 5,874 s (98
minutes). It rebuilt release 1.0 and the ECO to GDS, ran the sign-off command with the release bars on
``signoff/rivulet_das.toml`` and ``signoff/rivulet_das-eco1.toml``, compared each run's figures with
``runs/signoff.csv``, and ran the own checks and views on both layouts. The ECO stage at this commit hangs a
new clock pin on the leaf whose delay grows least (``9a87582``, run record ECO 1, section Clock tree after
the ECO); the ECO's figures had been recorded by ECO sign-off 2 on the stage before that change.

Verdicts::

    FAIL  mutants      1 of 2 items passed, 2081 s
            fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL rivulet_das (not signed off): 29 passed; failed: mutants; not applicable: frozen,
      rebuilt, levels, faults

    FAIL  mutants      1 of 2 items passed, 2102 s
            fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL rivulet_das-eco1 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt,
      levels, faults

Both configurations fail only on the listed mutant rows, which the release bars do not let stay open, so
release 1.1 is released but not signed off, as release 1.0. Every other check passed, frozen and goals on
the ECO among them. The record check found every figure within its tolerance of the record, so nothing was
recorded again:

==================  ======================  ======================  ======================
Figure              Recorded, 1.0 / 1.1     Release run, 1.0        Release run, 1.1
==================  ======================  ======================  ======================
setup slack         +0.848 / +0.849 ns      +0.848 ns               +0.849 ns
hold slack          +0.064 / +0.064 ns      +0.064 ns               +0.064 ns
power (typical)     65.78 / 65.91 mW        65.78 mW                65.91 mW
wire length         1,934,101 / 1,983,440   1,934,101 um            1,983,476 um
cell area (um2)     772,089 / 776,277       772,089                 776,255
cells added,        - / 541, 238, 0         -                       539, 238, 0
removed, moved
nets rerouted       - / 1,342               -                       1,343
clock skew          0.248 / 0.341 ns        0.248 ns                0.288 ns
(sign-off figure)
==================  ======================  ======================  ======================

Against ECO sign-off 2 the new leaf rule changed two cells added (539 for 541), one net rerouted (1,343
for 1,342) and the sign-off's clock skew of the ECO (0.288 for 0.341 ns); which two cells went was not
looked into. The base's routed DEF was the same, byte for
byte, as the working build's and the one before the change (sha256 ``8b77bb5f...``), and the ECO's routed
DEF the same as the working build's at this commit (``a7b22c03...``).

Own checks, all passed:

=============================  ==================================  ==================================
Check                          Release 1.0 layout                  Revision 1.1 layout
=============================  ==================================  ==================================
clock report                   0 failures, clk_core skew 0.142,    0 failures, clk_core skew 0.201,
                               insertion 1.654 ns (slow)           insertion 1.714 ns (slow)
scan shift, eight chains       10 passed                           10 passed
four-state reset               17 passed                           17 passed (patched RTL)
strict antenna deck            0 markers (598 s, 4 threads)        0 markers (779 s, 4 threads)
views read back                0 failures, pin table matches       0 failures, pin table matches
=============================  ==================================  ==================================

Not run: the kit's extra DRC rules, which the sign-off command leaves out of a release of over 10,000 cells,
and the kit's density rules, which apply to the filled chip. A compact derivative run beside it (its own
build folder, placement and routing only, and ``--only`` sign-off runs) shared the machine for most of the
98 minutes.
