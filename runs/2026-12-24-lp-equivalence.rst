Low-power equivalence: the 2.2 units against 2.1
================================================

The whole-design proof of the 2.2 netlist against the 2.1 RTL (``make lp-equivalence-21``) ended without an
answer, so we tried a second way: each changed module of 2.2 alone against its 2.1 module. The 2.1 module
is read as the reference and the 2.2 module is synthesized on its own, and the equivalence tool reads each
library clock gate as the enable of its flops. ``test_mode`` is held at 0 and the module's resets are held
for eight ticks at the start. The SRAM wrappers inside the transpose and the unwrapper are black boxes
there and are proved as units of their own. The output stream gained a ``test_mode`` port, so both of its
revisions sit in one frame with 2.2's ports (``lp/equivalence/axis_tx_unit.sv``). Every unit has a wall
budget of 300 s and four threads, and only a proof counts as a pass.

The unit proofs were run at ``775c92e`` and the lockstep runs with the run script of the commit that adds
this record, in the branch's own build folder.

Unit proofs
-----------

``make lp-equivalence-units``, 32 s in all, exit status 2 (make's, for a recipe that ended 1):

==================  =========  ==============  ====
Unit                New gates  Verdict         s
==================  =========  ==============  ====
``apb_regs``        2          proven          1
``axis_tx``         2          proven          0
``band_select``     2          proven          3
``cordic``          1          proven          1
``fft_pass8``       3          proven          4
``gauge_diff``      2          proven          0
``out_writer``      6          proven          2
``seg_reader``      4          proven          1
``transpose``       2          proven          0
``unwrapper``       17         proven          13
``ram_1p_256x32``   2          not equivalent  1
``ram_1p_512x64``   2          not equivalent  0
``ram_2p_512x32``   3          not equivalent  0
==================  =========  ==============  ====

Ten units with 41 of the 48 gates are proven. The gate counts are the ``sg13g2_slgcp_1`` cells that each
2.2 unit's netlist holds beyond its 2.1 reference (one count per wrapper instance in the design for the
SRAM wrappers). The unwrapper's proof also covers its stage tokens and the output writer's covers its Gray
copy, both invariants that hold from reset inside the unit. The SRAM wrappers stay open. Their difference
is the expected one, as the checker reports for ``ram_1p_256x32``::

    Found difference for PO: rdata[10] (index 0)
    diagnosis: suspect: read_taken$_DFF_PN0_ (sg13g2_dfrbpq_1) net read_taken, should be 1; a change here can mend all
    diagnosis: suspect: u_gate_rdata.u_gate (sg13g2_slgcp_1) net _033_, may have to be the golden's clk
    Verdict: NOT-EQUIVALENT (exit 1)

The macro is compared at its pins, so its output may change on an edge with no read, and then 2.1's
register takes the new value where 2.2's holds. Whether that can happen is a property of the macro, not
of the wrapper, and the lockstep run checks it below. The top module, whose one change connects
``test_mode`` to the output stream, is not proved, nor is the composition of the units.

With a wall budget of 1 s the unwrapper alone ends ``no-answer`` (the checker's ``INCONCLUSIVE (exit 2):
budget-exhausted``) and the unit script exits 1, so a unit out of time counts as open.

``make lp-equivalence-units-fault`` applies ``tests/lp_lockstep/wrong_enable.patch`` (the band selector's
output tag gate opens on ``pipe_start[2]`` in place of ``pipe_start[1]``) and proves the band selector:
``not-equivalent`` in 3 s, and the target reports the fault caught. Before the target was narrowed to that
unit, the same faulty copy was run through all thirteen units: the band selector came out not equivalent,
the other units as above, and the run ended with status 1.

Invariants in the lockstep run
------------------------------

Three invariants carry the gates that logic alone does not make exact. ``tests/lp_lockstep/invariants.sv``
is bound into the 2.2 copy of every lockstep run and checks them at every edge:

=============  ==================================  ============  ============  ====================
Invariant      Gates                               Checks,       Checks,       Planted break caught
                                                   workload      test mode
=============  ==================================  ============  ============  ====================
read_hold      7 SRAM read-data gates              600,134       8,876         yes, 11 of 12 runs
token          unwrapper stages 2 to 8 (7)         711,742       10,160        yes, 11 of 12 runs
gray           output writer ``clk_visible``       122,826       1,270         yes, 11 of 12 runs
=============  ==================================  ============  ============  ====================

``make lp-lockstep``: every one of the twelve runs passes, 0 mismatches and no broken invariant, 23 s.
``make lp-lockstep-invariant-fault`` (65 s) applies one break for each invariant and every one is caught:

* ``read_hold_fault.patch`` lets the transpose banks read on every write (write-through). First report:
  ``invariant read_hold rivulet_das_tb.dut.u_transpose.u_bank1.u_lp_read_hold: macro output 0851472e after
  xxxxxxxx with no read``. The locked bench passes in all twelve runs and the register compare sees a
  mismatch in three (workload, reset_alone, reset_min), while the invariant check fails in eleven.
* ``token_fault.patch`` never passes the token to stage 6: ``stage 6 differs from stage 5 with its token
  low``.
* ``gray_fault.patch`` leaves the Gray copy one step behind: ``Gray copy 000 for visible 001``.

The test mode run passes in each, since test mode holds every gate open and disables the macros.
``make lp-lockstep-fault`` (the wrong enable caught) and ``make lp-bench`` still pass after the change to
the run script. The run script judged the bench failed wherever the harness reported an error at the end,
because the simulator prints the error's scope on a line after ``BENCH PASS``. It now passes over those
scope lines of the harness, so its bench column says whether the bench passed.

The read-data hold is what the datasheets show (IHP SG13G2 SRAM macro datasheets, section Timing
Diagrams): the output changes after an edge with ``MEN`` and ``REN`` high, to the word read or, in a
write-through, to the word written, and holds through a cycle with ``MEN`` low. The wrappers never raise
``REN`` with ``WEN``. The diagrams do not draw a plain write after a read or an edge with ``MEN`` high and
neither ``REN`` nor ``WEN``. For these two cases the check shows only that the kit's behavioural models
hold the output.

Open
----

* The three SRAM wrappers (7 gates) are not proved, and rest on the lockstep check of the read-data hold,
  which runs on the kit's behavioural models.
* The top module and the composition of the units are not proved. The whole-design proof still gives no
  answer.
* No ``runs.csv`` row: its columns are those of layout runs.
