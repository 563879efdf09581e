Release 3.2 sign-off 1: the recorded whole sign-off of the port repair
======================================================================

``make fast32-signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of ``d2c8eec`` in a build folder of its
own, from 22:39 to 23:53 UTC (4,443 s). It built the 3.2 copy, synthesized it at 7.142 ns, laid it out
(``final.def`` 6b60b80380af, the same file as the layout with the trim's least_pull in run record release 3.2
repair) and ran the sign-off, the own checks, the views, the planted-fault tests of the routed checks, the
clock gate report, the port and repair runs on 3.2 and the port run on 3.1's RTL, the reset race with the
port checks on 3.2 and on 3.1, and the equivalence proof of the routed netlist with its planted fault. A
clean-clone CI run of the same commit ran beside it and passed 66 of 66 steps in about 21 minutes; no other
whole sign-off ran. The clone lay outside the folder that holds the locked limits, so the sign-off's lock
check had nothing to compare (N/A); ``signoff lock`` in the working tree passed at the same commit.

::

  PASS  slack        42 of 42 items passed, 263 s
  PASS  bench        19 of 19 items passed, 512 s
  PASS  gatesim      24 of 24 items passed, 2817 s
  OPEN  mutants      1 of 2 items passed, 3359 s
          fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN rivulet_das-fast32 (not signed off): 27 passed; open: mutants; not applicable: lock, frozen,
  rebuilt, levels, faults, record

Every check that ran passed apart from the full mutant draw, the listed pending row (control 17 of 20
passed). Make ended with status 0, every step of the recipe with status 0:

::

  fast32-checks: every step ended with exit status 0
  check_views: 0 failures
  port_in_reset stop      fails for its reason on 3.1 (0.5 s): port_in_reset: axis_tvalid high 447 ns into a
    clk_out stop with STATUS showing the output domain in reset
  reset race: PASS (every point must pass)
  reset race: PASS (the late port must show, and nothing else)
  netlist_equivalence: build/fast32/pnr/final.v: checker exit status 0 after 6 s, passes on 0
  netlist_equivalence: build/fast32/equivalence_fault/final.v: checker exit status 1 after 34 s, passes on 1
  fast32-signoff: every step ended with exit status 0

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 3.2
     - Release 3.1 sign-off 1
   * - Setup / hold, func, slow / fast (ns)
     - +0.015 / +0.083
     - +0.006 / +0.078
   * - Setup / hold, shift (ns)
     - +15.418 / +0.118
     - +16.950 / +0.109
   * - Worst setup path
     - frame buffer bank 1 read to ``rd_data``
     - frame buffer bank 1 ``B_DOUT[15]`` to ``rd_data[15]``
   * - clk_core skew with SRAM pins, insertion, slow (ns)
     - 0.348, 1.737
     - 0.384, 1.605
   * - clk_out skew, slow (ns)
     - 0.272
     - 0.230
   * - SRAM capture offsets, slow (ns)
     - at most 0.341 (bank 0), bank 1 0.293 to 0.297
     - 0.206 to 0.344
   * - Recovery / removal, every domain and corner (ns)
     - >= 0.999 / >= 0.221
     - >= 1.346 / >= 0.227
   * - Static IR drop, VDD / VSS
     - 0.101% / 0.088%
     - 0.098% / 0.089%
   * - Power of the workload, typical (mW)
     - 61.824
     - 61.408
   * - Synthesized cells, utilization at the start of placement
     - 37,379, 71.0%
     - 37,369, 71.0%
   * - Coverage, lines / branches
     - 99.63% / 99.35%
     - 99.63% / 99.35%
   * - Mutants, all / control
     - 20 of 30 / 17 of 20
     - 20 of 30 / 17 of 20
   * - Clock gates
     - 71, worst load 22.3 fF, none flagged
     - 70, worst load 21.6 fF, none flagged

DRC, LVS, the antenna check and the strict antenna deck (0 markers) found nothing; the frame cycles are
5,504. The twelve signed-off runs took 0.2 to 6.1 s each in Verilator (its own walltime lines in the bench
logs), and the sign-off gave no warning on their length. The setup margin is 9 ps wider than 3.1's on the same read path, from the trim's least_pull (run
record release 3.2 repair). The workload takes 0.42 mW more than on 3.1. A likely share is the word counter's
new gate, which opens on every cycle with a word on offer; no split by cell group was run to show it.

Not run: the power windows over the steady pulses and their split by group (``make fast-power-split`` covers
2.2 and 3.0 only). The release run is in run record release 3.2.
