Release 3.2: the output port in reset, and its layout
=====================================================

Release 3.1's output stage took the output domain reset only through ``armed``, a flop that samples the
reset at clk_out edges, and masked ``axis_tvalid`` with it. The port therefore stayed valid up to the next
clk_out edge after ``CTRL.OUT_RST`` or ``CTRL.CORE_RST``, stayed valid through a whole clk_out stop, and
completed a transfer on the first edge after clk_out returned, with the domain still in reset. Release 3.2 is
3.1's copy with ``fast32/port.patch`` (output stage) and ``fast32/tb.patch`` (bench), laid out from synthesis
with 3.0's level settings and one change to the routed offset trim (``flow/level_fast32.tcl``).

Mend
----

``axis_tvalid`` is now ``valid && armed && rst_n``, so it falls with the reset net itself. The port word and
spare entries take their clock through a gate whose enable includes the reset, and the word counter through
a gate whose enable is the ``axis_tvalid`` net, with ``take`` (valid, armed and ``axis_tready``, without the
reset) selecting the count. No register's next value depends on the reset net, so none can take a mixed
value, and a gate's latch gives each register one edge or none. Because the counter's gate reads the same net
that the port shows, a reset that falls right at an edge counts that edge's transfer exactly when the port
showed it. The read side keeps 3.1's ``armed``: it must run in reset for the buffer clear and takes nothing
from the reset net.

A first try put the data stage and the counter behind a second gate level (a gate on the reset, then the
enable gate). In the gate-level race bench, with one delay per cell and no clock tree, the second level
delayed those clocks past the data from registers on the first, and every point failed with ``wrong_word``
(and at the read target a mixed word counter).
The one-level form above replaced it before any layout. That try also left the counter's enable out of its next
value, and the bench's ``test_mode`` run failed, since every gate is open in test mode
(``TVALID rose in test mode with no marker sent``).

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Test
     - Release 3.1's RTL
     - Release 3.2
   * - ``+test=port_in_reset`` (``make fast32-port-tests-old``, ``fast32-port-tests``)
     - fails in each case: ``axis_tvalid high 447 ns into a clk_out stop with STATUS showing the output
       domain in reset``; ``axis_tvalid high on clk_out edge 1 after CTRL.OUT_RST``; the same after
       ``CTRL.CORE_RST``
     - BENCH PASS alone and as the second part of ``apb_map``, in 0.8 s; the three 3.1 repair runs pass too
   * - Reset race, output unit with port checks (``make fast32-reset-race-old``, ``fast32-reset-race``)
     - 138 of 162 points fail, offsets 65 to 395 ps and both ``lost`` points, with ``valid_in_reset`` and
       ``port_moved_in_reset`` alone
     - 162 of 162 pass, and the capture unit 166 of 166
   * - Reset race, output unit with port checks on the 10 ps grid from 0 ps (``make fast32-reset-race-grid``,
       run after the sign-off)
     - not run
     - 4 of 166 points fail, at 20 ps in both targets and both sources, with ``word_counter_disagrees``: the
       reset reaches ``axis_tvalid`` exactly at the edge, and the bench's receiver and the counter's gate
       order that time step's events differently. A listed miss, outside CI and the recipe
   * - Reset race without port checks (``make fast31-reset-race``)
     - 166 and 166 pass, as recorded for 3.1
     - not run: 3.2's target runs with the port checks
   * - Bench, twelve runs (``make fast32-bench``)
     - not run
     - every run BENCH PASS at 7.142 ns

The ``port_in_reset`` run cuts three records of five, each after 64 words of its packet with ``axis_tready``
low and a word on offer, and checks the port at every clk_out edge up to a STATUS read that no longer shows
the output domain in reset, less the 60 ns that STATUS may lag. Its ``CTRL.CORE_RST`` case places the write
for 7.142 ns only and fails at 8.333 ns with a message saying so.

Layout
------

The first layout (``make fast32-gds``) came out of routing with frame buffer bank 1's capture registers
0.363 to 0.368 ns behind the macro, over the 0.349 ns limit of the routed trim. The trim took the step with
the largest pull, to 0.303 ns, and the routed setup ended at -0.004 ns on three bits of that bank's read
(sign-off slack check +0.002 ns). The trim now has a level setting, ``least_pull``, with which it takes the
step that keeps most read slack while the offset is over the limit, and 3.2 sets it with a limit of
0.345 ns. The first version of the setting scored only steps that landed within the limit in one go and
chose the same step; the second walks in.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First layout
     - With ``least_pull``
   * - Bank 1 offset after the trim (trim's estimate)
     - 0.303 to 0.309 ns
     - 0.306 to 0.312 ns
   * - Read slack at the trim
     - +0.006 ns
     - +0.021 ns
   * - Routed setup, flow / sign-off slack check
     - -0.004 / +0.002 ns
     - +0.009 / +0.015 ns
   * - Hold, sign-off slack check
     - +0.083 ns
     - +0.083 ns

Own clock report on the final layout: clk_core skew 0.348 ns with the SRAM pins (limit 0.50), insertion
1.737 ns, offsets at most 0.341 ns (bank 0), clk_out skew 0.272 ns, recovery at least 0.999 ns, 0 failures.
``make fast32-clock-gates``: 71 gates (3.1 has 70), worst load 22.3 fF, none flagged. ``make
fast32-equivalence`` proves the routed netlist against the RTL (exit 0, 8 s). Final DEF ``6b60b80380af``.
The whole sign-off is in run record release 3.2 sign-off 1.
