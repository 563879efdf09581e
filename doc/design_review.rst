=========================
Rivulet-DAS design review
=========================

Before design work the plan was checked against the requirements by working concrete cases through it and
recomputing its budgets. Each row below is a fault that such a case showed, with its severity, the fix now
in the specification or the reason for none, and the test or run that covers it. Rows R1 to R21 come from
the first review of the plan, and rows S1 to S5 from a second reading of the same plan. Rows T1 to T3 are
faults in the plan's rules that simulation of the RTL showed later. A later change to the architecture gets
the same review and its rows are added here. Rows E1 to E11 belong to revision 1.1, the programmable outlier
rule made as an ECO on release 1.0: E1 to E4 were found while the change was planned, and E5 to E11 by a
reading of the requirements and the revised specification alone, before the RTL patch was written. Rows C1
to C6 belong to the compact derivative (release 2.0), from one reading of its plan before its layout.
Rows M1 to M5 belong to revision 2.1, the metal-only ECO on release 2.0, from one reading of its plan
before the ECO stage was written. Run record ECO 2 gives the runs of the checks that they name. Rows P1 to
P5 belong to release 2.2, the low-power layout of revision 2.1, from one reading of its plan before the RTL
patch was written. Rows L1 to L7 also belong to release 2.2, from a reading of its first routed layout,
checks and make rules before its whole sign-off, and row L8 from the first attempt at that sign-off. Rows S1
to S8 belong to release 3.0, the 140 MHz speed grade of 2.2, from one reading of its plan before the RTL and
flow work, and row S9 from the first attempt at its recorded sign-off. Rows F1 to F7 belong to release 3.1, the repair of release 3.0:
F1 to F5 are faults of the delivered RTL and sign-off configuration that simulation from the ports and a
reading of the configuration showed, and F6 and F7 came up while the repair's documents and tests were
written. Row F8 belongs to release 3.2, the repair of the output port in release 3.1.

Tests are named by their script, or by the top-level bench run (``+test=NAME``). A case that no existing test
reaches is marked "not yet covered".

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 28 24

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1 overlap-save gave 1,036 channels
     - Keeping outputs 4 to 27 of every segment after the first gives 28 + 42 x 24 = 1,036 channels.
       Channels 1,024 to 1,035 then land on the state of channels 0 to 11, and a frame has 518 words.
     - serious
     - The last segment keeps outputs 4 to 15 only.
     - ``model/test_model.py`` (1,024 channels and 512 words a frame, every channel kept once). The
       unwrapper's channel-order assertion in ``tests/unit/run_gauge_unwrap.sh``. ``+test=workload``
       (512 words in every frame).
   * - R2 keep rule and band order failed at SEG = 64 and 256
     - With symmetric discards, 21 segments at SEG = 256 reach channel 1,015 only. At 16 x 16 each
       first-pass output holds four band bins, which a one-word hold cannot order.
     - serious
     - The first segment keeps its leading outputs and the last stops at channel 1,023 at every SEG. A
       three-word reorder is used at 256, in the model only, since the RTL is built at 128.
     - ``model/test_model.py`` at SEG = 64, 128 and 256. The RTL unit benches at 128.
   * - R3 bench figures were not visible at the ports
     - Frame cycles and the output latency were defined on internal events, so a bench that sees only
       the ports could not give either figure.
     - serious
     - The reader counts frame cycles into ``FRAME_CYCLES``, read over APB and printed as
       ``FIGURE frame_cycles``. The output latency is measured by a testbench of the output path at
       random clock phases, and its goal left the limits.
     - ``tests/unit/run_out_path.sh`` for the latency, ``+test=workload`` for
       ``FIGURE frame_cycles``.
   * - R4 priming after an abort or a core reset lost a second frame
     - After a clk_adc stop the next frame primed and sent 0x8000 in every channel. The acceptance run
       then lost eight frames where four may be lost.
     - serious
     - A channel that the aborted frame did not reach takes the two-pulse difference, and priming
       happens only after power-on, a change of ``k_c`` or ``G``, two missed pulses or lost capture
       during a clk_core stop. The ages come from the frame history (S2).
     - ``tests/unit/run_gauge_unwrap.sh`` (aborted frames and two-pulse differences against the model),
       ``+test=workload`` (frames after every stop and reset), ``+test=adc_faults``.
   * - R5 configuration taken at frame start reached the previous frame's tail
     - The next frame's first segment enters while segments 41 and 42 of the previous frame are still in
       the chain, so a new ``k_c`` or ``G`` would reach up to 36 of its channels.
     - serious
     - ``k_c``, ``G`` and the prime flag travel with each slot in the segment tag.
     - ``tests/unit/run_transpose.sh``, ``run_fft_pass8.sh`` and ``run_band_select.sh`` (tag with each
       slot), ``tests/unit/run_ring.sh`` (a new configuration primes the next frame), ``+test=config_change``
       (both frames around each change).
   * - R6 an aborted frame's end could not reach clk_out
     - The buffer holds data only and 0x80008000 also fills primed frames, so after an abort
       ``axis_tlast`` would drift into the next frame.
     - serious
     - Every frame is 512 words and ``axis_tlast`` is placed by count. Aborted frames are padded with
       0x80008000, and a packet cut by an output reset is closed by one 0x80008000 word with
       ``axis_tlast``.
     - ``tests/unit/run_out_path.sh`` (aborted and odd-length frames, output reset in mid-packet),
       ``+test=workload``, ``+test=backpressure``.
   * - R7 ring read pointer jumped by 96
     - A segment frees 96 samples at once, which changes four Gray bits in one step. The ADC side could
       take any value between and see a false overrun or miss a real one.
     - minor
     - The core moves the published pointer one step per cycle.
     - The ``read_pointer_one_step`` assertion of ``seg_reader``, active in ``tests/unit/run_ring.sh``
       and every top-level run. ``+test=stop`` fills the ring near full and to overrun after a clk_core
       stop.
   * - R8 lossless clk_core stop was overstated
     - With the drain included the ring allows about 8 us, not 9.
     - minor
     - The specification derives the bound from the designed drain of 3 slots, which covers the chain's
       337 cycles, and gives 3.43 us (section Stop and restart).
     - ``tests/unit/run_ring.sh`` and ``+test=stop`` (a stop at the bound without loss, and one beyond
       it that aborts cleanly).
   * - R9 short clk_adc stops went undetected
     - A 20-cycle stop escaped the 32-cycle monitor, shifted the rest of the record and spoiled two
       frames.
     - serious
     - An 8-cycle monitor window, and a marker inside an open record aborts it. Stops below the window
       are listed in the specification, section Clock monitors.
     - ``tests/unit/run_rst_clk_ctrl.sh`` (loss detected within 12 clk_core edges, at random phases),
       ``+test=adc_faults`` (100 ns stops at random phases).
   * - R10 an ADC reset during the drain discarded a complete frame
     - Frame N's last segment is read up to 1.7 us into record N + 1, so an ADC reset there aborted N as
       well as N + 1.
     - serious
     - The core finishes every frame whose samples are all in the ring before it clears the ring.
     - ``tests/unit/run_ring.sh`` and ``+test=adc_faults`` (ADC reset while the previous frame drains,
       which completes).
   * - R11 each side's reset disturbed the configuration handshake
     - The request toggle and the held copy were reset with their domains, so an APB or core reset alone
       changed or mixed the core's configuration.
     - serious
     - The held copy, the handshake registers and the working configuration are on ``por_n`` only, and
       software commits with ``CTRL.APPLY``.
     - ``tests/unit/run_apb_regs.sh`` (an APB reset right after APPLY, the transfer completes),
       ``+test=reset_alone`` (each reset alone with a non-default configuration).
   * - R12 scan shift cleared its own chains
     - Unit reset registers and reset synchronizers in the chains drove asynchronous resets while
       shifting.
     - serious
     - A reset mux after every generated reset selects ``por_n`` in ``shift``.
     - ``tests/unit/run_rst_clk_ctrl.sh`` (in ``test_mode`` every generated reset follows ``por_n``).
       ``make scan-sim`` (``tests/scan``, shift through the eight placed chains with no scan flop's reset
       pin moving).
   * - R13 the "one stage fewer" reset-status rule could not be built
     - Two-flop synchronizers left no stage to drop, and the 6 ns bound lets the status arrive in the
       same cycle as the pointer jump.
     - minor
     - Shared pointers are on ``por_n`` only and are realigned by a four-phase clear, so no Gray pointer
       jumps.
     - ``tests/unit/run_rst_clk_ctrl.sh`` (each source alone and together, clear before every release),
       ``+test=reset_min`` (resets in each cycle of a configuration transfer and of the clears).
   * - R14 an abort word could overwrite a frame not yet sent
     - A frame that was not admitted wrote its abort word into a full buffer.
     - minor
     - Only admitted frames write, and padding replaces the single abort word.
     - ``tests/unit/run_out_path.sh`` and ``+test=backpressure`` (``axis_tready`` low past a whole
       frame).
   * - R15 the output buffer faced the die edge
     - The macro's pins are on its LEF bottom edge, and R90 turns them east.
     - serious
     - R270, pins facing west.
     - ``scripts/check_floorplan.tcl`` (orientation and pin facing).
   * - R16 the turned output buffer's supplies missed the Metal5 straps
     - Turned, its Metal4 supply pins run west to east, parallel to the Metal5 straps.
     - serious
     - A macro grid joins them straight to the TopMetal1 straps.
     - The power-grid stage's check for an unconnected supply pin, and the sign-off grid and IR-drop
       checks on the routed layout (run record sign-off 4).
   * - R17 the output buffer crowded state bank 0's pins
     - A 40 um channel left about 97 of state bank 0's pins without room for their capture registers.
     - minor
     - A 100 um channel.
     - Placed slow-corner timing in run record placement 1 (clk_core met with ideal clocks), and the
       sign-off slack check after the clock tree on the routed layout (run record sign-off 4, setup
       +0.978 ns at the slow corner).
   * - R18 macro input hold was understated
     - DIN and BM need up to 1.2 ns of hold at the slow corner, on about 300 pins.
     - minor
     - About 800 delay cells in the cell budget.
     - The sign-off slack check at the slow, typical and fast corners on the routed layout, SRAM input
       pins included (run record sign-off 4, hold +0.080 ns at the fast corner).
   * - R19 read-path derate and outline arithmetic
     - 6.9 ns derated by 5% is 7.2 ns, and the utilization basis mixed plain and scan flops.
     - minor
     - Corrected figures, and 52% is counted with the scan flops swapped in (specification, sections
       State banks and SRAM read timing, and Floorplan).
     - ``scripts/check_floorplan.tcl`` (starting utilization) and placed slow-corner timing in run
       record placement 1, with ideal clocks.
   * - R20 the cell limit is twice the estimate
     - The review asked for ``cells = 31000`` in the locked limits.
     - not adopted
     - The locked ``cells`` is a ceiling at twice the estimate, because synthesis settings alone move the
       count by half. The 31,000-cell target is met by setting SEG and reported against the planned
       size.
     - The first-synthesis count in run record placement 1, and the README's cells row, which gives it
       against the planned size.
   * - R21 insertion delay and crossings were not in the limits
     - The review asked for both in the locked limits.
     - not adopted
     - The command's latency figure counts one level's registers and not macro pins, so an own script
       measures insertion delay. Crossing entries follow the implementation and stand in the project's
       own sign-off configuration.
     - ``make clock_report`` (``scripts/clock_report.tcl``, skew and insertion delay of each tree on the
       routed design), and the sign-off crossings check with the project's crossing entries (run record
       sign-off 4, 221 crossings).
   * - S1 missed pulses were not counted
     - A pulse missed during a stop or reset was not counted, so the next frame differenced across two
       pulses and sent wrong rates as valid.
     - serious
     - Fixed. The reader times the interval between frame starts in clk_core (timer on ``por_n``,
       missed = 0 below 9,216 cycles, 1 below 15,360, else 2), the frame history shifts in the missed
       pulses, and capture lost while clk_core was stopped primes the next frame.
     - ``tests/unit/run_ring.sh`` (missed field against the measured interval),
       ``tests/unit/run_gauge_unwrap.sh`` (history with one and two missed), ``+test=adc_faults``
       (stops that miss one and two markers).
   * - S2 an aborted priming frame left stale state
     - If a priming frame is aborted, the next frame uses state from the old carrier or gauge length.
       Random SRAM contents after power-on and an 8-bit sequence number that wraps add to it.
     - serious
     - Fixed. Each channel's age comes from the processed-channel counts of the last two pulses (H1, H2,
       K), kept on ``por_n`` and cleared at power-on, at a change of ``k_c`` or ``G`` and after two
       missed pulses. No sequence number is stored.
     - ``model/test_model.py`` (history rules, aborted frame and recovery), ``+test=adc_faults`` (a
       clk_adc stop in the priming frame).
   * - S3 a short framer pause discarded a frame
     - A framer pause of about 1 us at a frame boundary left words in the buffer at the next frame's first
       word, so that whole frame was not sent.
     - serious
     - Fixed. A frame is admitted when the buffer has room for its first word, or behind a frame that is
       padding after its end (S5). If the buffer fills mid-frame, the rest of the frame becomes padding
       written as space returns, before another frame is admitted.
     - ``tests/unit/run_out_path.sh`` and ``+test=backpressure`` (1 us pause at a frame boundary,
       backpressure past a frame).
   * - S4 the configuration was sampled without its handshake after a core reset
     - After a core reset the core took the held copy without the handshake, possibly while software
       was changing it.
     - serious
     - Fixed. The core's working configuration is on ``por_n`` only and is loaded only under the
       synchronized request, so a core reset needs no reload.
     - ``+test=reset_alone`` (a core reset alone with a non-default configuration, no reload and no
       prime). The same run's configuration transfers around a core reset: an APPLY in the same write as
       ``CTRL.CORE_RST``, so the transfer is in flight when the reset asserts, and two APPLY writes that end
       on the first clk_apb edge after the core reset ends, placed from ``stop_ack``. Each transfer
       completes, and the first frame after the reset primes with the new configuration and matches bit
       for bit.
   * - S5 an early marker could not open a record at ring address 0
     - The plan started every record at ring address 0 for bank alternation, which a marker inside an
       open record cannot do.
     - serious
     - Fixed differently. Records are not tied to ring address 0. The reader finds the new record's start
       from the marker bit stored in the ring word and bases the next frame there. Either bank is read in
       a single cycle, so no bank alternation is needed, and the frame being written is aborted and
       padded. The next frame starts one slot after the abort while the padding is still owed, so the
       output writer queues its words behind the padding. These words are outside the output latency
       limit. A first version held the reader back until the padding was done instead, which let the
       ring overrun after an early marker in segments 0 to 15 and lost the next frame too.
     - ``tests/unit/run_ring.sh`` (early markers at record index 2,000 and 50, each followed by a frame
       based at the marker). ``tests/unit/run_out_path.sh`` (an aborted frame followed one slot later by
       the next, neither dropped). ``+test=early_marker`` (extra markers at the top level in segments 9
       and 1: the aborted frame's cut packet, and a frame based at the marker that follows at once while
       the aborted one still pads).
   * - T1 APB transfers at the reset release were lost
     - With ``apb_pready`` always 1, a transfer that began in the two clk_apb edges between
       ``apb_presetn`` rising and the domain's release completed as a read of 0 or a lost write.
     - minor
     - ``apb_pready`` is 0 while the APB domain is in reset and for one cycle after. A transfer whose
       setup phase fell in the reset waits, and that cycle stands in for its setup.
     - ``tests/unit/run_apb_regs.sh`` (a read held across the release is served), ``+test=reset_alone``
       (accesses right after ``apb_presetn``).
   * - T2 a capture loss during a stop was missed after the restart
     - An overrun or ADC reset during a clk_core stop reaches clk_core only after the restart. If
       ``stop_req`` fell with the restart, ``stop_ack`` was already low and the next frame did not prime.
       The earlier rule asked the chip to hold ``stop_req`` for 16 cycles after the restart.
     - serious
     - A loss that begins in the first 32 clk_core cycles after ``stop_ack`` falls also primes the next
       frame, and the rule on ``stop_req`` is dropped.
     - ``tests/unit/run_ring.sh`` (ADC reset raised while clk_core is stopped and ``stop_req`` dropped as
       the clock restarts).
   * - T3 a frame cut by a core reset was not reported
     - The chain's frame end never comes for such a frame, so ``ABORT_CHANNELS`` kept an older count and
       a testbench could not follow the next frame's channel ages.
     - minor
     - The unwrapper marks an open frame with a flag on ``por_n`` and reports it to ``FRAMES_ABORTED``
       and ``ABORT_CHANNELS`` in the first clk_core cycle of the reset.
     - ``+test=workload`` and ``+test=reset_alone`` read ``FRAMES_ABORTED`` and ``ABORT_CHANNELS`` 6 clk_core
       cycles and 250 ns after each ``CTRL.CORE_RST`` write, when the report must be published, and fail
       if the cut frame is not counted. The next frame must match bit for bit under that count. The check
       first failed on the RTL, which counted the cut only in ``ABORT_CHANNELS``, and the status counter
       now takes the unwrapper's cut report too. A scratch copy of the RTL without the report fails both
       runs.
   * - E1 outlier fields in ``CONFIG``
     - Fields placed in the unused bits of ``CONFIG`` would turn rejection off at the first ``CONFIG``
       write of 1.0 software, which writes zeros there, and a ``GAUGE`` write through byte strobe 1
       alone would set the factor.
     - serious
     - The fields live in a register of their own, ``OUTLIER`` at 0x02C.
     - The unchanged 1.0 runs, with their ``CONFIG`` writes, pass on the patched block
       (run record eco1 bench).
   * - E2 existing checks compare whole words that the change moves
     - ``ID`` and ``apb_pslverr`` at 0x02C change, so the 1.0 expectations fail on the patched block.
     - serious
     - The patch changes exactly these expectations: ``ID`` in the top-level bench, the APB unit bench and
       the four-state reset simulation, and ``apb_pslverr`` at 0x02C in ``+test=apb_map``.
     - The run record eco1 bench lists each changed line.
   * - E3 limits 7 to 15 go untested
     - The standard stimulus never holds more than six outliers in a row, so limits 7 to 15 give the same
       words and bits 2 and 3 of ``RUN_LIMIT`` could be lost unseen.
     - serious
     - Mid-stream limits 4 and 8, and a case with at least 16 outlier-sized steps in a row, so that
       ``RUN`` reaches 15 at limit 15.
     - A planted fault that ties either bit to 0 at any stage of its path fails a run (run record eco1
       bench).
   * - E4 CI time with both copies
     - Lock, design, bench and mutants on both copies would take CI well past 20 minutes.
     - minor
     - CI runs the mutant draw on the patched copy only, since the base RTL is locked and its bench stays
       as it is. ``make signoff`` still runs the base draw.
     - ``tests/run_all.sh``.
   * - E5 the threshold's width was not given
     - With ``D`` up to 32,768, a threshold ``D << (FACTOR + 1)`` kept in 16, 17 or 18 bits wraps. At
       ``D`` = 16,400 and the reset setting a 16-bit compare gives ``T`` = 64, so a step of 1,000 that
       1.0 takes would be held.
     - serious
     - ``T`` is exact, 20 bits unsigned, and ``mag`` is compared at that width. The RTL compares 21 bits.
     - ``model/test_model.py`` (each factor at ``D`` = 16,384 and 32,768 against the exact rule); the
       equivalence of the patched unwrapper's rule with 1.0's at the reset setting rests on the
       unchanged 1.0 runs.
   * - E6 two transfers before one frame
     - A ``CARRIER`` change applied and then an ``OUTLIER``-only transfer before the next frame's
       decision: a flag recomputed at each load would clear, and that frame would difference carrier-40
       phases against carrier-32 state without priming.
     - serious
     - A frame primes when its ``k_c`` or ``G`` differs from the previous decided frame's. The change flag
       set by a load stays set until the next first slot is decided, as in 1.0.
     - ``+test=config_change`` (run record eco1 bench).
   * - E7 the working copy's reset value was not given
     - Software that never writes ``CTRL.APPLY`` runs on the working copy. With a zero reset there, the
       rule before the first APPLY would be ``FACTOR`` = 0 and rejection off.
     - serious
     - On ``por_n`` the held and working copies take the registers' reset values (``CONFIG`` 0x320,
       ``OUTLIER`` 0x301).
     - ``+test=workload`` and the other 1.0 runs, whose frames before any APPLY must match the 1.0 rule.
   * - E8 the crossing table said every load primes
     - "The load wins, and the next frame primes" contradicts an ``OUTLIER``-only transfer, which primes
       nothing.
     - minor
     - The row now says the frame primes only if ``k_c`` or ``G`` changed.
     - ``+test=config_change`` (an ``OUTLIER``-only APPLY counts no primed frame).
   * - E9 the in-progress row named the wrong frame
     - A transfer that loads after frame N's decision but before the unwrapper reaches a channel of frame
       N: the row suggested that the channel's next step already used the new setting.
     - minor
     - The row says the first frame decided after the load judges the channel's step in that frame.
     - ``+test=config_change`` (a transfer during an outlier run).
   * - E10 the reason given for frame alignment was wrong
     - At the next frame's decision the previous frame's last channels are still about 100 cycles short of
       the unwrapper, so the working copy cannot be handed to it directly.
     - minor
     - The setting rides in the first slot's tag and is latched when that tag reaches the unwrapper.
     - ``+test=config_change`` and ``+test=workload`` (mid-stream changes checked word for word).
   * - E11 the frame that first uses an ``OUTLIER``-only transfer was not defined
     - An APPLY that loads within 4 clk_core cycles of a first-slot decision shows no port event, so a
       testbench cannot tell which frame used it.
     - minor
     - The interface states the window, in which the order is free; outside it the frame is given.
     - The bench applies such transfers away from the window.
   * - C1 transpose banks in front of the frame buffers' pins
     - With a transpose bank 40 um below frame buffer bank 1, both halos fill the channel, and 82 of the
       frame buffer's 124 pins (both clocks, every address and enable, 18 bits of read data) face no row.
       Read data bit 0 would need 434 um of wire, 79 fF against the pin's 64 fF limit, with nowhere for a
       buffer or the capture register.
     - serious
     - The transpose banks stand back to back in the band east of the frame buffers, clear of their pin
       edges, with 230 um of rows in front of each frame buffer pin edge.
     - The floorplan check (``make compact-place``) and the routed timing of the frame buffer read paths
       in the compact sign-off.
   * - C2 east column too short
     - State bank, channel, output buffer and state bank take 1,113 of the 1,183 um core height, which
       leaves about 30 um of rows for 36 pins and about 140 output flops, and the 40 um channel under the
       buffer leaves 64 of state bank 0's pins without capture registers. Moving the buffer west in R270
       turns its pins away from the port strip.
     - serious
     - The output buffer keeps the east edge alone, centred, and both state banks stand one channel west
       of its column in the edge rows, so every state-bank pin faces rows and the AXI4-Stream corner above
       the buffer is about 240 x 232 um.
     - The floorplan check, the east port budgets and the state-bank read paths in the compact sign-off.
   * - C3 spare flops break scan stitching and the scan checks
     - The stitcher traces every scan flop's clock, and a spare's tied clock leads to no chain, so the stage
       stops. The floorplan check and the scan shift bench would also count spares as unchained flops.
     - serious
     - Spares are scan flops named ``spare_*``, left out by the scan swap, the stitcher, the floorplan check
       and the scan shift bench, and the spare check confirms that each is on no chain and tied.
     - The scan shift simulation of the compact netlist and ``make compact-spares-test`` (the spare check
       fails on a spare left untied).
   * - C4 the outline target of the derivative
     - The block's own check holds starting utilization at 52% within 2 points, and no layout meets both
       52% and a die of 2,330,000 um\ :sup:`2`.
     - serious
     - The derivative's outline (70% within 2 points, die at most 2,330,000 um\ :sup:`2`) is its own target,
       set in its level settings and written in the specification's section Compact derivative. The own
       floorplan check takes each level's target, and release 1.0 and revision 1.1 keep 52%.
     - The floorplan check of each level (``make check_floorplan``, ``make compact-place``).
   * - C5 one-sided wording
     - "At least 70%" did not match a two-sided check.
     - minor
     - The target reads 70% within 2 points, with the die goal as the cap.
     - The floorplan check.
   * - C6 area per copy
     - A figure of area per copy in the chip was not supported once the channels between stacked copies
       are counted.
     - minor
     - The specification states the block's outline only.
     - None needed.
   * - M1 stitched synchronizer flops with a tied scan enable
     - Spare flops have their scan enable on a tie-low net. Stitched into the clk_apb chain with it still
       tied low, the pair takes its data input in ``shift`` instead of the chain, so every flop after it
       in the chain shifts wrong data.
     - serious
     - Both scan enables join a ``scan_en`` buffer net with room for two more loads, and the pair is
       stitched as previous flop, first stage, second stage, next flop. A pair that cannot be stitched
       stays off the chains and is listed in the hand-off.
     - The scan shift simulation through every chain on the ECO netlist (``make eco2-checks``), with
       chain 7 at 199 flops.
   * - M2 three resets for ``STOP_REQ``
     - The change's descriptions named three different resets for the new bit. On the APB domain reset,
       for example, the first access after an APB reset alone reads ``STOP_REQ`` as 0 while a stop is
       held.
     - serious
     - The power-on reset of bits 1 to 6. The synchronizer's reset value is widened with the new bit at
       0, and both reset pins join the ``apb_por_rst_n`` tree. The bench checks 0 after ``por_n`` and the
       live level in the first access after an APB reset alone.
     - ``+test=apb_map`` (a read held across a ``por_n`` release with ``stop_req`` high, and the first
       access after an APB reset alone during a stop and after it, which planted fault 3 of revision 2.1
       fails), and the equivalence proof of the ECO netlist.
   * - M3 clock leaf of the synchronizer pair
     - ECO 1's leaf rule places one flop at a time, so the two flops can land on different leaves, and it
       may add a leaf buffer, which a metal-only ECO cannot do.
     - minor
     - One leaf takes both flops: an ungated clk_apb leaf with at most six sinks near the group, or else
       the group's spare buffer as a new leaf.
     - The frozen check of the revision 2.1 sign-off configuration (the two flops the only clock tree
       changes) and the own clock report (clk_apb at 199 flops, skew 0.035 ns). No spare buffer became
       a leaf.
   * - M4 patch finder on the routed netlist
     - Run against the routed netlist, the patch finder stops on registers that it does not know.
     - minor
     - Release 2.0's synthesized netlist is compared with the synthesis of the 2.1 copy, and the patch is
       mapped onto the routed database by name.
     - The ECO stage's patch report (``build/eco2/pnr/eco2_patch.rpt``: 2 registers added, none removed,
       2 register inputs changed).
   * - M5 do-not-touch spares
     - Spares are marked do-not-touch from the floorplan on, so the reconnection of their pins is refused.
     - minor
     - The flag is cleared only on the spares and tie nets in the edit list, and the spare check confirms
       that it stands on every other spare.
     - The spare check on the ECO's routed database (``make eco2-checks``).
   * - P1 gates held open in the test-mode run
     - The bench's ``test_mode`` run holds every gate open and clocks the block on scan_clk. A register whose
       enable moved into its gate would load on every edge, so ``FRAMES_STARTED`` would count scan_clk edges
       and read non-zero.
     - serious
     - Every gated register keeps its own enable in its next-state logic, so an open gate changes nothing,
       and the equivalence run holds ``test_mode`` at 0.
     - ``+test=test_mode`` on the 2.2 copy (``make lp-bench`` and the sign-off's bench and netlist
       simulations), and the lockstep check on every bench run (``make lp-lockstep``).
   * - P2 idle time in the workload figure
     - The workload cuts four records short and has quiet spans at its ends, about a sixth of the run with no
       core work, where a chip in service idles about 640 of 6,144 cycles a pulse. Gates that follow the
       chain's activity close through all of it.
     - serious
     - The goal stays on the whole run. 2.1 and 2.2 are also measured over pulses 1 to 2 and 17 to 18 by a
       windowed power run used only for measurement, changes are ranked by that figure, and every claimed
       saving gives both.
     - Run record low-power trace (2.1: 66.05 mW whole, 71.29 and 71.26 mW over the two windows) and the
       before-and-after tables of the 2.2 sign-off record.
   * - P3 the gate's drive
     - ``sg13g2_slgcp_1`` reaches the clock-pin slew limit at about 35 fF, eight scan flops and 80 um of wire.
     - minor
     - Gates are never moved up the tree. They are not cloned: the tree builder buffers each gated clock net
       as a tree of its own, so every gate drives one tree cell (row L2 gives the loads).
     - ``make lp-clock-gates`` on the routed 2.2 layout: worst gate load 21.7 fF (fast corner), worst gate
       output slew 135 ps at the slow corner, worst clock-pin slew of a gated register 124 ps slow and 92 ps
       typical, no gate flagged. The sign-off's electrical check and the own clock report also passed.
   * - P4 memory enables
     - The macros' Liberty gives the clock pin no energy when enabled with neither read nor write, and the
       address pins about the same either way, so enable changes cannot lower the figure.
     - minor
     - The memory enables are 2.1's. The SRAMs' power falls only with fewer accesses, and none is dropped.
     - Run record low-power trace (SRAM power against accesses).
   * - P5 operand isolation outside the gating checks
     - Isolation changes pipeline registers that have no gate, which neither the lockstep nor the proof
       against 2.1 sees.
     - minor
     - No operand path is isolated in 2.2 and no gate holds a value that is later used without a rewrite
       (every gate is exact), so no assertion is needed. An isolation added later needs one per path.
     - Not applicable in 2.2: the patch has no isolated path (``lp/rtl.patch``).
   * - L1 equivalence of 2.2 with 2.1
     - The whole-design proof of the 2.2 netlist against the 2.1 RTL, with the gates read as enables, ends
       without an answer (``make lp-equivalence-21``), so no proof shows the new gates exact. Fifteen of them
       are exact only by an invariant: the seven SRAM read-data gates (the macro's output moves only on a
       read), unwrapper stages 2 to 8 (stage tokens) and the output writer's ``clk_visible`` (its Gray copy
       equals the code of ``visible``).
     - serious
     - The gate table gives each gate's kind. Each changed unit is proved against its 2.1 module with the
       gates as enables and ``test_mode`` at 0: 10 of 13 units (41 gates) are proven, the token and Gray
       invariants with them from reset. The three SRAM wrappers stay open, since the macro is free at its
       pins in the proof. The lockstep run checks each invariant on every edge, the read-data hold after the
       SG13G2 SRAM datasheets, section Timing Diagrams.
     - ``make lp-equivalence-units`` (ends non-zero while the SRAM units are open) and
       ``make lp-equivalence-units-fault`` (a planted wrong enable comes out not equivalent); ``make
       lp-lockstep`` (12 runs, no broken invariant) and ``make lp-lockstep-invariant-fault`` (each planted
       break caught in 11 of 12 runs); run record low-power equivalence.
   * - L2 gate loads never read
     - The first 2.2 layout gave no gate's sinks, load, slew or enable timing, so a gate past its 35 fF point
       or a clock-gating check at its enable pin could pass unseen behind the electrical check's summary.
     - minor
     - A report of every one of the 70 gates at the slow, typical and fast corners from the routed database
       (sinks below the gate through the tree, load, output slew, worst clock-pin slew of its registers,
       setup and hold at the enable pin), which fails on a gate over 35 fF, a register clock pin over 150 ps
       at the typical corner, or a violated or missing enable check. Every gate drives one tree cell, with
       at most 21.7 fF, and the enable checks hold with at least +1.220 ns setup (slow) and +0.286 ns hold
       (fast), so the layout did not change.
     - ``make lp-clock-gates`` (table in ``build/lp/reports/clock_gates_final.rst``), a step of
       ``make lp-signoff``, and ``make lp-clock-gates-test``, which fails on the placed database where each
       gate still drives its bank directly (66 of 70 gates over 35 fF).
   * - L3 enable cones in scan capture
     - Every clock gate, the 22 of 2.1 and the 48 new ones, takes ``test_mode`` as its test enable, so every
       gate is open in scan capture and the enable logic is not observed by any scan test: 2,684 cells in
       the routed netlist (2,204 synthesized), 2,457 of them in the new gates' cones, and 25 flops that load
       nothing else.
     - minor
     - None in 2.2, which keeps 1.0's scan protocol as a drop-in. The integration notes list the weakness
       and the change a later release would make (test enable on ``scan_en``).
     - ``make lp-enable-cones`` (counts, and fails on a gate whose test enable is not ``test_mode``), and
       ``make lp-enable-cones-test`` (test enable moved to ``scan_en``, no gates, a cut netlist).
   * - L4 untraced mutant survivors
     - The 2.2 draw catches 20 of 30 and its survivors were untraced. Control survivor 106 (bit 15 of the
       ``FRAMES_SENT`` increment stuck at 0) changes ``FRAMES_SENT`` after 32,768 sent frames, an input the
       specification allows, and no bench run reaches it.
     - minor
     - Each survivor is traced by mechanism in the pending row and run record low-power mutants. Nine are
       2.1's survivors renumbered; the new 4 and 105 (the state banks' read-data gate without its
       ``~settled`` term) change only ``ch_rate`` while ``ch_valid`` is low. A new case reads every 16-bit
       status counter over APB across bit 15 and the wrap. The design and the draw are unchanged, so 106
       stays a survivor of the sign-off's draw.
     - ``make lp-survivors`` (60 of 60 on the 2.2 copy) and ``make lp-survivors-fault`` (fails at 32,768
       frames), both in CI; the lockstep on a copy carrying mutants 4 and 105 fails in 11 of 12 runs.
   * - L5 power split on a two-DEF folder
     - ``scripts/power_split.py`` ended with status 1 on every whole sign-off folder of an ECO level, because
       such a folder also reads the frozen design's routed DEF as the frozen check's start and the script
       took any second DEF for a folder of another layout (seen on release 2.1's and ECO 2 sign-off 1's
       folders).
     - minor
     - The script reads the start DEF from the folder's own frozen check script and sets it aside; every
       other DEF that the sign-off read must still be the layout's own by its digest, and a start script
       whose DEF line cannot be read stops it too. It also prints a table per clock domain.
     - The split of 2.1 against 2.2 over the whole run and pulses 1 to 2 and 17 to 18 (run record low-power
       layout 1, section Power split by cell group and clock domain), each exit 0; exit 1 on three planted
       copies of release 2.1's folder (2.2's DEF added, 2.1's DEF swapped for 2.2's, an unreadable start
       line). The planted copies are not kept as a test.
   * - L6 dry run of the sign-off
     - ``make -n signoff`` started a whole sign-off, because make runs recipe lines that name ``$(MAKE)``
       even under ``-n``, and the sign-off step shares its line with the sub-makes.
     - minor
     - Recipes start sub-makes through the ``SUBMAKE`` variable, so a dry run prints those lines.
     - ``make -n signoff`` on a clean clone: before the change it ran the sign-off (its design check
       passed, ``build/signoff_full`` was written, stopped by a 120 s time-out); after it, 0.3 s, exit 0,
       no ``build/`` folder made.
   * - L7 README tables
     - ``lp/`` was missing from the folder table, the make-target table gave 2.2 before 2.1, and three
       tables had a delimiter row one column wider than their header, so they did not render as tables.
     - minor
     - Tables mended.
     - Read in the README.
   * - L8 antenna gate layer of the SRAM pins
     - The SRAM views give each input's gate area on Metal3, and the router's antenna check counts the gate
       from there, while the sign-off's check counts it from the pin's own layer. The first recorded
       sign-off of 2.2 failed on ``net3081`` at ``u_out_buffer.u_macro/A_ADDR[2]``: 211 um of Metal2 on the
       pin's side of a jumper, ratio 214.24 against 200.
     - serious
     - The 2.2 route stage gives each such pin the same gate area on its own layer as well
       (``macro_gate_area_on_pin_layer``), so the router's cure meets the stricter reading. One more jumper
       is placed, next to the pin; the earlier levels keep their layouts byte for byte.
     - The sign-off's antenna check on the mended layout (run record low-power layout 2, and the recorded
       sign-off of 2.2).
   * - S1 two-cycle reads captured on the first edge
     - 2.2's read-data gate opens on ``read_taken``, registered from the read, so with a two-cycle exception
       the register would still load on the first edge, while the 2P macro's data are changing, and the
       exception would hide it. Zero-delay simulation sees correct data.
     - serious
     - Release 3.0 takes no two-cycle read and declares no exception: every 512-word read stays a one-cycle
       path, closed by useful skew and a capture flop with a shorter setup (specification section SRAM
       reads at 7.142 ns, run record speed grade profile). The gate's enable is 2.2's.
     - The sign-off's setup check of every read path with no exception (run record release 3.0 sign-off 1:
       +0.017 ns at slow, the frame buffer's bank 1). The assertions of a two-cycle read do not exist, since
       no read is one.
   * - S2 state reads against the write-back
     - A state read captured one edge later moves the recursion, and channel c's write at edge 10 meets
       channel c+2's read, and the write wins the address.
     - serious
     - The state banks keep 2.2's slot schedule (read at edge 2, register at 3, write at 9, channels four
       cycles apart), restated for 3.0 in the specification, because their reads stay one-cycle reads.
     - The assertions of section State banks and SRAM read timing in every run of the locked bench on the
       3.0 copy, whose RTL equals 2.2's (``make fast-same-rtl``, seen failing on a changed line,
       ``make fast-same-rtl-test``). The assertions were not planted to fail for 3.0.
   * - S3 useful skew at the macros not measured
     - The clock report took skew from the flops alone and only checked a macro pin against the flops' mean,
       at slow and fast, so a macro pin 0.6 ns early passed.
     - serious
     - The report counts the SRAM clock pins in each domain's skew, gives each pin's earliest and latest
       offset to its capture registers and the SRAMs' enable setup, at slow, typical and fast, and fails over
       0.35 ns, with clk_core over 0.5 ns while a macro leads, and on a macro pin after its registers.
     - ``make clock-report-test`` on 2.2 and on 3.0 (a pin moved 0.6 ns up its tree fails on its offset at
       all three corners and on the domain's skew); the report on the 1.0, 2.0, 2.1, 2.2 and 3.0 layouts.
   * - S4 port comparison of 2.2 and 3.0
     - A comparison at the AXI4-Stream port fails correct designs after a cut frame and misses words that
       leave in other cycles.
     - serious
     - Release 3.0 changes no RTL, so there is no retimed unit to compare and no port comparison is run:
       the copy's RTL is checked to equal 2.2's file by file, and the locked bench, the netlist
       simulations and the sign-off's equivalence judge the grade's own netlists.
     - ``make fast-same-rtl`` in CI, seen failing on a changed line (``make fast-same-rtl-test``). A port
       comparison and a lockstep at a cycle offset are not written, since no unit is retimed.
   * - S5 bench figures at 120 MHz
     - The locked bench's 100 ns clk_adc gap and 3.43 us lossless stop are 120 MHz figures, so a monitor
       window two cycles long passes and the stop bound is untested at 140 MHz.
     - serious
     - Specification section Bench figures at 7.142 ns restates both (85.7 ns, 4.83 us), and a case of the
       grade's own runs 86 ns gaps at random phases and stops at 4.83 us and 4.90 us on the 3.0 copy.
     - ``make fast-bench-figures``; ``make fast-bench-figures-fault`` fails the monitor part on a window two
       cycles longer and the stop part on a four-slot drain. Both in CI.
   * - S6 Liberty figures
     - The plan's first read figure for the 512-word macros was low: the 2P 512x32 slow table reaches
       6.864 ns, and address hold 1.38 ns.
     - minor
     - The specification gives 6.42 to 6.86 ns (6.74 to 7.21 ns derated) and the 1.38 ns hold.
     - Read against the slow Liberty tables of both macros.
   * - S7 room in a fixed die
     - 2.2 starts placement at 70.2% against the 72% ceiling, and the 7.142 ns synthesis and its hold cells
       add cells.
     - minor
     - The floorplan check judges the start of placement with the 3.0 synthesis, the swapped scan flops,
       their tie cells and every spare; the routed area with tree, repair and hold cells is reported beside
       it.
     - ``make fast-place``: 70.8% at the start of placement; routed design area 1,650,969 um2 against
       2.2's 1,651,653 (run record speed grade layout).
   * - S8 clock-gate enables
     - 2.2's worst gate enable setup leaves about +0.06 ns at 7.142 ns, and moving a gated sub-tree for
       skew moves its budget.
     - minor
     - ``make fast-clock-gates`` on every 3.0 layout and in the grade's sign-off recipe.
     - The report on the final layout (run record speed grade layout) and in the recorded sign-off (run
       record release 3.0 sign-off 1): worst enable setup +0.282 ns at slow and hold +0.300 ns at fast over
       the 70 gates, none flagged.
   * - S9 capture flops on no scan chain
     - The 154 capture registers of the 512-word macros use a scan flop with set and reset, which the scan
       stitch, the floorplan check's chain count and the scan bench matched by name for the flop with reset
       alone, so they were on no chain with their scan input undriven. The own floorplan check passed it;
       the sign-off's structure check of the first recorded attempt failed on it.
     - serious
     - The stitch, the floorplan check and the scan bench take both scan flops.
     - The floorplan check on the old placement fails with ``u_frame_buffer.u_bank0.rd_data[0] ... is on no
       chain`` and 149 more; on the new one it passes, the sign-off's structure check passes, and the scan
       shift through all eight chains passes (run record speed grade layout).
   * - F1 records behind an overrun
     - After a ring overrun or ADC reset the frame in hand took its abort slot and the next decision cleared
       the ring, so records whose markers were already in the ring opened no frame and no counter saw them.
       Eight two-sample records and a whole one gave 9 frame starts for 11 markers at 140 MHz.
     - serious
     - The reader searches the ring up to the write pointer before the clear, and each marker found opens a
       frame that aborts at its first slot (specification, section Slot timeline and segment tag).
     - ``+test=early_marker +repair=overrun_records``; ``make fast31-repair-tests-old`` fails it on 3.0's RTL.
   * - F2 core reset between decision and history
     - The reader consumes a frame's prime, missed-pulse count and configuration change when it decides the
       first slot, and the history moves only when that slot's tag reaches the unwrapper some 350 cycles
       later. A core reset in between lost the frame: not counted, and the next frame differenced against a
       state two pulses old as if one, or against the old carrier.
     - serious
     - The unwrapper keeps the decided frames on the power-on reset and enters them into the history with
       ``K`` = 0 at a core reset, counting each cut frame once (specification, section Resets).
     - ``+test=reset_alone +repair=reset_after_decision`` cuts four frames, 1 to 245 cycles after the decision;
       it fails on 3.0's RTL.
   * - F3 change flag on the decision edge
     - The change flag cleared on the take registered a cycle late, so a working-copy load on the decision
       edge set it and the late take cleared it: the first frame with the new carrier did not prime. The
       prime flag had the same race with a loss seen in the restart window.
     - serious
     - Both flags clear on the take of the same edge, and a set on that edge wins.
     - ``+test=config_change +repair=apply_on_decision`` finds the edge from the ports and fails on 3.0's RTL.
       The prime flag's race is not covered by a run.
   * - F4 domain resets into power-on registers
     - The capture unit's write decision and the output stage's handshake came from flops that the domain
       reset clears asynchronously, and fed the ring write pointer, the ring write port, the port word
       counter and the read pointer on the power-on reset, so a reset landing near a clock edge could leave a
       pointer over an unwritten sample or a counter with mixed bits.
     - serious
     - Each unit takes its domain reset through one flop at its clock edge and keeps every other register on
       the power-on reset; the output buffer's read side is on the power-on reset.
     - ``make fast31-reset-race`` (gate level, 20 ps per cell, 166 points a unit) passes on 3.1;
       ``make fast31-reset-race-old`` finds 92 and 42 failing points on 3.0.
   * - F5 equivalence waiver
     - The ``[[retimed]]`` entry took every unwrapper register out of the RTL comparison, with a reason that
       named a proof that no sign-off recipe of the delivered level ran.
     - serious
     - The entry names only the five event-pipeline arrays that the comparison numbers from the far end, and
       the speed grade's sign-off recipes prove the routed netlist against the RTL.
     - ``make fast31-equivalence`` and ``make fast-equivalence-final`` in the recipes, their planted faults;
       the rtl check with the narrow entry passed on the 1.0, 2.2, 3.0 and 3.1 netlists.
   * - F6 ring at the first early-marker abort
     - Section Slot timeline and segment tag gave at most 306 samples of the new record in the ring when an
       early marker's abort is decided. Counted across a record boundary, segment 0 can be decided with up to
       314 samples and an abort in segment 1 can find up to 359, so after a record of 128 samples three very
       short records in a row can overrun the ring at 120 MHz where the section said four.
     - minor
     - The section counts a run from the 314 samples at its first record's segment 0 decision (264.9 at
       140 MHz) and gives 359 (285.4) at an abort in segment 1 and 401 (339.3) in segment 0. A run overruns
       the ring at 120 MHz with three records of a few samples after one of 128, four of a few samples or six
       of a few hundred, and at 140 MHz with five of a few samples or ten of a few hundred.
     - Specification, section Slot timeline and segment tag, derived from its own slot arithmetic. A
       documents change, not run.
   * - F7 when a frame start is counted
     - ``FRAMES_STARTED`` counts a frame at its first slot's tag close, about 132 clk_core cycles after the
       decision, and ``FRAMES_PRIMED`` when the first tag leaves the unwrapper, about 350 cycles after it,
       while the counters' 250 ns rule reads from the event.
     - minor
     - The port document's section Counters gives the edge of each count.
     - The repair runs read the counters 6 us after the decision, clear of both.
   * - F8 output port in reset
     - Release 3.1's output stage took the output reset only through ``armed`` at the next clk_out edge, so
       ``axis_tvalid`` stayed high into the reset and through a whole clk_out stop, and the first edge after
       clk_out returned completed a transfer with the domain still in reset. ``CTRL.OUT_RST`` and
       ``CTRL.CORE_RST`` left the port valid up to the next edge, where a transfer still completed.
     - serious
     - ``axis_tvalid`` is gated by the reset net, the port word sits behind a clock gate that the reset
       closes and the word counter behind one enabled by the ``axis_tvalid`` net (specification, section
       Resets; port document, section Ports).
     - ``+test=apb_map +repair=port_in_reset`` (clk_out stop, ``CTRL.OUT_RST``, ``CTRL.CORE_RST``), which
       ``make fast32-port-tests-old`` fails on 3.1's RTL; ``make fast32-reset-race`` with the port checks
       passes on 3.2, and ``make fast32-reset-race-old`` fails 138 of 162 output points on 3.1.
