Speed grade layout: release 3.0 at 140 MHz
==========================================

Release 3.0 was laid out from synthesis at 7.142 ns in release 2.0's outline, pin plan, macro places and spare
plan, with release 2.2's flow and level settings (``make fast-gds``, ``build/fast``, four threads). The RTL is
2.2's. Every layout below was judged with the flow's own extraction and the timing profile
(``scripts/timing_profile.tcl``), the clock report at three corners (``make clock_report`` through the level's
make variables) and, for the last two, the sign-off's ``--only slack,clocks,electrical,structure``.

Synthesis at 7.142 ns gave 37,029 cells (2.2 at 8.333 ns: 37,061). Its own estimate missed clk_core by 0.72 ns
with ideal clocks and 0.02 ns with trees, on the fft_pass16 twiddle multiplier; the layout's repair closed
every datapath path from the first route on. A run at the synthesizer's higher effort gave the same netlist
size and slack, so it was not kept. Placement starts at 70.8% (2.2: 70.7%) with the 154 tie cells of the
capture flops and every spare.

Tries
-----

.. list-table::
   :header-rows: 1
   :widths: 34 20 20 26

   * - Layout (commit)
     - Worst func setup, slow (ns)
     - Largest SRAM offset (ns)
     - Outcome
   * - 2.2 at 7.142 ns (profile)
     - -0.155
     - 0.294
     - reads of all four 512-word banks and four datapath units fail
   * - 1: capture flops with the shorter setup, one buffer after each read-data gate, offset capped at 0.30
       then 0.34 on estimated wires (d06e0c4)
     - -0.044
     - 0.29
     - frame buffer reads fail (bank 0 -0.019, bank 1 -0.044); a buffer step (0.08 to 0.15 ns) was too coarse
   * - 2: best-first moves over buffers and leaf sizes, target slack 0.10 for every bank (between d06e0c4
       and 9d13ec3)
     - +0.004
     - 0.366
     - setup met, but three offsets over 0.35 ns after routing (unwrapper banks up to 0.06 ns over their
       estimate)
   * - 3: targets and offsets per macro, trials legalized, moves on the macro's own clock cell, and a trim
       on extracted wires in the ECO stage (9d13ec3, 8ed864d)
     - +0.009
     - 0.341
     - met; the sign-off reads +0.017 ns setup and +0.073 ns hold

Two ideas were dropped on their numbers. Hanging each read-data gate on the macro's own clock net, so that the
macro and its registers share the tree further down, put the registers 0.57 to 0.63 ns behind the macro, far
over the limit, for no gain in slack per offset. Two-cycle reads were not tried (run record speed grade
profile).

What limits the frame buffer
----------------------------

On the final layout the read slack of a frame-buffer bank follows its offset closely: about
``slack = offset - 0.33 ns`` on extracted wires. The macro's read (6.93 ns derated) and the capture flop's setup
(0.22 ns) fill 7.142 - 0.215 ns but for 0.21 ns, and on-chip variation of the capture tree below the gate takes
the rest. The 0.35 ns limit therefore leaves the frame-buffer reads only a few tens of picoseconds, and the
two limits are traded against each other per bank:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Bank (final layout)
     - Offset, earliest (ns)
     - Offset, latest (ns)
     - Read slack (ns)
     - Tree step
   * - frame buffer 0
     - 0.315
     - 0.321
     - +0.024
     - 2 buffers, trimmed
   * - frame buffer 1
     - 0.335
     - 0.341
     - +0.009
     - 1 buffer, 1 resized
   * - state bank 0
     - 0.320
     - 0.336
     - +0.112
     - 8 resized
   * - state bank 1
     - 0.245
     - 0.284
     - +0.055
     - none

Offsets are the clock report's at the slow corner (late arrivals), read slacks the flow's extraction. The
tree step works on wires estimated from the placement, and routing then moved an offset by -0.01 to +0.06 ns,
so the ECO stage's trim (``flow/macro_skew_eco.tcl``) resizes cells of a capture tree, or the macro's own clock
cell, on extracted wires until each offset is within 0.349 ns and each read slack at least 0.005 ns. On the
final layout it resized one cell, the one that clocks frame buffer 0 alone, which took that bank from 0.397 to
0.332 ns (0.321 in the clock report after the final stage) and its slack from +0.076 to +0.024 ns.

Final layout
------------

Final DEF a035881d39f2 (commit 8ed864d), func setup +0.009 ns and hold +0.212 ns at slow, hold +0.100 ns at
fast, shift hold +0.101 ns at fast, no router marker or antenna violation, design area 1,650,969 um2
(2.2: 1,651,653). Worst path of each clock group at its critical corner:

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - Group
     - Check
     - Slack (ns)
     - Path
   * - clk_core
     - setup, slow
     - +0.009
     - ``u_frame_buffer.u_bank1.u_macro`` to ``rd_data[3]``: B_CLK at 1.37 ns, B_DOUT 6.93 ns, capture flop
       ``sg13g2_sdfbbp_1`` 0.34 ns behind
   * - clk_adc
     - setup, slow
     - +6.193
     - ``adc_i[2]`` to ``u_adc_capture.pin_i[2]``
   * - clk_out
     - setup, slow
     - +0.591
     - ``axis_tready`` to ``u_axis_tx.spare[2][24]``
   * - clk_apb
     - setup, slow
     - +5.859
     - ``apb_paddr[4]`` to ``u_apb_regs.carrier[6]``
   * - asynchronous
     - setup, slow
     - +1.142
     - ``u_unwrapper.u_reset.release_q`` to ``a_rate[11]`` (recovery)
   * - clk_core
     - hold, fast
     - +0.100
     - ``u_unwrapper.bank_wdata[1][7]`` into state bank 1
   * - clk_adc
     - hold, fast
     - +0.100
     - ``u_adc_capture.fb_wr_addr[7]`` into frame buffer bank 1
   * - scan_clk
     - hold, fast
     - +0.101
     - ``u_axis_tx.axis_tdata[13]`` to its port

Clock report on the final layout (``clock_report: 0 failures``), clk_core:

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 20 22

   * - Corner
     - Flop skew (ns)
     - Skew with SRAM pins (ns)
     - Insertion (ns)
     - Largest offset (ns)
   * - slow
     - 0.308
     - 0.492
     - 1.836
     - 0.341
   * - typical
     - 0.180
     - 0.294
     - 1.164
     - under 0.35
   * - fast
     - 0.115
     - 0.190
     - 0.778
     - under 0.35

The capture registers are now the latest sinks of clk_core, so the flop skew at slow grew from 2.2's 0.157 to
0.308 ns, and the skew with the SRAM pins counted is 0.492 ns against the 0.5 ns limit for a domain with useful
skew. The sign-off's clock checks pass (its clock skew figure is 0.253 ns, worst clock-pin slew 81.5 ps at
typical). ``make fast-clock-gates``: 70 gates, worst load 23.5 fF, none flagged.

The picture is ``runs/fast-layout.png`` (``make fast-images``): the floorplan and macro places are 2.0's.

Scan chains
-----------

The first recorded sign-off attempt (at b28a331) failed its structure check: the 154 capture flops had their
scan input undriven, because the chain stitch, the floorplan check and the scan bench matched the scan flop
by the name of the flop with reset alone (review row S9). All three now take both. The mended floorplan check
fails the old placement::

    FAIL u_frame_buffer.u_bank0.rd_data\[0\]$_DFF_PN0_ (sg13g2_sdfbbp_1) is on no chain
    ...
    FAIL 149 more flops on no chain
    check_floorplan: 6 faults

and passes the new one; the scan shift through all eight chains of the final netlist gives ``10 passed, 0
failed``. That attempt was stopped, and the sign-off was started again from a clean clone of 8ed864d.

Not done
--------

The tree step's choice is reproducible but not stable against small input changes: the scan chain fix alone
moved frame buffer 0 from 0.343 to 0.397 ns after routing, which the trim then mended. The trim only resizes,
so a bank that routing puts far over the offset with no slack to give would stay over. The state banks' and
frame buffer's margins (a few to a hundred picoseconds) were not checked against the sign-off's extraction
bank by bank; only its worst slack is read.
