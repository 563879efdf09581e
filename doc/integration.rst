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
test clock mux inside the block, and its tree starts there with an insertion delay of at most 2.7 ns and a
skew of at most 0.6 ns (0.5 ns on clk_out). The block generates no clocks. A clock that stops must stop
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
``shift``, both are 1 and every port is timed against scan_clk with 10 ns of input and output delay. There
are eight chains: chains 0 to 4 hold clk_core flops, and chains 5 to 7 one each of clk_adc, clk_out and
clk_apb, so no chain crosses a clock tree. The chains are stitched by placement, and their lengths are known
after the first full pass. ``por_n`` must be high while shifting.


Hand-off views
==============

The chip team receives the block as the views below. ``make views`` collects them in ``build/views`` from the
routed database and reads them back in a fresh session. The netlist, SPEF and GDS are copies of what the
routing and GDS steps wrote, and the abstract, models and constraints are written by ``make views`` itself.

.. list-table::
   :header-rows: 1
   :widths: 11 26 13 50

   * - View
     - File
     - Target
     - Contents
   * - Abstract
     - ``rivulet_das.lef``
     - ``make views``
     - outline, signal pins with their antenna areas, ``VDD`` and ``VSS`` as the TopMetal1 straps, and
       obstructions on Metal1 to TopMetal1
   * - Timing models
     - ``rivulet_das_slow_1p08V_125C.lib``, ``rivulet_das_typ_1p20V_25C.lib``,
       ``rivulet_das_fast_1p32V_m40C.lib``
     - ``make views``
     - mode ``func`` at one corner each, written in a session with only that corner's libraries and the
       extracted SPEF, from the constraints without their ``set_driving_cell`` lines
   * - Constraints
     - ``rivulet_das_func.sdc``, ``rivulet_das_shift.sdc``
     - ``make views``
     - both modes as written after the clock trees, with clocks propagated and port budgets taken against the
       mean clock arrival
   * - Netlist
     - ``rivulet_das.v``
     - ``make final``
     - the routed gate-level Verilog with the scan chains
   * - SPEF
     - ``rivulet_das.spef``
     - ``make final``
     - parasitics extracted from the routed layout, one extraction that serves all three corners
   * - GDS
     - ``rivulet_das.gds``
     - ``make gds``
     - the routed layout with the kit's cell and SRAM layouts merged

The models leave out the input drivers, so the chip's own drivers count once. They hold no arcs for
``test_mode``, ``scan_en``, ``scan_clk``, ``scan_out`` and the APB inputs that no register reads, and they leave
out the exceptions that end on a port. Here these are the 6 ns bound and the hold exception on ``stop_ack``,
which the chip must synchronize in any case.

The check fails unless the abstract's pins match the netlist's ports, every signal pin carries the antenna
areas described below, every model has the same pins with a clock-to-output arc on each output and a setup
check on each timed input, and every clock-to-output falls from the slow to the typical to the fast model.

Antenna areas
-------------

Every signal pin of the abstract carries an ``ANTENNAGATEAREA``, and every pin whose net has a driver or an
antenna diode inside the block also carries an ``ANTENNADIFFAREA``. ``flow/abstract_antenna.tcl`` writes them
from the routed database. The gate area is the sum of the gate areas of the cell and SRAM pins on the pin's
net, and the diffusion area the sum over its drivers and diodes, both from the kit's LEF values. The areas are
given on the highest layer that the net uses inside the block, because the gate or driver reaches the pin
only once that layer is made. The partial metal and cut areas and the ``ANTENNAMAX*CAR`` ratios come from the
abstract writer and describe the block's own wiring of the net. The view check sums the areas again from the
routed netlist and the kit's abstracts, and fails on a pin where one is missing or differs.

In the sign-off 4 layout, each input reaches a single cell, and most inputs have gate areas of 0.11 to
0.23 um\ :sup:`2`. ``clk_apb`` and ``scan_clk`` drive larger buffers, with 0.7254 um\ :sup:`2` and
1.4508 um\ :sup:`2`, the largest. ``adc_clk_ok`` also has an antenna diode of 2.0154 um\ :sup:`2`. The 26 APB inputs that no register reads reach no gate and have a gate area of 0. Each
output is driven by one cell with 0.63 to 0.71 um\ :sup:`2` of diffusion.

The chip's router treats each pin as the end of one of its own nets:

* On a net into an input, the block's gate area is the gate that the chip's metal charges. The kit allows a
  cumulative ratio of 200 between metal and gate area without diffusion, so a data input with
  0.1807 um\ :sup:`2` of gate can take about 36 um\ :sup:`2` of metal, the block's own partial area included.
  That is about 165 um of 0.20 um wide Metal3. A net that the chip shares between the four copies
  (``clk_core``, ``clk_apb``, ``por_n``) sees the sum of their gate areas, four times the value of one pin.
* On a net from an output, the diffusion of the block's driver discharges the chip's wires, so the kit's
  diffusion rule applies to the chip's receivers on that net. With 0.6324 um\ :sup:`2` the allowed ratio rises
  to about 12,600. The driver only reaches the pin from the layer that the area names, so it does not protect
  the chip's wires below that layer.
* The block's side of each net already meets the kit's rules (no antenna violation at sign-off 4), and the
  chip repairs its own side. Where the
  chip's metal exceeds the ratio allowed by the block's gate area, the chip places an antenna diode next to
  the pin (``sg13g2_antennanp`` adds 2.0154 um\ :sup:`2` and lifts the ratio to about 40,000) or moves its
  last wire into the pin to a higher layer.

The chip's antenna check can warn that the unread APB inputs have no gate area. That is expected, since
their nets end at the pin.

