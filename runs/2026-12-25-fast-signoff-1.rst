Release 3.0 sign-off 1: the recorded whole sign-off of the speed grade
======================================================================

``make fast-signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of ``e34e98e`` in a build folder of its
own, from 03:04 to 04:17 UTC (4,376 s). It synthesized the 3.0 copy at 7.142 ns, laid it out (``final.def``
a035881d39f2, the final layout of run record speed grade layout) and ran the sign-off, the own checks, the
views, the planted-fault tests of the routed checks, the clock gate report and the comparison of the RTL with
2.2's. A clean-clone CI run of the same commit beside it passed 52 of 52 steps in about 19 minutes; no other
whole sign-off ran.

::

  PASS  slack        42 of 42 items passed, 837 s
  PASS  bench        19 of 19 items passed, 1117 s
  OPEN  mutants      1 of 2 items passed, 3423 s
          fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN rivulet_das-fast (not signed off): 28 passed; open: mutants; not applicable: frozen,
  rebuilt, levels, faults, record

Every check of the sign-off passed apart from the full mutant draw, which is the listed pending row: the
draw and its survivors are release 2.2's, since the RTL is 2.2's file for file. The 14 figures are in
``runs/signoff.csv``.

Make ended with status 2:

::

  fast-checks: every step ended with exit status 0
  fast-signoff: step fast-views ended with exit status 2
  fast-signoff: failed steps: fast-views

The views step failed on its first timing view: ``flow/views.tcl`` writes a copy of mode func without the
driving cells into the views folder, and the grade's ``constraints/func_fast.sdc`` reads ``func.sdc`` from
its own folder, where the copy found none (``couldn't read file .../views/func.sdc``). The cause was mended in
``165dd78``: the copy takes in the text of each file that the mode file reads from its own folder, with the
driving cells out of both; for releases 1.0 to 2.2, whose ``func.sdc`` reads no such file, the text is the
same as before (compared in ``tclsh``). ``make fast-views`` then ran again in the same clone at ``165dd78``
on the same layout and ended with status 0 (``check_views: 0 failures``, 176 pins on plan, spare table as
the integration notes'). The release run repeats every step from a clean clone.

Targets
-------

=======================================  ============================  =========================================
Target                                   Limit                         Sign-off 1
=======================================  ============================  =========================================
Function                                 2.2's, ``ID`` 0x5244_0003     RTL equal to 2.2's (``make fast-same-rtl``);
                                                                       12 bench runs pass at 7.142 ns; gate-level
                                                                       runs of both netlists pass from four
                                                                       start states; equivalence passes
Core cycles per frame                    at most 5,504                 5,504 (goal check passed)
Setup, func, slow / typ / fast           >= 0                          +0.017 / +1.686 / +2.243 ns
Hold, func, slow / typ / fast            >= 0                          +0.228 / +0.136 / +0.073 ns
Setup / hold, shift (worst corner)       >= 0                          +18.598 / +0.102 ns
Recovery / removal, func (worst)         >= 0                          +1.100 / +0.180 ns
Recovery / removal, shift (worst)        >= 0                          +19.303 / +0.389 ns
Clock-gate enables, setup / hold         >= 0                          +0.282 ns at slow / +0.300 ns at fast over
                                                                       70 gates; worst load 24.1 fF, none
                                                                       flagged (own clock gate report)
Skew per domain, slow, SRAM pins in      0.6 ns (clk_out 0.5,          clk_core 0.492, clk_adc 0.186,
                                         clk_core 0.5 with useful      clk_out 0.270, clk_apb 0.066 ns
                                         skew)                         (own clock report)
SRAM offset from capture registers       at most 0.35 ns               0.245 to 0.341 ns at slow (own report)
SRAM enable and write-enable setup       met                           at least +4.734 ns at slow
Insertion, slow                          at most 2.7 ns                1.836 ns (clk_core, last sink)
Clock-pin slew, typ                      at most 150 ps                81.2 ps
Die                                      2.0's, 1,914.24 x 1,205.82    1,914.24 x 1,205.82 um, 2,308,229 um2
                                         um
Pins, macros, spares                     2.0's plan                    176 pins on plan; macros at 2.0's places;
                                                                       46 groups, 552 spares, 1.22% of 45,358
Utilization at start of placement        at most 72%                   70.8% (73.7% routed)
Cells                                    at most 62,000                37,022 synthesized, 45,359 placed
Signals on Metal1 to Metal5              as stated                     2,006.7 mm of wire, none above Metal5
DRC (kit deck, 862 rules), LVS           clean                         0 markers; LVS 95,946 instances,
                                                                       45,997 nets, 178 ports, no fault
Router markers                           0                             0
Antenna, sign-off / strict deck          0                             0 nets / 0 markers
IR drop per rail                         at most 3%                    VDD 0.108% (1.29 mV), VSS 0.107%
Line / branch coverage                   90%                           99.61% / 99.44%
Mutants, full draw (control)             85% (70%)                     66.7%, 20 of 30, open (80%, 16 of 20)
Power on the workload, typ               no goal                       61.191 mW (2.2: 56.008 mW)
=======================================  ============================  =========================================

Skew, insertion, SRAM offsets and the SRAMs' input setup come from the own clock report at three corners
(``clock_report: 0 failures``); the sign-off's own clock figures are a clk_core port skew of 0.210 ns and an
insertion of 1.867 ns (scan_clk in shift). The scan shift through all eight chains (clk_core 1,250 and four of
1,251, clk_adc 145, clk_out 234, clk_apb 199) passed 10 of 10, the four-state reset simulation 17 of 17, the
floorplan check on the start, placed and routed databases and against 2.0's macro places, the pin plan and
spare checks passed, and the strict antenna deck found 0 markers. The planted moved pin, moved macro, wider
die and the SRAM clock pin moved 0.6 ns early each failed their checks as they should.

Worst path of each group
------------------------

The sign-off's slack check reads the same worst paths as the layout's own timing (run record speed grade
layout): at the slow corner the frame buffer's bank 1 read (``B_DOUT`` into a capture flop 0.34 ns behind the
macro's clock) at +0.017 ns on the sign-off's extraction (+0.009 ns on the flow's); hold at the fast corner into
state bank 1 at +0.073 ns (+0.100 on the flow's); recovery from the unwrapper's reset release at +1.100 ns.

Power by group
--------------

The whole run is this sign-off's power check. Beside it, ``make fast-power-split`` ran in the working build at
``2e3fd4e`` on the same DEF (a035881d39f2) and on release 2.2's, rebuilt byte for byte (a09f5821c3a3): one
power-only run of each level's configuration over the whole workload and over the steady pulses 1-2 and
17-18, and ``scripts/power_split.py`` on each pair, which ended with status 0 (each folder's cell table adds up
to its sign-off figures and was made on its DEF). The pulse windows are release 2.2's, 57,205.2 to
159,605.2 ns and 876,405.2 to 978,805.2 ns: the bench puts its pulse markers on clk_adc's time from its fixed
seed, and ``scripts/power_trace.py windows`` on the 3.0 run's log found the same bounds with all 19 frame
starts in their pulses. Its whole-run figure, 61.191 mW, equals this sign-off's.

==========================  ===============  ===============  ===============
3.0 less 2.2 (mW)           whole run        pulses 1-2       pulses 17-18
==========================  ===============  ===============  ===============
flops on clk_core           +2.552           +2.460           +2.454
clock tree clk_core         +1.035           +1.038           +1.038
SRAM macros                 +0.522           +0.539           +0.539
gates of the FFT datapath   +1.096           +1.161           +1.161
  (ifft32, twiddle,
  fft_pass16, cordic,
  fft_pass8)
everything else             -0.022           -0.023           -0.019
total                       +5.183           +5.175           +5.173
3.0 (2.2)                   61.191 (56.008)  66.611 (61.435)  66.641 (61.468)
==========================  ===============  ===============  ===============

By clock domain (flops, other clocked cells and tree):

==========  =================  =================  =================
Domain      whole run          pulses 1-2         pulses 17-18
==========  =================  =================  =================
clk_core    33.420 (29.832)    35.079 (31.581)    35.112 (31.620)
clk_adc     0.833 (0.831)      0.867 (0.866)      0.867 (0.866)
clk_out     0.534 (0.600)      0.580 (0.650)      0.571 (0.640)
clk_apb     0.360 (0.411)      0.353 (0.404)      0.365 (0.415)
==========  =================  =================  =================

3.0's figure first, 2.2's in brackets (mW); scan_clk takes no power in the workload. The pulses pace the
frames, so both levels do the same work in the same time, and what rises is what is paid per clk_core edge.
The clk_core tree rises by 15.4% (119 more cells, from the useful-skew buffers and the tree step's larger
leaves) and its flops by 11.0%, against 16.7% more edges a second less the gated share; the SRAMs rise by
3.6%, with the same accesses. The FFT datapath's gates rise by 8.6% (fft_pass16) to 20.0% (ifft32): whether
that is glitching on the paths that synthesis at 7.142 ns built again, or logic that toggles on every edge,
was not traced. The other domains fall slightly with their own trees, which the new layout built again.

Not run or open
---------------

The full mutant draw stays open (pending row). The two-cycle reads and their assertions (design review S1),
the state banks' new slot schedule (S2) and the side-by-side comparisons of a changed RTL (S4) do not apply,
since the RTL is 2.2's; ``make fast-same-rtl`` shows it, and its test fails on a copy with one changed line.
The release run is run record release 3.0.
