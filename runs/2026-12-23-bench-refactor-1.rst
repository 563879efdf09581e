Bench refactor 1: shared scaffolding in the unit benches and the top-level bench
================================================================================

Commits ``2579bc0``, ``304c0dd``, ``35d2fcc`` (unit benches) and ``62bf635`` (top-level bench). The duplicate
finder listed the unit benches' clock, reset, stream driver, checker and run steps as copies of each other
(``cordic_tb.sv`` and ``ifft32_tb.sv`` matched over 150 lines), and 44 repeated runs inside the top-level
bench, most of them in the tasks that put a configuration transfer around a core reset and in the reset
sweeps of ``reset_min``. The common parts now stand once, in ``tests/unit/unit_bench.svh`` and three
stream includes with ``tests/unit/unit_steps.sh`` for the run scripts, and in shared tasks of the bench.
No check, stimulus or message was meant to change, and the runs below were made to see that none did.

=====================================  ======================  ======================
Figure                                 Before                  After
=====================================  ======================  ======================
duplicate pairs in ``tests/unit``      83                      21
repeated runs inside the top bench     44 (some identical)     19 (shape alone)
duplicate pairs, whole tree            272                     205
unit benches passing, checks passed    12 of 12                12 of 12, same counts
top-level runs passing                 12 of 12                12 of 12
lines, branches covered                1,929/1,937, 796/802    1,929/1,937, 796/802
control draw, survivors                16 of 20; 92 100 104 105  the same
full draw (all modules)                21 of 30                21 of 30, same survivors
=====================================  ======================  ======================

Each unit bench's log was the same before and after but for Verilator's time lines and the file named on
its ``$finish`` line, and a trace of every port of the seven stream benches on each clock edge was the same
line for line. Each of the twelve top-level runs gave the same log, and a trace of the block's APB, reset,
stop and stream ports was the same to the picosecond. The full draw was taken with ``--only mutants`` on
the bench branch. The new scaffolding was seen to fail on planted faults in scratch copies of the RTL:
one output bit flipped in each of the seven stream units (each run failed, with the same counts and text as
the old benches gave), and ``FRAMES_ABORTED`` without the count of a frame cut by a core reset, on which
``reset_alone`` failed at the cut of pulse 4 and in the three shared configuration-transfer steps.

Not changed: the five multi-clock unit benches keep their own ``check`` tasks, whose messages and print
limits differ. Not run on the branch: the whole sign-off, which the release run made afterwards.
