Release 2.2 sign-off 1: the recorded whole sign-off of the low-power layout
==========================================================================

``make lp-signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of ``b51bd1e`` in a build folder of its
own, from 16:44 to 17:58 UTC (4,441 s). It synthesized the 2.2 copy, laid it out (low-power layout 2,
``final.def`` a09f5821c3a3, the same DEF as the working build's) and ran the sign-off, the own checks, the
views, the planted-fault tests of the routed checks, the lockstep and the clock gate report. Make ended with
status 0 and ``lp-signoff: every step ended with exit status 0``. An earlier attempt at ``0946f1e`` was
stopped on an antenna failure (run record low-power layout 2).

::

  OPEN  mutants      1 of 2 items passed, 3358 s
          fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN rivulet_das-compact-lp (not signed off): 28 passed; open: mutants; not applicable: frozen,
  rebuilt, levels, faults, record

Every check passed apart from the full mutant draw, which is the listed pending row (run record low-power
mutants traces its survivors). The 14 figures are in ``runs/signoff.csv``.

Targets
-------

=======================================  ============================  =========================================
Target                                   Limit                         Sign-off 1
=======================================  ============================  =========================================
Power on the workload, typ, func         at most 59.4 mW               56.008 mW (goal check passed)
Die                                      at most 2,330,000 um2         1,914.24 x 1,205.82 um, 2,308,229 um2
Pins, macros, spares                     2.0's plan                    176 pins on plan; macros at 2.0's places;
                                                                       46 groups, 552 spares, 1.22% of 45,165
Core cycles per frame                    at most 5,504                 5,504; 12 bench runs pass
Setup, func, slow / typ / fast           >= 0                          +1.004 / +1.927 / +2.374 ns
Hold, func, slow / typ / fast            >= 0                          +0.324 / +0.176 / +0.077 ns
Setup / hold, shift (worst corner)       >= 0                          +17.365 / +0.094 ns
Recovery / removal (sign-off, worst)     >= 0                          +1.769 / +0.227 ns
Skew per domain, slow                    0.6 ns (clk_out 0.5)          clk_core 0.157, clk_adc 0.015,
                                                                       clk_out 0.098, clk_apb 0.062 ns
Insertion, slow                          at most 2.7 ns                1.699 ns (clk_core)
DRC (kit deck, 862 rules), LVS           clean                         0 markers; LVS 95,076 instances,
                                                                       45,650 nets, 178 ports, no fault
Router markers                           0                             0 (0 opens, 0 shorts)
Antenna, sign-off / strict deck          0                             0 nets / 0 markers
IR drop per rail                         at most 3%                    VDD 0.087% (1.04 mV), VSS 0.071%
Line / branch coverage                   90%                           99.61% / 99.32%
Mutants, full draw (control)             85% (70%)                     66.7%, 20 of 30, open (80%, 16 of 20)
=======================================  ============================  =========================================

Skew, insertion, recovery and removal per domain come from the own clock report (``clock_report: 0
failures``); recovery there is at least 1.852 ns and removal at least 0.220 ns at the fast corner. The
floorplan, pin plan and spare checks passed on the routed database, the views were written and read back
(``check_views: 0 failures``), the planted moved pin, moved macro and wider die each failed their checks as
they should, the lockstep of 2.1 and 2.2 passed all 12 bench runs with 0 mismatches and no broken invariant,
and every one of the 70 clock gates stayed within its points (worst load 21.7 fF).

Power by group
--------------

The whole run is this sign-off's power check. The steady windows are ``make lp-power-windows`` on the same
DEF in the working build at ``7fbc784`` (61.435 and 61.468 mW, equal to low-power layout 1). Revision 2.1's
figures are ECO 2 sign-off 1 and the windowed runs of run record low-power trace. The split comes from
``scripts/power_split.py``, which exits 0 on each pair and adds up to the sign-off's internal and switching
figures in each.

==========================  ===============  ===============  ===============
2.2 less 2.1 (mW)           whole run        pulses 1-2       pulses 17-18
==========================  ===============  ===============  ===============
flops on clk_core           -6.215           -6.151           -6.102
clock tree clk_core         -3.107           -3.032           -3.032
flops on clk_out            -0.607           -0.582           -0.588
clock tree clk_out          -0.203           -0.190           -0.193
SRAM macros                 -0.001           -0.001           -0.001
gates of u_unwrapper        +0.080           +0.086           +0.101
total                       -10.043          -9.852           -9.788
2.2 (2.1)                   56.008 (66.05)   61.435 (71.29)   61.468 (71.26)
==========================  ===============  ===============  ===============

By clock domain the clk_core domain (flops, other clocked cells and tree) falls from 39.153 to 29.832 mW
over the whole run and from 40.765 to 31.581 and 40.754 to 31.620 mW over the windows, and clk_out from
1.410 to 0.600 mW. The whole run's internal power is 43.358 mW, switching 12.638 mW, leakage 0.012 mW; the
sign-off puts 7.454 mW in the clock network, 24.220 mW in sequential cells and 14.472 mW in the SRAMs.

Not run or open
---------------

The full mutant draw stays open (pending row). The unit proofs of the three SRAM wrappers against 2.1 stay
open (run record low-power equivalence) and are not a step of ``make lp-signoff``. The release run of all
five levels is run record release 2.2.
