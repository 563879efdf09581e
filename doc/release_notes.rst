=========================
Rivulet-DAS release notes
=========================

Release 2.0
===========

Release 2.0 is the compact derivative of ``rivulet_das``: revision 1.1 laid out again from synthesis in an
outline 24.8% smaller, for a chip with less room for each fiber. Its commit is named in the README. The
RTL, testbench, registers and ``ID`` (0x5244_0002) are revision 1.1's, and releases 1.0 and 1.1 keep their
outline and still build byte for byte.

Changes
-------

* Die 1,914.24 x 1,205.82 um (2,308,233 um\ :sup:`2`) at 70.1% starting utilization, against 3,071,416
  um\ :sup:`2` at 52%. The transpose banks stand back to back in the band, the state banks one channel west
  of the output buffer, and the output buffer alone on the east edge (specification, section Compact
  derivative).
* Every pin is placed from a committed pin plan (``flow/compact_pins.csv``, written by
  ``scripts/pin_plan.py``), one group per interface on the block's edges, buses in bit order at one pitch
  and each group's clock at its middle. Every offset differs from releases 1.0 and 1.1.
* 46 groups of spare cells (552 cells and 230 tie cells), fixed, tied and on no scan chain, so that every
  point of the rows lies within 137 um of a group. The hand-off carries a spare table.
* The scan chains have 1,245 flops in each clk_core chain and 145, 232 and 197 in the others.

Status
------

Release 2.0 is **not signed off**, for the reason of releases 1.0 and 1.1: the mutant check's full draw,
which judges revision 1.1's RTL and bench, catches 21 of 30 where 26 are needed. Its recorded sign-off from
a clean checkout (run record compact sign-off 1) ends in ``SIGNOFF OPEN`` with 28 checks passed, and its
release run (run record release 2.0) in ``SIGNOFF FAIL`` with that draw the only failed check. The own
checks and views pass on the layout.

Known misses of release 2.0
---------------------------

* The mutant full draw, as for releases 1.0 and 1.1 (``signoff/pending``).
* Power is not lower than revision 1.1's, though the wires are 3% shorter: the sign-off's workload power
  is 66.05 mW against 65.91, and the routed wire capacitance is 1% higher. Which nets carry the
  difference was not looked into.
* The floorplan check runs on the databases at the start and end of placement. On the routed database its
  chain tracing stops with a script error, which was not looked into.

Release 1.1
===========

Release 1.1 is revision 1.1 of ``rivulet_das``: release 1.0 with a programmable outlier rule, made as a
functional ECO on the routed database of release 1.0. Its commit is named in the README. Release 1.0's
sources, flow and layout are unchanged, and ``make`` still builds them byte for byte.

Changes
-------

* A new read-write register ``OUTLIER`` at 0x02C holds ``FACTOR`` (bits 1:0, reset 1) and ``RUN_LIMIT``
  (bits 11:8, reset 3). A phase error is an outlier when ``mag > D << (FACTOR + 1)`` and the channel has
  held fewer than ``RUN_LIMIT`` outliers in a row, so 0 turns rejection off. ``CTRL.APPLY`` copies it with
  ``CONFIG``, and the frame that first uses it is the one that first uses a new ``CARRIER`` or ``GAUGE``
  from the same transfer. A change of ``OUTLIER`` alone primes nothing.
* ``ID`` reads 0x5244_0002, and ``apb_pslverr`` now marks addresses above 0x02C.
* Until ``OUTLIER`` is written, the block behaves as release 1.0.
* The layout keeps every pin, macro, the outline and the power grid. 541 cells were added, 238 removed
  and none moved, and scan chains 2 and 7 are longer (run record ECO 1 and the integration notes).

Status
------

Release 1.1 is commit ``277ae97``. It is released but **not signed off**, for the same reason as release
1.0: the mutant check's full draw catches 21 of 30 mutants on the patched RTL, with the survivors of
release 1.0, where 26 are needed. Its release run (``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout, run record release 1.1) ends in ``SIGNOFF FAIL`` on both configurations with that draw the only
failed check. Every recorded figure agreed with the run within its tolerance, and the own checks and views
passed on both layouts.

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
open. Every figure that the run compared with the committed record (``runs/signoff.csv``, written by
sign-off 5 at ``acc62b8``) came back the same, and the own checks on the same build pass. Since
``acc62b8`` the benches have shared scaffolding in place of copies, CI sets the tool roots when the
environment lacks them, and documents have changed; the RTL, constraints and flow have not.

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
* One RTL change came after the RTL freeze: ``FRAMES_ABORTED`` now counts a frame cut by a core reset, as
  the register description requires (commit ``9465381``, found by the review row T3 check).
* Pin positions follow the netlist, so the pin table in the integration notes belongs to this release's
  layout.
* The kit's density rules are not run, since they apply to the filled chip.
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
