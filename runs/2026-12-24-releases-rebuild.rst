Releases 1.0 to 2.2 rebuilt after the speed grade's constraint change
=====================================================================

Commit ``e1329db`` gave clk_core's period and setup uncertainty in ``constraints/func.sdc`` from two variables
that default to 8.333 and 0.25, and moved the modes out of the shared sign-off settings. The file is read by
synthesis and by every layout stage that times the design, so the content stamps of those stages changed on
every level, and all five released levels were laid out again. We rebuilt them at ``91392fd`` (the flow of
``e1329db`` with the rebuild target added) with ``make releases-rebuild``, in a working tree whose build
folder was emptied first, on 15 cores with at most two stages of 4 threads at once. The level builds took
226 s from 22:55:46 to 22:59:32 UTC, and the whole target 241 s with the comparison. No sign-off ran.

Every output equals release 2.2's release run. The target compares each file with the table of that run's
outputs (``runs/release-2.2.sha256``, made from its build folder), whose DEF hashes are the run record's:

::

    releases-rebuild: level builds took 226 s, log in build/logs/releases-rebuild.log
    1.0   synth/rivulet_das.v          same     941d7b0bfabf
    1.0   pnr/final.def                same     8b77bb5f72f8
    1.0   pnr/final.gds                same     24854dc0f286 with the dates blanked, written 2026-12-24 22:59:12
    1.1   eco1/synth/rivulet_das.v     same     a34d397f0e76
    1.1   eco1/pnr/final.def           same     a7b22c03fe4a
    1.1   eco1/pnr/final.gds           same     88a41936ba51 with the dates blanked, written 2026-12-24 22:59:31
    2.0   compact/synth/rivulet_das.v  same     a34d397f0e76
    2.0   compact/pnr/final.def        same     802949020f38
    2.0   compact/pnr/final.gds        same     267cb99df28c with the dates blanked, written 2026-12-24 22:57:25
    2.1   eco2/synth/rivulet_das.v     same     81f2c8450771
    2.1   eco2/pnr/final.def           same     f2ba3d8c017d
    2.1   eco2/pnr/final.gds           same     d6611d264130 with the dates blanked, written 2026-12-24 22:57:56
    2.2   lp/synth/rivulet_das.v       same     621330baf70c
    2.2   lp/pnr/final.def             same     a09f5821c3a3
    2.2   lp/pnr/final.gds             same     e055911f7089 with the dates blanked, written 2026-12-24 22:57:52
    releases-rebuild: 15 files, 15 same, 0 differ, 0 missing

Since the layouts are byte for byte those of the release run, the release run's sign-off verdicts and
figures stand for them, and the sign-offs were not run again.

GDS write dates
---------------

A GDS can never be rebuilt byte for byte. The stream writer puts the time of writing into the header of the
library and of every structure, so two writes of the same DEF differ in those 24-byte date fields and nowhere
else. The GDS of 1.0 from release 2.1's run and from release 2.2's run differ in 3,198 bytes, yet give the
same sha256 once the dates are set to zero. The same holds for the GDS of every level between release 2.2's
run, the working build and this rebuild. The table therefore holds two hashes for each GDS: that of the file
as the release run wrote it, and that of the file with its dates blanked. A rebuilt GDS counts as the same when the
second matches, and its line says so. Making the writer leave the dates out would change every released GDS.

Stamps and intermediate databases
---------------------------------

Against the release run's build folder, the stamps of synthesis, floorplan, global placement, detailed
placement, clock trees, routing, the ECO on extracted wires and the final stage changed on 1.0, 2.0 and 2.2, and
those of synthesis and both ECO stages on 1.1 and 2.1. Scan swap, power grid, scan stitching and the GDS
stage, which read only the stage before and their own scripts, kept their stamps. We also compared by hand
(``cmp``) every file of the rebuild's five layout folders that is a database, netlist, DEF, SPEF, edit file or
report with the release run's, 78 files in all, and none differs. So the constraint change left every stage's
output as it was.

The check on a changed input
----------------------------

``make releases-rebuild-test`` copies the five levels' folders of the build, moves the unused spare
``spare_0_inv_0`` one site (480 units) east in the copy of 2.1's routed DEF, and runs the same rebuild and
comparison on the copy, which must fail with that DEF and that GDS differing and every other file the same.
The comparison alone must also fail on an empty folder. It passed in 44 s:

::

    releases-rebuild: level builds took 17 s, log in build/releases_test/logs/releases-rebuild.log
    2.1   eco2/synth/rivulet_das.v     same     81f2c8450771
    2.1   eco2/pnr/final.def           differs  ea5d10dff1ef, release f2ba3d8c017d
    2.1   eco2/pnr/final.gds           differs  dabfb345fd3c, release 09cb3cbe6190, with the dates blanked 0b3afa0c5845, release d6611d264130
    2.2   lp/synth/rivulet_das.v       same     621330baf70c
    releases-rebuild: 15 files, 13 same, 2 differ, 0 missing
    releases-rebuild: 15 files, 0 same, 0 differ, 15 missing
    releases-rebuild-test: the moved spare fails on 2.1's DEF and GDS alone, and a folder without the files fails

The other eleven lines were ``same``. In the copy the GDS of 2.1 was streamed again from the changed DEF.
The ECO stages of 1.1 and 2.1 ran again as well, because the patch scripts write the netlists' paths into the
head of their edit files, which the stamps read. Their databases came out as before, so their routing stages
did not run.

What was not checked
--------------------

The rebuild ran in a working tree, not in a clean clone. The table comes from the release run's build folder
as it stands now, which we did not rebuild from ``08ee798``. The run record of release 2.2 names only the
routed DEFs, and their 12-digit figures match the table. The synthesized netlists were added to the table
because they show a difference at the first stage, and they equal the release run's too. No sign-off, own
check or view was run on the rebuilt layouts.
