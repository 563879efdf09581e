ECO 2 bench: testbench of revision 2.1
======================================

Branch ``eco2-bench``. The bench of revision 2.1 was written as ``eco2/tb.patch`` on top of revision 1.1's
copy and checked on the 2.1 copy made by ``make eco2-sources`` (``eco2/rtl.patch`` first). It covers the new
``ID`` and ``STATUS.STOP_REQ``. The reference model reads neither ``ID`` nor ``STATUS``, so it needs no
patch, and the 2.1 copy carries revision 1.1's model unchanged.

What was run
------------

* The twelve runs of the patched bench on the 2.1 RTL in the simulator, seed 1: all pass.
* The APB unit bench of the 2.1 copy, seeds 1 to 3: 1,006 checks passed, 0 failed, for each seed.
* ``signoff run signoff/rivulet_das-compact-eco2.toml --only lock,design,bench --out build/so_bench``:
  PASS, lock 2 of 2, design 14 of 14, bench 19 of 19, with 18.6 s of RTL simulation for the twelve runs
  (budget 40 s) and ``bench_frame_cycles`` 5,504.
* ``--only coverage --out build/so_coverage``: PASS, 99.59 % of lines (1,957 of 1,965) and 99.27 % of
  branches (812 of 818), the figures of revision 1.1.
* ``--only mutants -j 4 --out build/so_mutants``: FAIL on the bar of the full draw (539 s), before the
  row below was listed::

      FAIL  mutants      1 of 2 items passed, 539 s
              fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)

  The survivors are those of revision 1.1 and release 1.0: 3, 9, 13, 14, 17, 18, 22, 23 and 24, and 92,
  100, 105 and 106 in the control draw, which passes at 16 of 20. None of the 50 drawn mutants lands in
  the logic that revision 2.1 adds: no change names ``status_sync``, ``stop_req`` or ``ID_VALUE``, and the
  mutants drawn in the register block (5, 27, 90, 96, 100, 101, 107 and 109) are all in logic that
  revision 1.1 already had. No new-logic mutant was drawn, so none could be caught. The draw is listed in ``signoff/pending`` as
  ``rivulet_das-compact-eco2:mutants:all``, in the style of the 1.1 row, after which the same check ends
  ``OPEN`` in CI.
* ``make eco2-faults``: every planted fault caught (below), 181 s.
* ``make eco2-reset-sim``: 17 passed, 0 failed. With fault 4's RTL (the old ``ID``) in place of the 2.1
  copy's, the same simulation fails its two ``ID`` checks (15 passed, 2 failed).
* ``make eco1-faults`` after the fault script was made to take the revision: every fault of revision 1.1
  caught as before (section Planted faults).

Changed expectation lines
-------------------------

``ID`` moves in the top-level bench, the APB unit bench and the four-state reset simulation::

   -  localparam logic [31:0] ID_VALUE = 32'h5244_0002;
   +  localparam logic [31:0] ID_VALUE = 32'h5244_0003;

The unit bench also connects the new ``stop_req`` input, and its random status levels take seven bits
where they took six, with ``expected_status`` widened to match. No other check of revision 1.1 changed.
The ``STATUS`` checks of 1.1 use masks without bit 7 and stay as they were.

New checks
----------

========================================================  ===========  =====================================
Check                                                     Run          Planted faults that fail it
========================================================  ===========  =====================================
``ID`` reads 0x5244_0003 (every ``ID`` read of 1.1)       apb_map      4
``STOP_REQ`` 0 after power-on                             apb_map      9
first read held across a ``por_n`` release with           apb_map      5, 6, 9
``stop_req`` high: ``STOP_REQ`` 0
the next read: ``STOP_REQ`` 1                             apb_map      1, 7, 8
old level on the 2nd clk_apb edge after ``stop_req``      apb_map      2, 6, 9
rose
old level on the 2nd edge after it fell                   apb_map      1, 2, 6
new level on the 3rd edge after it rose                   apb_map      1, 7, 8
new level on the 3rd edge after it fell                   apb_map      7, 8, 9
1 with ``STOP_ACK`` 0 right after ``stop_req`` rose        apb_map      1, 7
1 with ``STOP_ACK`` 1 during the stop                     apb_map      1
first access after an APB reset alone during a stop: 1    apb_map      1, 3
0 after the stop                                          apb_map      9
first access after an APB reset alone after a stop: 0     apb_map      9
``STOP_REQ`` equal to ``stop_req`` in each of the four    stop         1, 7 (held), 9 (after)
stops and after each
unit bench: ``ID``                                        APB unit     4
unit bench: seven random status levels                    APB unit     1, 7, 9
unit bench: old level on the 2nd edge, either direction   APB unit     1, 2, 6, 7, 9
unit bench: new level in the next read                    APB unit     1, 7, 9
unit bench: first access after an APB reset alone with    APB unit     1, 3, 7
``stop_req`` high, 0x0000_0080
unit bench: first access after a power-on reset of the    APB unit     2, 5, 6, 9
block, 0x0000_000E, then 0x0000_0080                                   (first); 1, 7 (second)
reset simulation: ``ID`` after both power-ons             reset sim    4
========================================================  ===========  =====================================

Each row was seen to fail in the logs of ``make eco2-faults`` (every failed check of a run is printed, not
only the first) and, for the reset simulation, in the run with fault 4's RTL above.

Planted faults
--------------

The nine faults are one patch each on the 2.1 copy in ``tests/eco2_faults``. ``make eco2-faults`` runs
``apb_map`` and ``stop`` in the simulator with ``+period_ns=8.333``, then the APB unit bench, on its own copy
per fault. The copy without a fault passes all three. Every fault is caught by ``apb_map``, so the list of
known misses stays empty.

=====  ============================================  ================================  ==================================================================================
Fault  Planted                                       Failed                            First message
=====  ============================================  ================================  ==================================================================================
0      none                                          none                              every run passes
1      ``STOP_REQ`` stuck at 0                       apb_map, stop, APB unit           second STATUS read after por_n with stop_req high: 0x0000000e, expected STOP_REQ 1
2      first synchronizer stage read in place of q   apb_map, APB unit                 STATUS.STOP_REQ after stop_req rose, read registered on the 2nd clk_apb edge after the change: 0x00000080, expected bit 7 0
3      ``apb_rst_n`` in place of ``apb_por_rst_n``   apb_map, APB unit                 first access after an APB reset alone during a stop: STATUS reads 0x00000010 with stop_req 1
4      old ``ID`` 0x5244_0002                        apb_map, APB unit                 ID: 0x000 reads 0x52440002, expected 0x52440003
5      reset value of the new bit 1                  apb_map, APB unit                 first STATUS read after por_n with stop_req high: 0x0000008e after 2 wait states, expected STOP_REQ 0
6      ``stop_req`` read with no synchronizer        apb_map, APB unit                 as 5
7      synchronized ``stop_ack`` read as bit 7       apb_map, stop, APB unit           as 1
8      a third flop after the synchronizer           apb_map                           as 1
9      ``STOP_REQ`` stuck at 1                       apb_map, stop, APB unit           STATUS.STOP_REQ after power-on: 0x00c reads 0x00000080, expected 0x00000000
=====  ============================================  ================================  ==================================================================================

The unit bench's first messages are "STATUS levels" for faults 1 and 7 (0x0000005c, expected 0x000000dc,
and 0x00000048, expected 0x000000c8), "STOP_REQ on the 2nd edge after stop_req went to 1" for faults 2
and 6, the first access after an APB reset (0x00000000, expected 0x00000080) for fault 3, ``ID`` for fault
4, the first access after the block's power-on (0x0000008e, expected 0x0000000e) for fault 5, and
"STATUS" at the first reads (0x00000080, expected 0) for fault 9.

Fault 3 is the one that needs a stop held across an APB reset. With the APB domain reset on the new bit,
the synchronizer leaves reset with the domain, and the read held across the release is registered one
edge later, when the second flop still holds 0. With ``stop_req`` low the same read passes, so the reset
check needs the stop. The read held across a ``por_n`` release works the same way: with ``apb_presetn``
high the power-on and APB resets of clk_apb leave reset on one edge, so the held read shows the reset
value, which fault 5 changes, and fault 6, which skips the synchronizer, shows the live level there too.

Faults 2, 6 and 8 change the bit's depth only. ``stop`` reads ``STATUS`` 60 ns or more after each change
and misses them by design, and the unit bench's second read comes five edges after the change, so it
misses the third flop. Both edge checks of ``apb_map`` catch them.

The fault script of revision 1.1 now takes ``REVISION`` (``eco1`` by default, ``eco2`` for these), which
gives the fault folder, the design description for the clk_core period, the top-level runs and the unit
benches that fault 0 runs. Revision 1.1's settings are those it had, and ``make eco1-faults`` on them gave
the table of *ECO 1 bench: testbench and model of revision 1.1* again, every fault caught and the same
first messages, in 282 s. With ``REVISION=eco3`` the script stops with "names no revision with planted
faults", and a tenth 2.1 patch that changed only a comment failed ``make eco2-faults FAULTS=10`` as "not
caught". That patch was not kept.

CI
--

``tests/run_all.sh`` gained the 2.1 copy, its model's tests, its APB unit bench, the bench check of the 2.1
configuration and ``make eco2-reset-sim``, and the mutant and coverage steps moved from revision 1.1's
configuration to 2.1's. The changed steps, run once on their own:

========================  ======  ======
Step                      Result  Time
========================  ======  ======
eco2_sources              pass    0 s
eco2_model                pass    1 s
eco2_unit_apb_regs        pass    21 s
signoff_eco2_bench        pass    45 s
signoff_eco2_mutants      pass    232 s (``OPEN``, listed)
signoff_eco2_coverage     pass    51 s
eco2_reset_sim            pass    8 s (synthesis 7.6 s)
========================  ======  ======

The two steps that moved replace 1.1's, so CI grows by the other five, about 75 s. The whole of
``make test`` was not run.

Not run
-------

The whole ``make test``, every sign-off check after ``bench``, ``coverage`` and ``mutants`` of the 2.1
configuration, the remaining unit benches on the 2.1 copy (their modules are unchanged), and anything on
a netlist of revision 2.1 other than the four-state reset simulation, since the ECO stage is not yet in
the flow. The exact 2nd and 3rd edge checks hold in the zero-delay RTL simulation. They were not run on a
netlist with delays.
