Release 3.1: repair of release 3.0 and its layout
=================================================

Release 3.0's RTL (2.2's, and on these points 1.0's too) had four faults that lose or corrupt frames, and its
sign-off configuration took the whole unwrapper out of the RTL comparison. Release 3.1 is 3.0's copy with
the patches in ``fast31/`` (``frames.patch``: reader, unwrapper, APB registers, top; ``capture.patch``:
capture unit, output stage; ``tb.patch``: the bench), laid out once from synthesis with 3.0's level settings
(``make fast31-gds``). Each fault first got a test that fails on 3.0's RTL, then the mend.

Faults and mends
----------------

Records behind an overrun. Once the loss reached the slot decision, the frame in hand took an abort slot
and the next decision entered the ring clear, so records whose markers were already in the ring never
opened a frame. The reader now searches the samples up to the write pointer before the clear (scan slots,
96 samples a slot, data not sent), and each marker found opens a frame whose first slot aborts with
``K`` = 0. The clear waits for the last search slot's answer.

Core reset after a decision. The reader consumes the prime flag, the missed-pulse timer and the
configuration's change flag when it decides a frame's first slot; the unwrapper moved the history only when
that slot's tag arrived, about 350 cycles later, and a core reset in between lost the frame. The unwrapper now
keeps the decided frames (at most two, asserted) on the power-on reset, and in the first reset cycle counts
every cut frame once (started, aborted, primed where not yet counted) and enters the decided ones into the
history with ``K`` = 0. The same code stops a frame whose abort the reader had already counted from being
counted again as cut; that case was read in the code and has no run of its own.

Load on the decision edge. The change flag cleared on a take registered one cycle late, so a load on the
decision edge was cleared by the take of the old values. The flag now clears on the take of the same edge,
where a set wins. The reader's prime flag had the same race with a loss seen in the restart window and takes
the same rule.

Domain resets into power-on registers. In the capture unit, ``running``, ``in_record``, ``pin_marker`` and
the pin registers were cleared asynchronously by the ADC reset and decided the write of ``wr_ptr``,
``fb_wr_en``, ``fb_wr_addr`` and ``fb_wr_data``, all on the power-on reset. In the output stage, ``armed``,
``started``, ``closing``, ``in_flight``, ``spare_count`` and ``axis_tvalid`` fed the read pointer, the word
counter and the port registers. Each unit now takes its domain reset in one flop (``running``, ``armed``)
sampled at its clock edge and clears the rest synchronously from it, and the output buffer's read-data
register moves to the output power-on reset.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Test
     - Release 3.0's RTL with the 3.1 bench
     - Release 3.1
   * - ``+test=early_marker +repair=overrun_records``
     - ``FRAMES_STARTED counts 9 frame starts for 11 accepted markers``; ``FRAMES_ABORTED reads 7, expected 9``
     - BENCH PASS
   * - ``+test=reset_alone +repair=reset_after_decision`` (cuts 1 to 245 cycles after the decision)
     - ``FRAMES_ABORTED 0, expected 1`` at every cut; the next frame at twice the steady rate (2416 for
       1208)
     - BENCH PASS
   * - ``+test=config_change +repair=apply_on_decision``
     - ``the first frame with the new configuration (record 9) did not prime``
     - BENCH PASS
   * - ``make fast31-reset-race`` (166 points a unit, reset 0 to 400 ps before a pointer edge, 20 ps a cell)
     - capture 92 points fail (pointer over an unwritten sample, mixed ``wr_ptr``, Gray jump); output 42
       (mixed word counter and read pointer)
     - 0 of 166 in each unit

``make fast31-repair-tests-old`` and ``make fast31-reset-race-old`` pass only when 3.0 fails for those
reasons. The twelve locked runs pass on the 3.1 copy unchanged. With the three repair runs joined to them,
the sign-off's runs took 37 to 47 s in Verilator, depending on the machine's load, against the 40 s above
which the sign-off warns that gatesim and mutants slow down.

Equivalence waiver
------------------

Runs of the rtl check without the ``[[retimed]]`` entry showed that nothing is merged: the comparison reads
each one-bit array ``pipe_*[1:9]`` of the unwrapper's event pipeline as a vector with stage ``k`` at bit
``9 - k`` and so pairs the wrong stages, and 73 registers and 126 state-bank macro inputs behind them then
differ. With only the five arrays listed, the rtl check passed on the netlists of 1.0, 2.2, 3.0 and 3.1 (1.1,
2.0 and 2.1 not run). ``make fast31-equivalence`` and ``make fast-equivalence-final`` prove the routed
netlists against the RTL in about 10 s, and their planted inverted address bit fails at
``A_ADDR[3]`` of state bank 0.

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Layout
     - Setup / hold, flow's extraction (ns)
     - Sign-off ``--only slack`` (ns)
     - SRAM capture offsets and read slack (flow)
   * - 1: reader, unwrapper and APB patches only
     - +0.046 / +0.101
     - +0.061 / +0.087
     - frame buffer 0.296 to 0.335 (+0.045, +0.053)
   * - 2: every patch (final, DEF ``263298959ec5``)
     - +0.021 / +0.100
     - +0.006 / +0.078
     - frame buffer 0.332 to 0.346 (+0.062, +0.019), state banks 0.263 to 0.285

Layout 2 is the repair's only layout with the capture and output patches, and the worst setup path is again
a frame-buffer read (``u_frame_buffer.u_bank1.u_macro/B_DOUT[15]`` to ``rd_data[15]``). As in release 3.0,
that read's slack follows its capture offset, which the specification holds to 0.35 ns, so the margin is met
and thin; no setting of 3.0's level file was changed for it, since 3.0 must rebuild byte for byte. Synthesis
gave 37,376 cells (3.0: 37,029), placement starts at 71.0%, and the clock report (0 failures at three
corners) gives clk_core skew 0.384 ns with SRAM pins, insertion 1.605 ns and SRAM offsets 0.206 to 0.344
ns. The own checks (floorplan, pins, 46 spare groups, scan shift, reset simulation, strict antenna deck)
ended with status 0. The picture is ``fast31-layout.png``.

Mutants
-------

A draw on 3.1 before the repair runs joined the signed-off bench caught 19 of 30 (control 15 of 20). Three
survivors were in the new logic: the condition of ``base_started``'s clear (103), the first term of
``scan_pending`` (104) and the overrun term of the capture unit's ``record_sample`` (21). Each was applied by
hand to a copy and passed every run, so ``overrun_records`` got a second part, a ring search after an overrun
with records of several lengths behind it. It catches all three (21: 15 frame starts for 10 markers, since
the writer fills the freed room; 103: the killed frame takes the pending prime; 104: the search stops after
the long record's first slot). The same draw then caught 20 of 30 (control 17 of 20), with coverage at
99.63% of lines and 99.35% of branches. The ten survivors are 2.2's.

Not run
-------

The prime flag's race with a loss in the restart window has no run of its own. The reset race check uses one
delay per cell, not the layout's.
