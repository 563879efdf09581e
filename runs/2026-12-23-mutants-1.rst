Mutants 1: better tests against the nine survivors of the full draw
===================================================================

The mutant check's full draw caught 21 of 30 at sign-off 4 (``aa44b6b``), where 26 are needed, and the
control draw 16 of 20. Every survivor got tests worked out from its mechanism in the RTL. The bench gained
three runs for them (``saturation``, ``reset_phase`` and ``reset_apply``), and the T3 check of a cut frame's
report in ``workload`` and ``reset_alone``. The sign-off allows twelve runs, so ``reset_phase`` and
``reset_apply`` then became the second parts of ``reset_min`` and ``reset_alone`` (``c9b1ffa``), with every
stimulus and check kept and the same failures under planted bugs. Each test was run against the sign-off's mutated netlist of that
draw, rebuilt with the new bench, with every run and each survivor, from zeros, ones and random starts. Then
the sign-off's own mutant check ran once on the merged bench at ``92803b0``, with
``--only mutants -j 8`` (5 min 36 s)::

    OPEN  mutants      1 of 2 items passed, 335 s
            fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)

========================  =====================  =====================
Draw                      Before (sign-off 4)    After (this run)
========================  =====================  =====================
all                       21 of 30               21 of 30
control                   16 of 20               16 of 20
========================  =====================  =====================

The draw and its seed are the same: the new RTL port that the T3 fix added (below) moved no drawn
expression. No survivor was caught. The table gives each survivor's mechanism and the attempts.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Survivor
     - Attempts
     - Why no port shows it
   * - 9, the negative clamp constant of ``saturate16`` in the 8-point pass's W8^2 negation
     - The ``saturation`` run: an overdriven ADC (a 3,000 LSB tone at bin 24.05 over a 600 LSB carrier,
       clipped to 12 bits) that reaches the five other clamps of the pass in every record, checked word
       for word against the model. Planted faults in each of those five clamps fail the run.
     - Equivalent. The clamp's input is the negated real part of a 16-bit word, -32,767 to +32,768, so
       its negative bound is never selected. A SAT proof of the mutated cone against the original, and a
       simulation of all 65,536 inputs, find no difference. The sign-off's proof stopped at its limit of
       eight time frames, so the check counts it as a survivor.
   * - 13, 17: ``fft_pass8.delay_a`` and ``frame_buffer.rd_bank_pipe`` never reset
     - ``reset_phase`` (now the second part of ``reset_min``): (a) ``por_n`` in each of the 128 cycles of a slot, (b) a core reset written while the
       stop handshake holds clk_core stopped, and ``por_n`` with clk_core stopped, (c) a minimum
       ``CTRL.CORE_RST`` with ``stop_req`` raised in it and an APPLY in the next access.
     - Shift registers on the free-running clk_core. During any core reset their inputs are constant,
       so they flush in 4 and 2 edges, and every core reset lasts at least 17 edges.
   * - 22, 92: the reset re-time flops of ``gauge_diff`` and ``ifft32`` never reset
     - The same three attempts.
     - Every register of ``gauge_diff`` is written at the next frame's first slot start before use.
       In ``ifft32`` the stale beats that leave before the first slot tag is taken carry the CORDIC's
       reset tag, so the gauge stage drops them.
   * - 3: ``seg_reader.core_running`` never reset
     - The same three attempts, with ``stop_ack`` timed to the edge after each release.
     - It only delays the ADC domain's release by up to 75 ns. The specification bounds that release
       from below only (at least 16 clk_adc edges after the core release), so no check that follows the
       specification can fail on it.
   * - 14: ``gauge_diff`` ``!tag_abort`` stuck at 1 (a slot tagged both last and abort)
     - ``reset_apply``'s (now ``reset_alone``'s second part) capture losses just after segment 41 of a record is read, once by
       ``CTRL.ADC_RST`` and once by a clk_adc stop, and a 16 us core stop from the same point;
       ``short_stop``'s early marker on the last slot.
     - The reader sets LAST only on a slot that reads a segment and ABORT only on one that does not, and
       an early marker clears LAST as it sets ABORT. Every later unit copies the tag whole.
   * - 18: the CORDIC's slot tag gate enable inverted
     - None. A probe over all runs saw every differing beat at indices 28 to 31 of a slot.
     - The tag changes only at a slot start, and with the CORDIC's 18-cycle latency only the previous
       slot's beats 28 to 31 carry the new tag. The keep rule drops those beats in every segment, and
       frame events read the tag only on the start beat.
   * - 23: the scan-out gate of chain 6, pin A stuck at 1
     - None.
     - Equivalent. The gate's B input is tied to 0 in the RTL, so its output is 0 whatever A is. The
       sign-off's proof cuts cell instances out, so it cannot see this.
   * - 24: the test-mode reset input of ``fft_pass16`` stuck at 1
     - None.
     - It matters only in test mode, where every SRAM is disabled and the transpose marks data valid
       only under the reader's tag, which stays 0 until a frame starts. The pass's own state is rewritten
       every slot.

The T3 check found a real fault on the way. ``FRAMES_ABORTED`` did not count a frame cut by a core reset,
which the register description requires, so ``workload``, ``reset_alone`` and ``reset_apply`` failed on the
RTL at ``6c1d082``. Commit ``9465381`` adds the unwrapper's cut report to the counter, and all fourteen runs
then passed from ones and from zeros.

Not run: the mutant check at a release (``--release``), where benches outside ``design.json`` do not count.
The remaining control-draw survivors (92, 100, 104, 105) were not worked on, since that draw passes.
