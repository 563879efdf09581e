=========================
Rivulet-DAS release notes
=========================

Release 3.2
===========

Release 3.2 repairs the output port of release 3.1 and replaces it: the same ports, registers, pins, scan
protocol and clock at 140 MHz, with the AXI4-Stream stage taking the output reset at once, laid out again
from synthesis in release 2.0's outline, pin plan, macro places and spare plan with 3.0's level settings and
one change to the routed trim of the macro offsets. Its RTL and bench are 3.1's copy with the patches in
``fast32/``, and its sign-off configuration is ``signoff/rivulet_das-fast32.toml`` with the speed grade's
limits. Review row F8 covers it, and run records release 3.2 repair, release 3.2 sign-off 1 and release 3.2
give its runs. Releases 1.0 to 3.1 still build byte for byte (``make releases-rebuild``, 21 of 21 files).

Changes
-------

* ``axis_tvalid`` falls as the output domain reset asserts, from ``CTRL.OUT_RST``, ``CTRL.CORE_RST``,
  ``por_n`` or a clk_out stop, even while clk_out is stopped, and ``axis_tdata`` and ``axis_tlast`` hold
  until the release. No transfer completes on a clk_out edge in the reset. In 3.1 the port stayed valid up to
  the next clk_out edge, through a whole clk_out stop, and completed a transfer on that edge (*Rivulet-DAS
  ports and registers*, sections Ports, Frame loss and Resets).
* The port word counter takes its clock through a gate enabled by the ``axis_tvalid`` net, so a reset that
  falls at a clk_out edge either lets that edge's transfer through and counts it, or shows and counts
  nothing. The closing word after the release follows what the receiver took.
* The routed trim of the 512-word macros' offsets walks in by the step that keeps most read slack, where 3.0
  and 3.1 take the largest pull (level setting of 3.2 only).
* Setup closes at +0.015 ns against 3.1's +0.006 ns, on the same frame-buffer read, and the workload takes
  61.824 mW against 61.408 mW.

Status
------

Release 3.2 is released at commit ``6ad1204`` and is not signed off. Its release run (run record release
3.2), from one clean checkout in 77 min, rebuilt 1.0 to 3.1 equal to release 3.1's release run (21 of 21
files, each GDS with its write dates blanked) and ran ``make fast32-signoff SIGNOFF_FLAGS=--release``, which
ends ``SIGNOFF FAIL`` with the listed mutant row the only failed check (28 passed) and every recorded figure
within its tolerance; every own check, view and planted-fault test ended with status 0, and make ended with
status 2 naming the sign-off step. Its recorded whole sign-off (run record release 3.2 sign-off 1, clean clone
of ``d2c8eec``, 74 min) ends ``SIGNOFF OPEN`` with the full mutant draw the only open check;
every other check passed, DRC, LVS, antenna and IR (0.101%) included, and make ended with status 0 with every
own check, view, port and repair run, reset race and equivalence proof passing. Still open:

* The mutant draw, 20 of 30 where 26 are needed, listed in ``signoff/pending``. It is 3.1's draw with the
  same ten survivors, which are 2.2's.
* The gate-level reset race uses one delay per cell, not the layout's. In silicon the ``axis_tvalid`` pin lies
  a buffer or two beyond the net that the word counter's gate reads, so a reset within about that delay of a
  clk_out edge can still let the receiver and the counter disagree on that edge's transfer. On the 10 ps
  grid the sweep shows that window as 4 of 166 failing points, where the reset reaches ``axis_tvalid`` exactly
  at the edge (``make fast32-reset-race-grid``, a listed miss); the signed-off sweep runs 5 ps off that grid.
* The prime flag's race with a loss in the restart window has no run of its own (review row F3).

Release 3.1
===========

Release 3.1 repairs release 3.0 and replaces it: the same ports, registers, pins, scan protocol and clock at
140 MHz, with four faults of the RTL mended, laid out again from synthesis in release 2.0's outline, pin plan,
macro places and spare plan with 3.0's level settings. Its RTL and bench are 3.0's copy with the patches in
``fast31/``, and its sign-off configuration is ``signoff/rivulet_das-fast31.toml`` with the speed grade's
limits. Review rows F1 to F7 cover it, and run records release 3.1 repair and release 3.1 sign-off 1 give
its runs. Releases 1.0 to 3.0 still build byte for byte (``make releases-rebuild``, 18 of 18 files).

Changes
-------

* After a ring overrun or an ADC reset, the reader searches the ring up to the write pointer before it
  clears it, and every record whose marker was written opens a frame that aborts at its first slot, counted
  and sent padded or dropped. 3.0 dropped such records without a count.
* A core reset that comes after a frame's first slot is decided and before that slot reaches the frame
  history counts the frame as started and aborted with ``K`` = 0 and enters it into the history, so the next
  frame differences against the right pulse and primes where the cut frame carried a prime. Each cut frame
  is counted once in ``FRAMES_ABORTED``.
* A configuration loaded on the clk_core edge that decides a frame's first slot makes the next frame prime,
  and so does a capture loss seen on that edge during the restart window.
* The capture unit and the output stage take their domain resets through one flop at their own clock edge,
  so no ring pointer, ring write, word counter or read pointer takes a mixed value when the reset lands near
  an edge. The ports see the change: the sample taken before an ADC reset is still written, and in 3.1 a
  transfer on the first clk_out edge of an output reset completes and ``axis_tvalid`` holds while clk_out is
  stopped, which release 3.2 mends (*Rivulet-DAS ports and registers*, sections Ports, ADC interface and
  Resets).
* The sign-off configuration leaves only the unwrapper's five event-pipeline arrays out of the RTL
  comparison, and the speed grade's sign-off recipes prove the routed netlist against the RTL.
* Setup closes at +0.006 ns against 3.0's +0.017 ns, on the same frame-buffer read, and the workload takes
  61.408 mW against 61.191 mW.

Status
------

Release 3.1 is released at commit ``0592f0c`` and is not signed off. Its release run (run record release
3.1), from one clean checkout in 70 min, rebuilt 1.0 to 3.0 equal to release 3.0's release run (18 of 18
files, each GDS with its write dates blanked) and ran ``make fast31-signoff SIGNOFF_FLAGS=--release``, which
ends ``SIGNOFF FAIL`` with the listed mutant row the only failed check (28 passed) and every recorded figure
within its tolerance; every own check, view and planted-fault test ended with status 0, and make ended with
status 2 naming the sign-off step. Its recorded whole sign-off (run record release 3.1 sign-off 1, clean clone of
``3f17917``, 94 min) ends ``SIGNOFF OPEN`` with the full mutant draw the only open check; every other check
passed, DRC, LVS, antenna and IR (0.098%) included, and make ended with status 0 with every own check, view,
repair run, reset race and equivalence proof passing. Still open:

* The mutant draw, 20 of 30 where 26 are needed, listed in ``signoff/pending``. The repair runs catch the
  three mutants drawn in the new logic; the ten survivors are 2.2's.
* The frame buffer's read closes by 0.006 ns at sign-off, because its slack follows the capture offset that
  the specification holds to 0.35 ns.
* The signed-off runs take 37 to 47 s in Verilator, over the 40 s above which the sign-off warns that gatesim
  and mutants slow down.
* The prime flag's race with a loss in the restart window has no run of its own (review row F3).

Release 3.0
===========

Release 3.0 is a speed grade of release 2.2: the same function, ports, registers, pins and scan protocol with
clk_core at 140 MHz (7.142 ns, 0.215 ns setup uncertainty) instead of 120 MHz, laid out again from synthesis
in release 2.0's outline, pin plan, macro places and spare plan. Its RTL is 2.2's file for file
(``make fast-same-rtl``), so ``fast/`` holds no RTL patch, only its design description and make rules, and
its sign-off configuration is ``signoff/rivulet_das-fast.toml``. The specification describes it in section Speed grade
(release 3.0), review rows S1 to S9 cover it, and run records speed grade profile, speed grade layout, release
3.0 sign-off 1 and release 3.0 give its runs. Releases 1.0 to 2.2 still build byte for byte after the flow
changes (run record releases rebuilt after the speed grade's constraint change, and the release run).

Changes
-------

* clk_core's period and setup uncertainty come from one place per level: ``constraints/func_fast.sdc`` sets
  them and reads release 2.2's func constraints unchanged, and every exception keeps its proof.
* The 512-word SRAMs' read data arrive too late at the slow corner for a one-cycle read with a balanced tree.
  Each of the four frame-buffer and state banks' capture registers is clocked later than the SRAM (useful
  skew): the clock tree stage adds buffers behind the bank's read-data gate and resizes its leaves, and a
  step of the ECO stage trims each offset again on extracted wires. The offsets are 0.245 to 0.341 ns at the
  slow corner against the specification's 0.35 ns, and the SRAMs' enable and write-enable inputs keep more
  than 4.7 ns of setup.
* The 154 capture registers use the scan flop with set and reset (``sg13g2_sdfbbp_1``, set tied high), whose
  setup is about 0.1 ns shorter. The scan stitch, the floorplan check and the scan bench take that flop too.
* The clock report counts each SRAM clock pin in its domain's skew and gives each SRAM's offset from its
  capture registers at three corners; clk_core's skew is 0.492 ns at the slow corner against 0.5 ns.
* Two clock figures of the bench that are counted in clk_core cycles are restated at 7.142 ns: the clk_adc
  monitor's reach of 85.7 ns and the longest lossless core stop of 4.83 us. A case of the grade
  (``make fast-bench-figures``) tests both on the 3.0 copy.
* Power on the workload at the typical corner is 61.191 mW against 2.2's 56.008 mW, and 66.611 and
  66.641 mW over the steady pulses against 61.435 and 61.468 mW; clk_core's flops, tree and SRAMs pay for
  the faster clock (run record release 3.0 sign-off 1, section Power by group). There is no power goal.
* The hand-off timing views are written from a copy of mode func that takes in the files it reads.

Status
------

Release 3.0 is released at commit ``0a83cc2`` and is not signed off. Its release run (run record release
3.0), from one clean checkout in 61 min, rebuilt 1.0, 1.1, 2.0, 2.1 and 2.2 to routed DEF and GDS equal to
release 2.2's release run (15 of 15 files, each GDS with its write dates blanked), so their sign-offs were
not run again, and ran ``make fast-signoff SIGNOFF_FLAGS=--release``, which ends ``SIGNOFF FAIL`` with the
listed mutant row the only failed check (29 passed) and every recorded figure within its tolerance; every own
check, view and planted-fault test ended with status 0, and make ended with status 2 naming the sign-off
step. The recorded whole sign-off (run record release 3.0 sign-off 1, clean clone of ``e34e98e``) ends
``SIGNOFF OPEN`` with the full mutant draw the only open check; every other check passed, slack at 7.142 ns
(setup +0.017 ns, hold +0.073 ns), DRC, LVS, antenna and IR (0.108%) included. Its views step failed on the
grade's two-file func constraints and passed after the fix; every other own check ended with status 0. Still
open:

* The mutant draw, 20 of 30 where 26 are needed, listed in ``signoff/pending``: the RTL and the draw are
  2.2's, and so are the traced survivors.
* The frame buffer's reads close by 0.009 and 0.024 ns on the layout's extraction (0.017 ns in the
  sign-off), because the read slack of a 512-word SRAM grows only with its capture registers' offset, which
  the specification holds to 0.35 ns. The margin is met, and thin.


Release 2.2
===========

Release 2.2 lays revision 2.1's function out again from synthesis in release 2.0's outline, pin plan, macro
places and spare plan, with 48 exact clock gates in the RTL (``lp/rtl.patch``) and a clk_core tree sized for
a 130 ps leaf slew. It is a drop-in for 2.0 and 2.1: same ports, registers, pins and scan protocol. The
specification describes it in section Release 2.2, review rows P1 to P5 and L1 to L8 cover it, and run
records low-power trace, low-power clock trees 1, low-power layout 1 and 2, low-power mutants, low-power
equivalence and release 2.2 sign-off 1 give its runs. Releases 1.0, 1.1, 2.0 and 2.1 still build byte for
byte after the flow changes.

Changes
-------

* Power on the workload at the typical corner falls from 66.05 mW to 56.008 mW (goal at most 59.4 mW), and
  over the steady pulses from 71.29 and 71.26 mW to 61.435 and 61.468 mW. Flops on clk_core give 6.2 mW of
  it and the clk_core tree 3.1 mW.
* 48 new clock gates over 1,944 flops, 70 in all. Each gated register keeps its own enable, so a gate held
  open changes nothing. 33 gates are exact by their enable logic, 15 by an invariant of the design (the SRAM
  read-data registers, the unwrapper's stage tokens and the output writer's Gray copy), which the lockstep
  run checks on every edge.
* The route stage counts each SRAM input's antenna gate area from the pin's own layer as well, as the
  sign-off's antenna check does (review row L8).
* Every clock gate drives one tree cell; the worst gate load is 21.7 fF against its point of about 35 fF
  (``make lp-clock-gates``).

Status
------

Release 2.2 is released at commit ``08ee798`` and is not signed off. Its release run (run record release
2.2), ``make signoff SIGNOFF_FLAGS=--release`` of all five levels from one clean checkout in 3 h 50 min, ends
``SIGNOFF FAIL`` on each configuration with the listed mutant row the only failed check (29, 30, 29, 30 and
29 checks passed on 1.0, 1.1, 2.0, 2.1 and 2.2). The record check found every recorded figure within its
tolerance, the routed DEFs equal the recorded ones byte for byte, and every own check and view of every
level ended with status 0. The recorded whole sign-off (run record release 2.2 sign-off 1, clean clone of ``b51bd1e``) ends
``SIGNOFF OPEN`` with the full mutant draw the only open check; every other check passed, DRC, LVS, antenna,
IR (0.087%), slack (setup +1.004 ns, hold +0.077 ns) and the power goal included, and every own check, view,
lockstep and clock gate step ended with status 0. Still open:

* The mutant draw, 20 of 30 where 26 are needed, listed in ``signoff/pending`` with each survivor traced.
  Control survivor 106 changes ``FRAMES_SENT`` after 32,768 frames; ``make lp-survivors`` covers it outside
  the locked bench, so the draw still counts it.
* The equivalence tool proves 10 of the 13 changed units against 2.1's (41 of the 48 gates); the three SRAM
  wrappers stay unproved, and the whole-design proof gives no answer. The lockstep and its read-data check
  stand in.
* Every clock gate takes ``test_mode`` as its test enable, so the 2,684 cells of the enable cones are not
  observed by scan tests (integration notes, section Clock gates in scan capture).
* The gate savings count the Liberty's two clock-pin groups summed, as the sign-off's power engine does.

Revision 2.1
============

Revision 2.1 is a metal-only ECO on the routed layout of release 2.0. ``ID`` reads 0x5244_0003, and
``STATUS`` bit 7, ``STOP_REQ``, shows the level of ``stop_req`` through the status synchronizer in clk_apb,
on the power-on reset only. Nothing else changes. Releases 1.0, 1.1 and 2.0 still build byte for byte.

Its patches over revision 1.1's copy, its design description and make rules are in ``eco2/``, the stages in
``flow/eco2_patch.py``, ``flow/eco2_edit.tcl`` and ``flow/eco2_route.tcl``, and its sign-off configuration in
``signoff/rivulet_das-compact-eco2.toml``. The specification describes it in section Revision 2.1, review
rows M1 to M5 cover it, and run records ECO 2 bench and ECO 2 give its runs.

Changes
-------

* Every cell of 2.0 keeps its master, place and orientation, the fill too; the frozen check of the working
  build found 0 changes to base layers, placement, pins, pin order, outline and clock tree, with the two
  used spare flops the only new clock sinks. No cell was added, removed, moved or resized, and 24 nets were
  routed again, exactly those that the stage touched.
* Eight spares are used: the two flops of group 42 as the synchronizer, and six gates of groups 42 and 43,
  which add one term to the read-data inputs of ``apb_prdata[0]`` and ``[7]``. The integration notes list
  them, and the hand-off spare table marks them.
* The pair is on one clk_apb leaf, the power-on reset tree and the ``scan_en`` tree, and is stitched into
  the clk_apb chain, which now has 199 flops.
* Metal1 to Metal5 and Via1 to Via4 differ from 2.0's GDS, nine masks.

Status
------

Revision 2.1 is released at commit ``0ae4c08`` and is not signed off. Its release run (run record release
2.1), ``make signoff SIGNOFF_FLAGS=--release`` of all four levels from one clean checkout in 2 h 54 min,
ends ``SIGNOFF FAIL`` on each configuration with the listed mutant row the only failed check (29, 30, 29
and 30 checks passed on 1.0, 1.1, 2.0 and 2.1). The record check found every recorded figure within its
tolerance, the routed DEFs equal the recorded ones byte for byte, and every own check and view of every
level ended with status 0. Make ends with status 2 and names the four sign-off steps as the failed ones.
Its recorded sign-off from a clean checkout of ``7e0e42e`` (run record ECO 2 sign-off 1) ends
``SIGNOFF OPEN`` with the same row open: frozen (0 changes to base layers, placement, pins, pin order,
outline and clock tree), the ECO goals (0 cells added, removed, moved or resized, 24 nets rerouted against a
goal of 48), equivalence, DRC, LVS, slack (setup +0.790 ns, hold +0.085 ns) and IR pass. Still open:

* The mutant draw, 21 of 30 where 26 are needed, listed in ``signoff/pending``.
* Every metal and via mask up to Metal5 changes (nine), since the router routes every touched net again
  from scratch: seven of the 24 nets have wires above Metal3, five of which only gain pins. Two tries to
  keep the upper masks failed. By an estimate from the DEFs, a stage that kept the held wires and cut only
  the branches to freed pins would change seven masks, and one that left those branches open five (run
  record ECO 2, section Nets behind the changed masks).
* The exit status 2 of the first clean-checkout attempt at the record cannot be traced to a step: its kept
  status file holds 0, and the session job's own files are lost. The sign-off recipes now name every step
  that ends non-zero (run record release 2.1).

Closed since release 2.0
------------------------

These were known misses of release 2.0. None changes its layout, which still builds byte for byte.

* The derivative's extra power is traced (run record compact power): switching on flop outputs of the FFT
  datapath, whose routes are longer with more Metal5 and more coupling at 73%. No flow change was made.
* The floorplan check judges routed databases too (macro places and orientation, pin sides, chains), and
  ``make signoff`` runs it on the routed database of every level. Utilization is judged at the start of
  placement only, and the routed run reports it. The script error on routed databases came from the
  scan-out tracer, which asked the port buffers that the clock-tree stage adds for an inverter's output pin.
* The views check compares the derivative's abstract with the pin plan (``make compact-views``, and
  ``make compact-abstract-pins-test`` shows it failing on a moved pin).

Release 2.0
===========

Release 2.0 is the compact derivative of ``rivulet_das``: revision 1.1 laid out again from synthesis in an
outline 24.8% smaller, for a chip with less room for each fiber. Release 2.0 is commit ``a885ace``. The
RTL, testbench, registers and ``ID`` (0x5244_0002) are revision 1.1's, and releases 1.0 and 1.1 keep their
outline and 52% and still build byte for byte.

The derivative's make rules are in ``compact/``, and its level settings, pin plan and spare stage in
``flow/level_compact.tcl``, ``flow/compact_pins.csv`` and ``flow/spares.tcl``. The specification describes
it in section Compact derivative, review rows C1 to C6 cover it, and run records compact placement 1,
compact route 1, compact sign-off 1 and release 2.0 give its runs.

Changes
-------

* Die 1,914.24 x 1,205.82 um (2,308,233 um\ :sup:`2`) at 70.1% starting utilization, against 3,071,416
  um\ :sup:`2` at 52%. The transpose banks stand back to back in the band, the state banks one channel west
  of the output buffer, and the output buffer alone on the east edge (specification, section Compact
  derivative).
* Every pin is placed from a committed pin plan (``flow/compact_pins.csv``, written by
  ``scripts/pin_plan.py``), one group per interface on the block's edges, buses in bit order at one pitch
  and each group's clock at its middle. Every offset differs from releases 1.0 and 1.1. The pin check
  (``make compact-pins`` at ``4c68df2``) finds all 176 pins as planned in the routed DEF.
* 46 groups of spare cells (552 cells and 230 tie cells), fixed, tied and on no scan chain. The target was
  about 1.5% of the netlist with every point of the rows within 150 um of a group. The spare stage's report
  gives 1.50% of the 36,900 cells that it counts (the swapped netlist with the spares), and the spare check
  (``make compact-spares`` at ``4c68df2``) 136.4 um as the farthest point of the rows. The hand-off carries a
  spare table.
* The scan chains have 1,245 flops in each clk_core chain and 145, 232 and 197 in the others.
* The sign-off configuration ``signoff/rivulet_das-compact.toml`` includes the derivative's locked limits,
  the modes, macros and crossings that every level shares (``signoff/rivulet_das.common.toml``) and its own
  feed points (``signoff/power_sources-compact.toml``, generated from its routed DEF).

Status
------

Release 2.0 is **not signed off**, for the reason of releases 1.0 and 1.1: the mutant check's full draw,
which judges revision 1.1's RTL and bench, catches 21 of 30 where 26 are needed (``signoff/pending``).

Its recorded sign-off, compact sign-off 1 at ``4c68df2`` from a clean checkout, ends in ``SIGNOFF OPEN``
with 28 checks passed and that draw the one open item. Its figures are those recorded in
``runs/signoff.csv``. The release run, ``make compact-signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of ``a885ace`` (run record release 2.0, 46 minutes), ends in ``SIGNOFF FAIL`` with that draw the
only failed check. 29 checks passed there, the record comparison among them, the routed layout was the same
as compact sign-off 1's byte for byte, and every own check and view passed. The own checks of the
derivative are the clock report, scan shift, four-state reset, strict antenna deck, floorplan, pin plan and
spare checks, and ``make signoff`` runs its sign-off, checks and views after revision 1.1's.

Compact sign-off 1 compares the derivative with revision 1.1's release run (``277ae97``). Setup in modes
func and shift is +0.790 and +18.608 ns against +0.849 and +18.087 ns, hold at the fast corner +0.085 and
+0.119 ns against +0.064 and +0.086 ns, and the workload's power 66.05 mW against 65.91 mW.

Known misses of release 2.0
---------------------------

* The mutant full draw, as for releases 1.0 and 1.1 (``signoff/pending``).
* Power is not lower than revision 1.1's, though the wires are 3% shorter: the sign-off's workload power
  is 66.05 mW against 65.91, and the routed wire capacitance is 1% higher. Which nets carry the
  difference was not looked into.
* The floorplan check runs on the databases at the start and end of placement. On the routed database its
  chain tracing stops with a script error, which was not looked into.
* The derivative's abstract LEF was not compared with the pin plan. The pin check reads the routed DEF.
* No single ``make signoff`` of all three levels was run. Each level had its clean-checkout runs
  separately: release 1.1's release run for releases 1.0 and 1.1, and compact sign-off 1 and the release
  2.0 run for the derivative.

Release 1.1
===========

Release 1.1 is revision 1.1 of ``rivulet_das``: release 1.0 with a programmable outlier rule, made as a
functional ECO on the routed database of release 1.0. Release 1.0's sources, flow and layout are
unchanged, and ``make`` still builds them byte for byte. The patches and make rules are in ``eco/`` and the
ECO stages in ``flow/eco1.tcl`` and ``flow/eco1_route.tcl``. Run records ECO 1, ECO 1 bench and release 1.1
describe the work.

Changes
-------

* A new read-write register ``OUTLIER`` at 0x02C holds ``FACTOR`` (bits 1:0, reset 1) and ``RUN_LIMIT``
  (bits 11:8, reset 3). A phase error is an outlier when ``mag > D << (FACTOR + 1)`` and the channel has
  held fewer than ``RUN_LIMIT`` outliers in a row, so 0 turns rejection off. ``CTRL.APPLY`` copies it with
  ``CONFIG``, and the frame that first uses it is the one that first uses a new ``CARRIER`` or ``GAUGE``
  from the same transfer. A change of ``OUTLIER`` alone primes nothing.
* ``ID`` reads 0x5244_0002, and ``apb_pslverr`` now marks addresses above 0x02C.
* Until ``OUTLIER`` is written, the block behaves as release 1.0.
* No pin, macro, outline or power-grid shape moved. ECO sign-off 2 counted 541 cells added, 238 removed
  and none moved, and scan chains 2 and 7 are longer (run record ECO 1 and the integration notes). The
  frozen check (pins, pin order, outline, placement and clock tree unchanged but for the patch's own
  cells) passed there with 0 cells moved.
* The ECO size goals, twice the estimate, are 1,120 cells added, 880 removed and 1,860 nets rerouted. The
  frozen check of the release run, after the ECO stage's leaf rule of ``9a87582``, counted 539, 238 and
  1,343.
* The ECO netlist is proved equal to the patched RTL (``make eco1-equivalence`` at ``2a424d9``).

Status
------

Release 1.1 is commit ``277ae97``. It is released but **not signed off**, for the same reason as release
1.0: the mutant check's full draw catches 21 of 30 mutants on the patched RTL, with the survivors of
release 1.0, where 26 are needed (``signoff/pending``). Its release run (``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of ``277ae97``, run record release 1.1, 98 minutes) ends in
``SIGNOFF FAIL`` on both configurations with that draw the only failed check. 29 checks passed on release
1.0 and 30 on revision 1.1, among them frozen, goals, DRC, LVS, slack, clocks, equivalence and the record
comparison. Every recorded figure agreed with the run within its tolerance, so none was recorded again, and the
own checks and views passed on both layouts.

The figures of revision 1.1 come from ECO sign-off 2 (``2a424d9``, ``--record``) where the release run
agreed with them, and from the release run where the ECO stage's leaf rule (``9a87582``) changed them.

Known misses of release 1.1
---------------------------

* The mutant full draw, as above (``signoff/pending``).
* The patch is found by comparing two synthesized netlists by function. Outside the four units that the
  patch touches, a register input whose random-pattern values agree is taken as unchanged without a
  proof; the equivalence check of the ECO netlist against the patched RTL covers that.
* The clk_core skew rose from 0.142 to 0.201 ns and its insertion from 1.654 to 1.714 ns at the slow
  corner, within their limits. The six new flops of the configuration's working copy hang on a small gated
  tree whose root inverter the frozen rules keep (run record ECO 1, section Clock tree after the ECO).
* The nineteen planted faults of the new bench checks are committed (``make eco1-faults``) and were run
  again on the committed stimulus schedule: every one is caught (run record ECO 1 bench).

Release 1.0
===========

Release 1.0 hands the block ``rivulet_das`` to chip integration as a routed hard macro, one copy per fiber.
It is built at SEG = 128 in IHP SG13G2 for 120 MHz, with four clock domains and seven SRAMs, on a fixed
outline of 2,208.00 x 1,391.04 um.

The release is **not signed off**. Release 1.0 is commit ``02193a6``. Its release run, ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of that commit (run record release 1), ends in ``SIGNOFF
FAIL``: 29 checks pass, and the mutant check's full draw fails, because the release bars let no item stay
open. The testbench catches 21 of 30 mutants where 26 are needed, and ``signoff/pending`` and run record
mutants 1 give the cause of each survivor and the three attempts on it. Without the release bars the same
item leaves the run ``SIGNOFF OPEN`` (sign-offs 5 and 6).

The figures were measured by sign-off 5 at ``acc62b8`` and recorded in ``runs/signoff.csv``. Sign-off 6
at ``3418e49`` and the release run, each from a clean checkout, gave the same figures, and the release run
compared them with the record. The own checks on the same build pass. Since ``acc62b8`` the benches have
shared scaffolding in place of copies, CI sets the tool roots when the environment lacks them, and
documents have changed; the RTL, constraints and flow have not.

The routed layout of sign-off 5 (``runs/layout.png``) has the frame buffers in the west corners, the
transpose banks beside them, the state banks in the east corners and the output buffer turned on the east
edge.

Closed since sign-off 4
-----------------------

* The outline is fixed at its size at RTL freeze and checked.
* The repair on extracted wires is an ECO stage of its own.
* The stricter antenna deck runs in ``make signoff`` and finds no violation.
* The abstract carries antenna areas on every signal pin.
* Review rows S4 and T3 have tests. The T3 test found that ``FRAMES_ABORTED`` missed frames cut by a core
  reset, and that was fixed.

RTL freeze
----------

RTL freeze was declared at commit ``c6fdbd1``. A later RTL change needs a reason from a report, a review or
a failing test, named in its commit message. Two came after it. ``aa44b6b`` answers the duplicate-code
report and changes no behaviour, and ``9465381`` counts a frame cut by a core reset in ``FRAMES_ABORTED``,
as the register description requires, for the failing review row T3 check.

Further figures
---------------

* The first synthesis at SEG = 128 (``cb47ce3``) gave 34,306 cells, and the flow had
  36,034 at sign-off 5 (``acc62b8``), against a ceiling of 62,000. The specification takes 34,306 as the
  planned size in place of the earlier estimate of 31,000. SEG stays 128, because SEG = 64 would narrow
  the band to 16 bins where 32 tapered bins are required, and its estimate of about 28,000 cells is no
  nearer 31,000.
* The output latency from a word's write to the port must stay within 1 clk_core and 6 clk_out cycles
  (68.3 ns). The output-path testbench (``tests/unit/run_out_path.sh`` at ``c6fdbd1``) measured 60.0 ns
  as the worst over 5 seeds. Words queued behind an aborted frame's padding are exempt, and they wait up
  to 995.7 clk_core cycles after an early marker, against a bound of 1,033 (``9643382``).

Contents
--------

* The RTL, one module per file, with the SRAM, synchronizer, clock-gate and test-mux wrappers.
* The bit-exact reference model, the top-level testbench with twelve runs, the unit testbenches and
  the test cases with their generator.
* Constraints for modes ``func`` and ``shift``, the flow from synthesis to GDS with its ECO stage, and
  the sign-off configuration with the specification's locked limits.
* The specification, the ports and registers, the review table, the integration notes and these notes.

Hand-off views
--------------

``make views`` builds them from the routed database and reads each back. The integration notes list them
with their contents: the abstract LEF with antenna areas on every signal pin, a timing model for the slow,
typical and fast corners, the routed netlist, the SPEF, the constraints of both modes and the GDS. The
views themselves are build results and are not committed, so the chip team builds them from this commit.

Known misses and limitations
----------------------------

* The mutant check's full draw catches 21 of 30 mutants, where 26 are needed. Two survivors are
  equivalent to the design but the check's proof leaves them undecided, and seven change no port under
  any input the specification allows (run record mutants 1).
* One behavioural RTL change came after the RTL freeze, ``9465381`` (section RTL freeze above).
* Pin positions follow the netlist, so the pin table in the integration notes belongs to this release's
  layout.
* The kit's density rules are not run, since they apply to the filled chip. The block carries no metal or
  active fill of its own, because fill is added over the whole chip at integration.
* From random start states the RTL's own assertions can stop a simulation at its first clock edge (the
  testbench notes give the cause).
* The release run leaves the kit's extra DRC rules out, as the sign-off command does for a release of
  over 10,000 cells. Sign-offs 5 and 6 ran them on the same layout, with no violation.
* Four mutants of the control draw survive (92, 100, 104 and 105), and the draw passes at 16 of 20. None
  of them changes a port under an input that the specification allows within a run's time, so no test
  was added (run record mutants 2).
* The abstract carries total gate and diffusion areas only. Partial metal areas and ratios are left to
  the chip's router, and on two pins the antenna script's area or layer differs from the abstract
  writer's own (run record views 1).
