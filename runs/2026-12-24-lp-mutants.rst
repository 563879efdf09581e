Low-power mutants: the survivors of the draw on the 2.2 RTL
===========================================================

The sign-off's mutant check on the 2.2 RTL (the ``--only lock,design,bench,mutants,coverage`` run of the
working build, ``build/lp/so_rtl``) caught 20 of 30 in the full draw, where 26 are needed, and 16 of 20 in
the control draw (two more set aside by its rule). Revision 2.1's draw caught 21 of 30 and 16 of 20. The
seed is the same, but the gated RTL has other expressions, so the draw lands elsewhere and the numbers
differ. We traced every survivor from the RTL and matched it with 2.1's draw by its change.

Nine of the ten full-draw survivors are 2.1's survivors under new numbers. For each, the 2.2 patch leaves
the mutated logic as it was, or only moves it behind a gate that keeps the register's own enable, so the
traces of mutants 1 and mutants 2 still hold. The tenth, 4, lands in logic that 2.2 adds: the term of the
state bank's read-data gate that opens it on the first edge after reset. Of the three 2.2 mutants drawn
in new logic, 9 and 24 are caught. The control survivors are 2.1's 92, 100 and 105 under new numbers, and
105, which is 4 on the other bank.

.. list-table::
   :header-rows: 1
   :widths: 8 8 26 46 12

   * - 2.2
     - 2.1
     - Line
     - Why no port shows it
     - Port
   * - 3
     - 3
     - ``seg_reader.sv:630``, ``core_running`` never reset
     - It delays the ADC domain's release by up to 75 ns, and the specification bounds that release from
       below only.
     - no
   * - 4
     - new
     - ``ram_1p_512x64.sv:54``, ``~settled`` dropped on bank 1
     - The read-data register keeps 0 after a reset, where 2.1 takes the macro's held output, until the
       bank's next read. Every valid channel's state comes from a read of its own bank, so only
       ``ch_rate`` on beats without ``ch_valid`` differs, and the output writer takes ``ch_rate`` only
       with ``ch_valid``.
     - no
   * - 10
     - 9
     - ``rivulet_pkg.sv:39``, negative clamp of the W8^2 negation
     - Equivalent: a negated 16-bit word never reaches the bound (SAT proof and all 65,536 inputs).
     - no
   * - 13, 18
     - 13, 17
     - ``fft_pass8.sv:79`` ``delay_a``, ``frame_buffer.sv:64`` ``rd_bank_pipe``, never reset
     - Ungated shift registers that flush during every core reset of at least 17 edges.
     - no
   * - 15
     - 14
     - ``gauge_diff.sv:117``, ``!tag_abort`` stuck at 1 in ``last_q``
     - The reader never tags one slot both last and abort.
     - no
   * - 19
     - 18
     - ``cordic.sv:247``, slot tag gate enable inverted
     - The tag changes early only on beats 28 to 31 of a slot, which the keep rule drops.
     - no
   * - 23, 94
     - 22, 92
     - ``reset_retime.sv:11`` of ``gauge_diff`` and ``ifft32``, never reset
     - ``gauge_diff`` rewrites every register (its new gates open on the same loads) before use, and the
       stale beats of ``ifft32`` carry the CORDIC's reset tag, so the gauge stage drops them.
     - no
   * - 25
     - 23
     - ``rivulet_das.sv:560``, pin A of the chain 6 scan-out AND gate
     - Equivalent: pin B is tied to 0.
     - no
   * - 26
     - 24
     - ``reset_mux.sv:9``, test-mode reset of ``fft_pass16``
     - Matters only in test mode, where every SRAM is disabled and the transpose marks no data valid before
       a frame starts.
     - no
   * - 105
     - new
     - ``ram_1p_512x64.sv:54``, ``~settled`` dropped on bank 0
     - As 4.
     - no
   * - 106
     - 100
     - ``apb_regs.sv:284``, bit 15 of the ``FRAMES_SENT`` increment stuck at 0
     - It does show: ``FRAMES_SENT`` reads 0 after 32,768 sent frames, where the counter must wrap at
       2\ :sup:`16`. That takes 1.68 s of traffic, far beyond a bench run.
     - yes
   * - 111
     - 105
     - ``gauge_diff.sv:152``, enable of ``gauge_select_q`` inverted
     - The select follows every beat's tag, and every slot of a frame carries the first slot's G.
     - no

Survivors 4 and 105 were run on a copy of the 2.2 sources with the gate's enable cut to ``read_taken`` in
the wrapper, which is both mutants at once. The lockstep harness (``tests/lp_lockstep/run.sh``, in
``mismatch`` mode) ran every bench run on it. Every run printed ``BENCH PASS``, and the lockstep failed in
11 of 12, the test mode run aside, where the gate is open::

    test=reset_alone   84 banks, 1944 flops, 14837137 compares, 131895 mismatches; first:
                       u_unwrapper.g_bank[0].u_state.rdata: 2.2 0000000000000000, 2.1 xxxxxxxxxxxxxxxx
    test=test_mode     84 banks, 1944 flops, 110880 compares, 0 mismatches

The script's own bench column read FAIL for the failing runs, because the simulator's ``Time:`` line after
``LOCKSTEP FAIL`` follows ``BENCH PASS`` in the log. A copy of the harness that prints every mismatch, run
on ``reset_alone``, saw differences only in the state path (read data, ``state_read``, stages A to D) and
the unwrapper's output register. Of the latter's 12,561 differing edges, every one differs in ``ch_rate``
alone and has ``ch_valid`` low in both copies. After a core reset, 2.1's register holds the bank's last
word (``00000562000af756``, say) where the mutant holds 0. So the lockstep catches these two survivors in
every run but ``test_mode``, and the sign-off's check, which runs the bench alone, cannot.

For 106, ``make lp-survivors`` reads every 16-bit status counter over APB on the 2.2 copy of the APB
register block, across bit 15 and the wrap (``tests/lp_survivors``). It passes with 60 checks on the 2.2
copy and on 2.1's. ``make lp-survivors-fault`` applies the survivor's change as a patch and fails::

    FAIL FRAMES_SENT after 32768 frames: read 0x00000000, expected 0x00008000
    FAIL FRAMES_SENT after 65535 frames: read 0x00007fff, expected 0x0000ffff
    58 passed, 2 failed

The case drives the block's event inputs, not the chip's ports, so the sign-off's draw, which runs only
the locked bench, still counts 106 as a survivor. Not run: the sign-off's mutant check again (the draw
and the bench are unchanged), and no mutant other than 4, 105 and 106 was simulated here. The other
survivors rest on the traces of mutants 1 and mutants 2 and on a reading of the 2.2 patch.
