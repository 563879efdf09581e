Release 3.1 sign-off 1: the recorded whole sign-off of the repair
=================================================================

``make fast31-signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of ``3f17917`` in a build folder of its
own, from 16:53 to 18:27 UTC (5,663 s). It built the 3.1 copy, synthesized it at 7.142 ns, laid it out
(``final.def`` 263298959ec5, the same file as layout 2 of run record release 3.1 repair) and ran the sign-off,
the own checks, the views, the planted-fault tests of the routed checks, the clock gate report, the repair
runs and the reset race on 3.1 and on 3.0's RTL, and the equivalence proof of the routed netlist with its
planted fault. A clean-clone CI run of ``d558512`` (the same design, bench and configuration) ran beside it
and passed 60 of 60 steps in 29 minutes; no other whole sign-off ran. The clone lay outside the folder that
holds the locked limits, so the sign-off's lock check had nothing to compare (N/A); ``signoff lock`` in the
working tree passed at the same commit.

::

  PASS  slack        42 of 42 items passed, 1469 s
  PASS  bench        19 of 19 items passed, 1774 s
  PASS  gatesim      24 of 24 items passed, 3795 s
  OPEN  mutants      1 of 2 items passed, 4359 s
          fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN rivulet_das-fast31 (not signed off): 27 passed; open: mutants; not applicable: lock, frozen,
  rebuilt, levels, faults, record

Every check that ran passed apart from the full mutant draw, the listed pending row (control 17 of 20
passed). Make ended with status 0, every step of the recipe with status 0:

::

  fast31-checks: every step ended with exit status 0
  check_views: 0 failures
  reset race: PASS (every point must pass)
  reset race: PASS (the race must show, and nothing else)
  netlist_equivalence: build/fast31/pnr/final.v: checker exit status 0 after 7 s, passes on 0
  netlist_equivalence: build/fast31/equivalence_fault/final.v: checker exit status 1 after 34 s, passes on 1
  fast31-signoff: every step ended with exit status 0

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 3.1
     - Release 3.0 sign-off 1
   * - Setup / hold, func, slow / fast (ns)
     - +0.006 / +0.078
     - +0.017 / +0.073
   * - Worst setup path
     - frame buffer bank 1 ``B_DOUT[15]`` to ``rd_data[15]``
     - frame buffer read
   * - clk_core skew with SRAM pins, insertion, slow (ns)
     - 0.384, 1.605
     - 0.492, 1.836
   * - SRAM capture offsets, slow (ns)
     - 0.206 to 0.344
     - 0.245 to 0.341
   * - Recovery / removal, every domain and corner (ns)
     - >= 1.346 / >= 0.227
     - >= 1.100 / >= 0.180
   * - Static IR drop, VDD / VSS
     - 0.098% / 0.089%
     - 0.108%
   * - Power of the workload, typical (mW)
     - 61.408
     - 61.191
   * - Synthesized cells, utilization at the start of placement
     - 37,369, 71.0%
     - 37,022, 70.8%
   * - Coverage, lines / branches
     - 99.63% / 99.35%
     - 99.61% / 99.44%
   * - Mutants, all / control
     - 20 of 30 / 17 of 20
     - 20 of 30 / 16 of 20
   * - Clock gates
     - 70, worst load 21.6 fF, none flagged
     - 70, none flagged

DRC (862 rules), LVS, the antenna check and the strict antenna deck found nothing; the frame cycles are
5,504. The setup margin is 11 ps thinner than 3.0's on the same read path: the capture offset of frame
buffer bank 1 reached 0.340 ns against the specification's 0.35 ns, and the slack follows the offset (run
record speed grade layout, section What limits the frame buffer). No setting was changed for it, since 3.0's
level settings must keep 3.0's layout byte for byte.

Not run: the power windows over the steady pulses and their split by group (``make fast-power-split`` covers
2.2 and 3.0 only).
