==============================
Rivulet-DAS integration notes
==============================

Rivulet-DAS is delivered as one hard block, ``rivulet_das``, and the interrogator chip places four copies,
one per fiber. Each copy has its own ADC clock, marker and AXI4-Stream link, and the copies can share
clk_core, clk_apb and ``por_n``. Nothing in the block depends on another copy. The ports and registers are
specified in *Rivulet-DAS ports and registers*, and the design in *Rivulet-DAS specification*.


Outline
=======

The outline is sized from the synthesized netlist's area with the scan flops swapped in, at 52% starting
utilization and an aspect ratio of 1.6 : 1, long side west to east. The flow gives a core of
2,187.84 x 1,368.36 um inside a margin of 10.08 um (east and west) and 11.34 um (north and south), so the
block is 2,208.00 x 1,391.04 um, or 3.07 mm\ :sup:`2` (sign-off 4), and four copies take about
12.3 mm\ :sup:`2`. This outline is the one the hand-off abstract carries.


Pins
====

Signal pins sit in the gaps between the macros, so each group is near the logic that uses it. Pins on the
west and east edges are on Metal3, and those on the north and south edges on Metal2.

.. list-table::
   :header-rows: 1
   :widths: 10 50 10 30

   * - Edge
     - Pins
     - Count
     - Place
   * - west
     - ``clk_adc``, ``adc_clk_ok``, ``adc_i[11:0]``, ``adc_q[11:0]``, ``adc_marker``
     - 27
     - middle of the edge, between the frame buffers
   * - north
     - ``clk_apb``, ``apb_*`` (APB4, 12-bit address, 32-bit data), ``por_n``
     - 91
     - gap between transpose bank 1 and state bank 1
   * - east
     - ``clk_out``, ``axis_tdata[31:0]``, ``axis_tvalid``, ``axis_tlast``, ``axis_tready``
     - 36
     - between the output buffer and state bank 1, upper half of the edge
   * - south
     - ``clk_core``, ``stop_req``, ``stop_ack``, ``scan_clk``, ``test_mode``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - 22
     - gap between transpose bank 0 and state bank 0

The east ports keep 65% of the clk_out period for the wire to the framer across the die, and the block uses
the remaining 3.2 ns, its clock insertion included. The ADC inputs are timed against clk_adc at the pin
(valid 5.6 ns after the rising edge, held 0.5 ns), so clk_adc and the ADC data must reach the west pins with
the same skew as at the ADC.


Supplies
========

The block has one supply pair, ``VDD`` and ``VSS``, with the SRAM array and periphery supplies joined to
them inside. Its supply pins are vertical TopMetal1 straps, 3.28 um wide, with ``VDD`` and ``VSS`` each at an
80 um pitch across the whole core. The chip's TopMetal2 straps run west to east over the block
and land on them with vias wherever they cross. The block routes signals on Metal1 to Metal5 only, so
TopMetal2 is free over the whole block. The block keeps its static IR drop within 3% on each rail at the
workload's power, fed at the crossings. Sign-off feeds each supply at its crossings with TopMetal2 straps
taken 200 um apart for each supply (``scripts/power_sources.py`` writes the points from the routed DEF),
so the chip's straps of each supply must be no further apart than that. The chip's own drop adds to this, so the chip's grid must keep its
share of the total within what the chip allows.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 34 38

   * - Clock
     - Frequency
     - Source
     - Behaviour
   * - ``clk_core``
     - 120 MHz
     - the chip's clock pad, shared by the copies
     - stops only through the stop handshake
   * - ``clk_adc``
     - 80 MHz
     - forwarded by each fiber's ADC with its data
     - may stop and restart at any phase without notice
   * - ``clk_out``
     - 100 MHz
     - the link framer
     - stops when the link drops
   * - ``clk_apb``
     - 50 MHz
     - the control MCU
     - free-running
   * - ``scan_clk``
     - 25 MHz
     - the chip's test controller
     - used only with ``test_mode`` high

The four functional clocks are asynchronous to each other, and no phase relation is assumed. Each enters a
test clock mux at its pin inside the block (``test_mode`` selects ``scan_clk``), and its tree starts there
with an insertion delay of at most 2.7 ns and a skew of at most 0.6 ns (0.5 ns on clk_out). The port
budgets of the ADC and AXI4-Stream ports are taken at the pin, so the chip balances its own side of each
budget against the insertion delays below, from the clock report of the routed layout (``make
clock_report``, sign-off 4). They run from the clock pin to the registers' clock pins, and to the SRAMs'
clock pins in the last column.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Clock
     - Registers
     - Slow, first
     - Slow, last
     - Fast, first
     - Fast, last
     - SRAMs, slow / fast
   * - ``clk_core``
     - 6,207
     - 1.501 ns
     - 1.632 ns
     - 0.644 ns
     - 0.696 ns
     - 1.356 / 0.584 ns
   * - ``clk_adc``
     - 145
     - 1.121 ns
     - 1.132 ns
     - 0.484 ns
     - 0.492 ns
     - 0.979 / 0.426 ns
   * - ``clk_out``
     - 232
     - 0.862 ns
     - 0.953 ns
     - 0.383 ns
     - 0.407 ns
     - 0.843 / 0.350 ns
   * - ``clk_apb``
     - 185
     - 1.411 ns
     - 1.475 ns
     - 0.623 ns
     - 0.653 ns
     - no SRAM The block generates no clocks. A clock that stops must stop
cleanly, without a runt pulse. The block sees a stop of clk_adc or clk_out after 8 clk_core cycles and
holds that domain in reset until the clock runs again.


Asynchronous inputs
===================

Each asynchronous input has a 6 ns maximum delay from its pin to its first register, so it must arrive
without glitches but with no timing relation to any clock.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Input
     - Synchronization
     - What the chip provides
   * - ``por_n``
     - asserts every domain reset at once, released through a reset synchronizer in each clock
     - low for at least 1 us at power-on, then high
   * - ``apb_presetn``
     - asserts the APB domain reset at once, released through a reset synchronizer in clk_apb
     - the APB bus reset, low for at least 2 clk_apb cycles
   * - ``adc_clk_ok``
     - asserts the ADC domain reset at once, and a reset synchronizer in clk_core holds the request
     - low while clk_adc is not valid, for at least 2 clk_adc cycles
   * - ``stop_req``
     - two-flop synchronizer in clk_core
     - the stop request of the chip's clock controller

``stop_ack`` leaves a clk_core register, and the chip must synchronize it into the clock that reads it.


Stop handshake
==============

clk_core may be stopped only with the handshake, for instance to change its source or to save power between
acquisitions:

1. The chip raises ``stop_req`` and keeps clk_core running.
2. The block finishes the segment in hand and drains its chain for three slots, then raises ``stop_ack``.
   This takes at most 516 clk_core cycles (4.3 us).
3. The chip stops clk_core cleanly. It may stay stopped for up to 3.43 us without losing data. A longer stop
   overruns the sample ring, the frame in hand is aborted and padded, and the next frame primes.
4. To restart, the chip starts clk_core and lowers ``stop_req``, which it may do at once.
   ``stop_ack`` falls within 4 clk_core cycles, and the block resumes. A loss of capture during the stop
   still primes the next frame.

``stop_ack`` is low while the core is in reset, so a ``por_n`` during a stop drops it, and the chip must
then run clk_core. A ``CTRL.CORE_RST`` written during a stop takes effect when clk_core runs again.


Reset sequencing
================

The chip's reset controller needs to drive only ``por_n``. The block asserts every domain reset as soon as
``por_n`` falls, whether its clocks run or not, and it releases its domains by itself once ``por_n`` rises
and the clocks run: the APB domain after 2 clk_apb edges, the core 16 clk_core edges after it has seen the
APB release, and the ADC and output domains 18 of their own clock edges after the core has cleared the
shared pointers. The ADC and output domains wait for clk_adc and clk_out, so a copy whose ADC or link is not
yet running keeps that domain in reset without holding up the rest. The chip can share ``por_n`` between the
four copies, and they then release independently. ``apb_presetn`` may follow the APB bus reset, and an APB
reset alone leaves the processing running. ``apb_pready`` is 0 while the APB domain is in reset and for one
cycle after, so a transfer that the MCU starts before the release waits and is then served.

The minimum lengths of every reset source, the release counts and what each domain's reset does alone are
in *Rivulet-DAS ports and registers*, section Resets. Software resets one domain with the ``CTRL`` bits.


Scan
====

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Use
   * - ``test_mode``
     - 0 in functional mode. At 1 the test clock muxes select ``scan_clk`` at every domain root, every
       generated reset follows ``por_n``, every SRAM is disabled, and ``scan_out`` is enabled.
   * - ``scan_en``
     - 0 in functional mode, 1 to shift
   * - ``scan_clk``
     - 25 MHz shift clock, timed only in mode ``shift``
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are held at 0 and ``scan_out`` is 0. In
``shift``, both are 1 and every port is timed against scan_clk with 10 ns of input and output delay.

There are eight chains, stitched by placement. Each holds the flops of one functional clock, so no chain
crosses a clock tree. The lengths below come from the scan stitch stage of sign-off 4's layout
(``scan_chains.rpt``) and change only with the netlist.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Chain
     - Functional clock of its flops
     - Length (flops)
   * - 0 to 4
     - ``clk_core``
     - 1,241, 1,241, 1,242, 1,241, 1,242
   * - 5
     - ``clk_adc``
     - 145
   * - 6
     - ``clk_out``
     - 232
   * - 7
     - ``clk_apb``
     - 185

The longest chain needs 1,242 scan_clk cycles to load, about 50 us at 25 MHz. ``por_n`` must be high while
shifting.

Outside test the chip must hold ``test_mode`` and ``scan_en`` at 0, and ``scan_in`` at any static level.
``scan_out`` is then 0, since each output leaves an AND gate with ``test_mode``. ``scan_clk`` may run or
stop, because while ``test_mode`` is 0 it reaches only the test clock muxes. Every SRAM is disabled while
``test_mode`` is 1.


Placement
=========

The block is placed as a hard macro. R0 keeps every interface on its side: ADC west, APB north, AXI4-Stream
east and clk_core with the test ports south. MX keeps the ADC and the stream on their sides and swaps the APB
and south edges, which suits a copy placed below a shared APB bus. R180 and MY put the ADC on the east edge,
away from a fiber's ADC on the west, and are not recommended.

Four copies fit in one column of R0 blocks, each with its ADC to the west and its framer to the east, about
2,208 um wide and 4 x 1,391 um plus the channels tall. The channel between two copies carries the APB pins of
the lower one (91 on Metal2) and the south pins of the upper one (22 on Metal2) out to the chip's buses. On
the two horizontal signal layers (Metal3 and Metal5) at a 0.42 um pitch, 113 wires need about 24 um, so a
channel of 50 um leaves half the tracks free for the chip's own wiring.

The chip should keep its standard cells at least 10 um from the block's edge, so that every edge pin keeps
room for its access wire and, where needed, an antenna diode. The abstract obstructs Metal1 to TopMetal1
where the block has shapes. Since the block's cells, wires and straps fill its whole core, the chip should
also put a routing blockage on Metal1 to TopMetal1 over the whole outline, and route over the block only on
TopMetal2. TopMetal2 is free over the whole block, apart from the chip's own supply straps described under
Supplies.

Hand-off views
==============

``make views`` writes the views into ``build/views`` from the routed database and reads them back in a fresh
session. The check fails unless the abstract's pins match the netlist's ports, every model has the same pins
with a clock-to-output arc on each output and a setup check on each timed input, and every clock-to-output
falls from the slow to the typical to the fast model.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - View
     - File
     - How it is made
   * - GDS
     - ``rivulet_das.gds``
     - the routed layout with the kit's cell and SRAM layouts merged, as ``make gds`` streams it
   * - LEF
     - ``rivulet_das.lef``
     - abstract of the routed database (``write_abstract_lef``), with the signal pins, ``VDD`` and ``VSS``
       as the TopMetal1 straps, and obstructions on Metal1 to TopMetal1
   * - Liberty
     - ``rivulet_das_slow_1p08V_125C.lib``, ``rivulet_das_typ_1p20V_25C.lib``,
       ``rivulet_das_fast_1p32V_m40C.lib``
     - timing model of mode ``func`` (``write_timing_model``), each corner in a session of its own with only
       that corner's libraries and the extracted SPEF, from the constraints without their
       ``set_driving_cell`` lines
   * - Netlist
     - ``rivulet_das.v``
     - the routed gate-level Verilog with the scan chains
   * - SPEF
     - ``rivulet_das.spef``
     - parasitics extracted from the routed layout, one extraction that serves all three corners
   * - SDC
     - ``rivulet_das_func.sdc``, ``rivulet_das_shift.sdc``
     - both modes as written after the clock trees (``write_sdc``), clocks propagated and port budgets taken
       against the mean clock arrival

The models leave out the input drivers, so the chip's own drivers count once. They hold no arcs for
``test_mode``, ``scan_en``, ``scan_clk``, ``scan_out`` and the APB inputs that no register reads, and they leave
out the exceptions that end on a port. Here these are the 6 ns bound and the hold exception on ``stop_ack``,
which the chip must synchronize in any case.
