ECO 1 bench: testbench and model of revision 1.1
================================================

Branch ``eco-tb``. The model, the benches and the outlier case of revision 1.1 were written as
``eco/model.patch``, ``eco/tb.patch`` and new files in ``tests/cases``, and checked on the patched copy
made by ``make eco-sources`` (``eco/rtl.patch`` first).

What was run
------------

* ``python3 -m pytest build/eco1/src/model``: 40 passed. Four planted faults in a copy of the patched
  model (``>=`` for the threshold, ``<=`` for the limit, one shift less, a default limit of 4) each
  failed 2 to 7 tests.
* ``python3 tests/cases/make_outlier_case.py --check``: all files match. With the factor 16 setting
  lowered to limit 14 it stops with "longest outlier run is 14", and with the APB reset moved after
  frame 23 it stops because a lost working copy would no longer show.
* The twelve runs of the patched bench on the patched RTL, in Verilator: all pass.
* The unchanged 1.0 bench on the patched RTL, every error shown: ``stop``, ``config_change``,
  ``backpressure``, ``short_stop``, ``early_marker`` and ``saturation`` pass; the others fail only on
  ``ID`` (4, 5, 27, 1 and 1 messages in ``workload``, ``reset_alone``, ``reset_min``, ``test_mode`` and
  ``adc_faults``, the 26 of ``reset_min`` from the reads right after its minimum APB resets) and, in
  ``apb_map``, on ``ID`` and the missing PSLVERR at 0x02C. No frame word differs, so the 1.0 runs with
  their ``CONFIG`` writes pass on the patched block.
* The APB unit bench and the gauge and unwrapper unit bench on the patched sources: 950 and 182,320
  checks passed, 0 failed.
* ``signoff run signoff/rivulet_das-eco1.toml --only lock,design,bench --out build/signoff_eco_bench``:
  PASS, 19 of 19 bench items, 24.8 s of RTL simulation for the twelve runs (budget 40 s).
* ``--only mutants -j 4 --out build/signoff_eco_mutants``: FAIL on the bar of the full draw, 21 of 30
  caught (1 proved equivalent) and 16 of 20 in the control draw, the figures of release 1.0. The one
  mutant drawn in the new logic (the frame start enable of the unwrapper's setting latch) is caught by
  ``config_change``. The survivors are those of release 1.0's draw: 3, 9, 13, 14, 17, 18, 22, 23 and 24,
  and 92, 100, 105 and 106 in the control draw.
* ``--only coverage --out build/signoff_eco_coverage``: PASS, 99.54 % of lines (1,956 of 1,965) and
  99.14 % of branches (811 of 818). The factor 8 case of the unwrapper was then the only new branch not
  reached, so the schedule's limit 8 setting became factor 8 with limit 8 (0x0802). With it the bench
  check passed again (19 of 19, 33.6 s of RTL simulation on a busier machine, still within 40 s) and
  coverage reached 99.59 % of lines (1,957 of 1,965) and 99.27 % of branches (812 of 818), with no line
  of the unwrapper left. The mutant check ran before that change and was not repeated.
* ``signoff run signoff/rivulet_das.toml --only lock,design,bench --out build/signoff_base_bench``:
  PASS, 19 of 19, 22.5 s of RTL simulation: the base is unchanged.

Changed expectation lines
-------------------------

Top-level bench (``tb/rivulet_das_tb.sv``)::

   -  localparam logic [31:0] ID_VALUE = 32'h5244_0001;
   +  localparam logic [31:0] ID_VALUE = 32'h5244_0002;
   -      unmapped = '{12'h02C, 12'h030, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
   +      unmapped = '{12'h034, 12'h030, 12'h0FC, 12'h100, 12'h800, 12'hFFC};

APB unit bench (``tests/unit/apb_regs_tb.sv``)::

   -    read_reg(12'h000, 32'h5244_0001, 1'b0, "ID");
   -    read_reg(12'h000, 32'h5244_0001, 1'b0, "ID after writes");
   (both now 32'h5244_0002)
   -  logic [11:0] unmapped [8] = '{12'h02C, 12'h030, ...
   +  logic [11:0] unmapped [8] = '{12'h034, 12'h030, ...
   -    check(dut.held_config == 11'h3A5, "held copy unchanged mid-transfer");
   +    check(dut.held_config == {4'd3, 2'd1, 11'h3A5}, "held copy unchanged mid-transfer");

The unit bench's 0x02C PSLVERR entry and its held-copy word were moved by the revision as well (the held
copy now carries ``OUTLIER``), and the bench fails on the patched RTL without these two changes.

Four-state reset simulation (``tests/reset/reset_tb.sv``)::

   -  localparam logic [31:0] ID_VALUE = 32'h5244_0001;
   +  localparam logic [31:0] ID_VALUE = 32'h5244_0002;

Other changed lines of the top-level bench are no checks: the ADC sample and gauge look-ups go through
the outlier case, the reference unwrapper's rule and its calls take the frame's setting, the
``config_change`` run goes on with its second part, and its watchdog grows from 750 us to 2.3 ms.

Planted faults
--------------

A scratch copy of the patched RTL (under the build folder, not in the repository) took a fault number
from a plusarg, and the bench ran ``config_change`` and ``apb_map`` under each. This was done with the
schedule before the change to 0x0802. The next section repeats them on the committed schedule.

=====  ===============================================  ==============  ====================================================
Fault  Planted                                          Failed          First message
=====  ===============================================  ==============  ====================================================
0      none                                             none            both pass
1, 2   APB register RUN_LIMIT bit 2, bit 3 tied to 0    both            apb_map: OUTLIER reads 0x00000b03 (0x00000202),
                                                                        config_change: frame of pulse 17 (14), word 187 (38)
3, 4   held copy bit 2, bit 3                           config_change   frame of pulse 17, word 187; pulse 14, word 38
5, 6   working copy bit 2, bit 3                        config_change   as 3 and 4
7      an OUTLIER-only transfer primes                  config_change   frame of pulse 12: primed count says 1, expected 0
8      OUTLIER not reset (APB reset or power-on)        both            OUTLIER after writes elsewhere reads 0x00000000
9      RUN_LIMIT written under strobe 0                 apb_map         OUTLIER after a write with strobes 0001
10,11  slot tag bit 8, bit 9 on the first slot          config_change   as 3 and 4
12,13  gauge stage RUN_LIMIT bit 2, bit 3               config_change   as 3 and 4
14     gauge stage FACTOR bit 1                         config_change   frame of pulse 19, word 104
15,16  unwrapper RUN_LIMIT bit 2, bit 3                 config_change   as 3 and 4
17     factor cases 0 and 3 swapped                     config_change   frame of pulse 12, word 38
18     factor cases 1 and 2 swapped                     config_change   frame of pulse 5, word 287
19     setting taken one frame late                     config_change   frame of pulse 12, word 38
=====  ===============================================  ==============  ====================================================

The gauge and unwrapper unit bench, on the same scratch gauge stage and unwrapper, failed under faults
12 to 19. The APB unit bench was not run on the scratch RTL.

Planted faults on the committed schedule
----------------------------------------

The nineteen faults of the table above are now committed as one patch each on the patched copy, and
``make eco1-faults`` runs them on the committed bench and schedule. Each fault gets its own copy of the
patched sources under the build folder. ``config_change`` and ``apb_map`` run in the simulator with
``+period_ns=8.333`` as the sign-off adds it, then the APB unit bench runs for a fault in the register
block and the gauge and unwrapper unit bench for one in the gauge stage or the unwrapper. The copy
without a fault runs all four. This table replaces the older one, and with it the weakness that its
schedule was one change older than the committed one (limit 8 with factor 4, 0x0801, where the case now
has factor 8 with limit 8, 0x0802). Every fault is caught by at least one top-level run, and by its
module's unit bench where there is one (the segment reader has none), so the list of known misses stays
empty.

=====  ==========================================  ================================  ====================================================================================
Fault  Planted                                     Failed                            First message
=====  ==========================================  ================================  ====================================================================================
0      none                                        none                              every run passes, both unit benches included
1      APB register RUN_LIMIT bit 2 tied to 0      config_change, apb_map, APB unit  frame of pulse 17, word 187 is 0x14b8044c, expected 0xfff6044c
2      APB register RUN_LIMIT bit 3 tied to 0      config_change, apb_map, APB unit  frame of pulse 14, word 87 is 0x9eaaf866, expected 0xffeaf866
3      held copy RUN_LIMIT bit 2 tied to 0         config_change, APB unit           as 1
4      held copy RUN_LIMIT bit 3 tied to 0         config_change, APB unit           as 2
5      working copy RUN_LIMIT bit 2 tied to 0      config_change, APB unit           as 1
6      working copy RUN_LIMIT bit 3 tied to 0      config_change, APB unit           as 2
7      an OUTLIER-only transfer primes             config_change, APB unit           frame of pulse 12: primed count says 1, expected 0
8      OUTLIER not reset (APB reset or power-on)   config_change, apb_map, APB unit  frame of pulse 5, word 275 is 0x534261ec, expected 0x00000000
9      RUN_LIMIT written under strobe 0            apb_map, APB unit                 OUTLIER after a write with strobes 0001: 0x02c reads 0x00000002, expected 0x00000302
10     slot tag bit 8 tied to 0 on the first slot  config_change                     as 1
11     slot tag bit 9 tied to 0 on the first slot  config_change                     as 2
12     gauge stage RUN_LIMIT bit 2 tied to 0       config_change, gauge unit         as 1
13     gauge stage RUN_LIMIT bit 3 tied to 0       config_change, gauge unit         as 2
14     gauge stage FACTOR bit 1 tied to 0          config_change, gauge unit         frame of pulse 14, word 38 is 0xdaecdd8e, expected 0x1276111a
15     unwrapper RUN_LIMIT bit 2 tied to 0         config_change, gauge unit         as 1
16     unwrapper RUN_LIMIT bit 3 tied to 0         config_change, gauge unit         as 2
17     factor cases 0 and 3 swapped                config_change, gauge unit         frame of pulse 12, word 38 is 0x12801144, expected 0x00000000
18     factor cases 1 and 2 swapped                config_change, gauge unit         frame of pulse 5, word 287 is 0x032a31a4, expected 0x032a0000
19     setting taken one frame late                config_change, gauge unit         as 17
=====  ==========================================  ================================  ====================================================================================

The outlier case starts at pulse 11 of ``config_change``, so its settings 0x100, 0x802, 0x401 and 0xF03
reach pulses 12, 14, 17 and 19. A tied RUN_LIMIT bit 3 now first shows at pulse 14, where limit 8 becomes
0, and a tied bit 2 at pulse 17, where limit 4 becomes 0. On the older schedule fault 14 waited for the
factor 16 setting at pulse 19. It now fails at pulse 14, because factor 8 becomes factor 2 with FACTOR bit
1 at 0. Faults 8 and 18 fail in the first part of the run, at pulse 5, since both change the rule of the
reset setting. In ``apb_map`` fault 1 reads 0x00000b03 after a write of ones, fault 2 reads 0x00000202
after a write with strobes 0010, and fault 8 reads 0x00000x0X after writes elsewhere. The simulator runs
in four states, so the unreset register reads as unknown bits. The same fault built in Verilator reads
0x00000000 there, as in the older table, and its ``config_change`` fails first on the same word of pulse 5.

The unit benches' first messages:

======  ==========  =========================================================
Fault   Unit bench  First message
======  ==========  =========================================================
1       APB         OUTLIER mask: read 0x00000b03, expected 0x00000f03
2       APB         OUTLIER mask: read 0x00000703, expected 0x00000f03
3, 5    APB         working outlier setting 2 0 after an APPLY, expected 2 4
4, 6    APB         working outlier setting 3 0 after an APPLY, expected 3 8
7       APB         an OUTLIER transfer alone leaves cfg_changed low
8       APB         OUTLIER reset: read 0x00000000, expected 0x00000301
9       APB         OUTLIER byte 0 only: read 0x00000502, expected 0x00000f02
12, 15  gauge       rate 36385: channel 61 rate 53d9, expected 61 0b5a
13, 16  gauge       rate 33261: channel 9 rate b7d2, expected 9 008f
14      gauge       rate 33258: channel 6 rate 01b2, expected 6 02c2
17      gauge       rate 32241: channel 13 rate f62b, expected 13 f44d
18      gauge       rate 1163: channel 139 rate ca51, expected 139 0000
19      gauge       rate 32236: channel 8 rate 0922, expected 8 07e6
======  ==========  =========================================================

The whole set took 333 s of wall time (626 s of CPU) on four threads, and 278 s in an earlier run of the
same faults. Building and running the APB unit bench takes 21 to 28 s for each of faults 0 to 9, the gauge
and unwrapper unit bench 6 to 9 s, and the two top-level runs 1 to 2 s together, so about nine tenths of the
time goes to the unit benches. The script was seen to fail on a patch that changes only a comment ("not caught",
exit status 1), on a known miss listed for a fault that is caught, on a simulator command that runs nothing
(fault 0 fails and the script stops) and with no simulator command given.

Not run
-------

The four-state reset simulation of the patched copy (its netlist was synthesized, 9.6 s, but the
simulation was not run), the remaining unit benches on the patched copy, and every check after ``bench``,
``mutants`` and ``coverage`` of the ECO configuration.
