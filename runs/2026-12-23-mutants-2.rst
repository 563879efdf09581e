Mutants 2: the four survivors of the control draw
=================================================

The control draw of the mutant check caught 16 of 20 and passes its bar, and its four survivors (92, 100,
104 and 105) had not been worked on. Each was worked out from the RTL, to find an input the specification
allows under which the mutant changes a port or a register read. None was found, so the bench is
unchanged. ``tb/README.rst`` now gives the reason for each under *Mutants that no run shows*. The sign-off's
own checks ran on the branch with the unchanged bench::

    OPEN  mutants      1 of 2 items passed, 552 s
            fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        19 of 19 items passed, 65 s
    PASS  coverage     3 of 3 items passed, 82 s

The mutant check ran with ``--only mutants -j 4`` (9 min 12 s). The twelve runs took 20.2 s of CPU on the
RTL, and coverage is 99.59 % of lines (1,929 of 1,937) and 99.25 % of branches (796 of 802).

========================  =====================  =====================
Draw                      Before                 After (this run)
========================  =====================  =====================
all                       21 of 30               21 of 30
control                   16 of 20 (80 %)        16 of 20 (80 %)
========================  =====================  =====================

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Survivor
     - Attempts
     - Why no port shows it
   * - 92: ``ifft32``'s reset re-time flop never reset
     - The three attempts of mutants 1 against the same flop in ``gauge_diff`` and ``ifft32``
       (``por_n`` in each cycle of a slot, resets while clk_core is stopped, a minimum core reset
       with ``stop_req``), which the sign-off's check runs on this mutant from random states.
     - The inverse pass then never resets, so after a core reset it still holds part of a slot. The
       next input beat carries the slot start, which restarts the beat position, and a slot's output
       depends only on its own beats. The stale beats that leave before the first output start carry
       the CORDIC's reset tag, since the CORDIC takes a tag only at an output start, so the gauge
       stage drops them. The same holds for a random state at power-on.
   * - 100: bit 15 of ``frames_sent + 1`` stuck at 0
     - None.
     - The counter then goes from 32,767 to 0 instead of 32,768. The counters are read-only (a write
       gets PSLVERR) and clear only on ``por_n``, and a frame is sent at most once per record of 4,096
       clk_adc samples at 12.5 ns, so the first difference comes after 1.68 s of simulated time. The
       bench simulates about 470 us per CPU second on the RTL (measured in ``workload``), so one
       such run would take about an hour of CPU, against 20 s for all twelve now and the bench's
       budget of 40 s for all runs together (``seconds`` in ``design.json``), which the mutant check
       repeats for every mutant.
   * - 104: the enable of ``gauge_diff.gauge_select_q`` inverted
     - A probe in a scratch copy of the RTL over all twelve runs: on every kept, valid beat that is not
       a frame's first, the slot tag's G must equal the frame's select.
     - The mutant's select follows the tag of every beat except a frame's first start. The reader
       loads ``frame_gm1`` from ``cfg_gm1`` in the decision that writes the first slot's tag, so every
       slot of a frame carries the first slot's G, and the CORDIC holds a slot's tag over all its
       beats. On the first slot's beat 0 the angle line has just been cleared, so the difference is
       the angle itself under either select. The probe saw 125,240 such beats and no difference, and a
       scratch reader that tags every slot with the live ``cfg_gm1`` makes it fire in
       ``config_change``.
   * - 105: ``seg_reader.clr_wait_low`` never reset
     - The ``por_n`` sweep of ``reset_min``, with a probe that counts the clk_core edges each power-on
       reset sees before its release.
     - While ``por_n`` holds, the clear request and the synchronized acknowledge are 0, so the flop's
       next value is 0, and the two-flop synchronizer gives it at least one clk_core edge in reset.
       The probe saw 130 releases in ``reset_min``, each after clk_core edges. Only in ``shift`` does
       ``por_n`` release with no edge, and there the flop only delays the next ring clear by one
       scan_clk cycle, which no port shows in that mode.

Not run on the branch: the whole sign-off. The release run (run record release 1) made the mutant check
with the release bars on the same bench and drew the same survivors. The probes are not part of
the project. Survivor 92 was not probed beyond the sign-off's own runs of the mutant, and no formal proof
was tried for any of the four.
