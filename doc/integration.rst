==============================
Rivulet-DAS integration notes
==============================

Rivulet-DAS is delivered as one hard block, ``rivulet_das``, and the interrogator chip places four copies,
one per fiber. Each copy has its own ADC clock, marker and AXI4-Stream link, and the copies can share
clk_core, clk_apb and ``por_n``. Nothing in the block depends on another copy. The ports and registers are
specified in *Rivulet-DAS ports and registers*, and the design in *Rivulet-DAS specification*.


Outline
=======

The outline is fixed at 2,208.00 x 1,391.04 um (3.07 mm\ :sup:`2`), with a core of 2,187.84 x 1,368.36 um
inside a margin of 10.08 um (east and west) and 11.34 um (north and south). It is the outline at RTL freeze,
where the netlist's cells and macros, with the scan flops swapped in, filled 52% of the core at the start of
placement, at an aspect ratio of 1.6 : 1 with the long side west to east. The floorplan holds it whatever
the netlist, so an ECO does not move it, and four copies take about 12.3 mm\ :sup:`2`. The hand-off abstract
carries this outline.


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
so the chip's straps of each supply must be no further apart than that. Fed so, the block's own static drop
is 0.94 mV (0.078%) on the worse rail at the typical corner (sign-off 5). The chip's own drop adds to this,
so the chip's grid must keep its share of the total within what the chip allows.

The power of one copy over the workload run (about 1 ms of the bench's 19 pulses, with clock stops and
resets) comes from sign-off's power check on the routed layout with the run's switching activity. The
whole sign-off reports the typical corner, and ``make power-corners`` runs the same check at the slow and
fast corners.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Corner
     - Power (mW)
     - Run
   * - slow, 1.08 V, 125 C
     - 54.0
     - ``make power-corners``, sign-off 5 layout
   * - typical, 1.20 V, 25 C
     - 65.8
     - sign-off 5
   * - fast, 1.32 V, -40 C
     - 81.3
     - ``make power-corners``, sign-off 5 layout

Four copies take about four times as much, with clk_core and clk_apb shared.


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
clock_report``, sign-off 5). They run from the clock pin to the registers' clock pins, and to the SRAMs'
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
     - 1.512 ns
     - 1.654 ns
     - 0.662 ns
     - 0.715 ns
     - 1.381 / 0.602 ns
   * - ``clk_adc``
     - 145
     - 1.015 ns
     - 1.024 ns
     - 0.440 ns
     - 0.446 ns
     - 0.872 / 0.380 ns
   * - ``clk_out``
     - 232
     - 0.903 ns
     - 0.962 ns
     - 0.394 ns
     - 0.419 ns
     - 0.841 / 0.357 ns
   * - ``clk_apb``
     - 185
     - 1.352 ns
     - 1.452 ns
     - 0.599 ns
     - 0.644 ns
     - no SRAM

The block generates no clocks. A clock that stops must stop
cleanly, without a runt pulse. The block sees a stop of clk_adc or clk_out after 8 clk_core cycles and
holds that domain in reset until the clock runs again.


Asynchronous inputs
===================

``por_n``, ``adc_clk_ok`` and ``stop_req`` have a 6 ns maximum delay from the pin to the first register,
so each must arrive without glitches but with no timing relation to any clock. ``apb_presetn`` asserts the
APB domain reset asynchronously too, but it comes with the APB bus and is timed with the other APB inputs
against clk_apb.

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
3. The chip stops clk_core cleanly. It may stay stopped for up to 3.43 us without losing data, once the
   block has caught up with the ADC after any earlier stop, which takes up to 110 us from the fall of that
   stop's ``stop_req``. A longer stop overruns the sample ring, and the frame whose record is still being
   written is aborted and padded. The next frame primes only if the ring filled before ``stop_req`` fell.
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

Each reset source has a minimum length. A pulse only has to pass the reset tree cleanly, because the block
then runs its full release sequence.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Source
     - Minimum
     - Domain held in reset at least
   * - ``por_n`` low
     - 1 us
     - every domain, through its full release sequence
   * - ``apb_presetn`` low
     - 2 clk_apb cycles
     - 2 clk_apb cycles
   * - ``adc_clk_ok`` low
     - 2 clk_adc cycles
     - 18 clk_adc cycles after the ring clear
   * - ``CTRL.CORE_RST``
     - one write of 1, then a write of 0
     - 17 clk_core cycles, and the ADC and output domains until their clears
   * - ``CTRL.ADC_RST``, ``CTRL.OUT_RST``
     - one write of 1, then a write of 0
     - 18 clk_adc or clk_out cycles after the ring or output buffer clear

``adc_clk_ok`` tells the block that clk_adc is valid. The chip lowers it while the ADC clock is absent or
unstable, and the ADC domain then stays in reset and the frame being captured aborts. The release counts
and what each domain's reset does alone are in *Rivulet-DAS ports and registers*, section Resets. Software
resets one domain with the ``CTRL`` bits.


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
crosses a clock tree. The lengths below come from the scan stitch stage of sign-off 5's layout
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


Output stream and frame loss
============================

Each accepted marker gives one packet of 512 words on the AXI4-Stream port, ``axis_tlast`` on the last, in
marker order. A word that the core writes reaches the port within one clk_core cycle and six clk_out cycles
(68.3 ns) while ``axis_tready`` is high. The one exception is a frame that starts while the aborted frame
before it is still being padded, as after an early marker. Its words wait in the output buffer behind the
padding and are not held to that limit. The output-path testbench measures their longest wait from write to
port as 995.7 clk_core cycles (8.3 us) after an early marker, over five seeds, and fails above 1,033 cycles,
which is 512 padding words at one every other cycle plus the normal limit. The output-path testbench measures 60.0 ns as the worst latency of
the others (``tests/unit/run_out_path.sh``, five seeds).

Only the frame that an event interrupts is lost, and the counters in the registers say what happened:

* An early marker, a ring overrun, an ADC reset or a clk_adc stop while a record is being written aborts
  that frame. It is sent with the channels done so far and padded with 0x80008000 to 512 words, and
  counted in ``FRAMES_ABORTED`` with its channel count in ``ABORT_CHANNELS``. After an overrun or an ADC
  reset, each later record whose marker was written opens a frame that aborts at once, with no channels.
* A frame that finds the output buffer full at its start is not sent and is counted in ``FRAMES_DROPPED``. A
  frame cut by a full buffer is padded as space returns.
* An output reset or a clk_out stop ends the packet in hand. One closing word 0x80008000 with ``axis_tlast``
  follows the release, so that packet is shorter than 512 words, unless 511 words had been taken, when it is
  whole with 0x8000 in channels 1,022 and 1,023. The framer should drop a short packet. ``por_n`` clears the
  port's word counter, so a packet that it cuts is not closed. A framer that is not reset with the block sees
  it joined to the next packet, which is then longer than 512 words. The next packet carries the first frame
  after power-on, which primes, so dropping the joined packet loses no estimate.
* A core reset loses the frame in hand and any frame already decided behind it, each counted in
  ``FRAMES_STARTED`` and ``FRAMES_ABORTED`` too.
* After power-on, a change of carrier or gauge length, capture lost during a clk_core stop or two missed
  pulses, the next frame primes and carries 0x8000 in every channel (``FRAMES_PRIMED``).

*Rivulet-DAS ports and registers*, section Frame loss, gives the full table.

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

Revision 1.1
============

Revision 1.1 adds the programmable outlier rule (register ``OUTLIER`` at 0x02C, ``ID`` 0x5244_0002), made as
a functional ECO on the routed layout of release 1.0. For the chip it changes little:

* No pin, macro, outline or power-grid shape moves, and the pin table below holds for both revisions. The
  abstract is rebuilt from the ECO layout (``make eco1-views``), and the check that it runs finds its pin
  table equal to the one below.
* The timing views, netlist, SPEF and GDS are new and must replace those of 1.0. Three clock leaf
  buffers were added for the new flops. At the slow corner the latest clk_core arrival is now 1.714 ns
  (1.654 ns in 1.0) and the clk_core skew 0.201 ns (0.142 ns in 1.0), both within the limits of 2.7 ns
  and 0.6 ns (release 1.1 run). Run record ECO 1 explains the rise and gives the ECO's clock report for
  every domain.
* Scan chains 2 and 7 are longer by 18 and 12 flops (1,260 and 197). The other six are unchanged.
* Software sees the new register and the new ``ID``. Until ``OUTLIER`` is written, the block behaves as
  release 1.0, apart from ``apb_pslverr``, which now marks addresses above 0x02C.

The ECO's sign-off, run record ECO 1, gives its figures, the cells that it added, removed and resized, and
what was not run.

Open items and checks not run
=============================

The block is not signed off. Sign-off passes every check but one: the mutant check's full draw, where the
testbench catches 21 of 30 mutants and 26 are needed. Two of the nine survivors are equivalent to the
design, which the check's proof could not decide, and seven change no port under any input that the
specification allows. The README and the run record of the mutant attempts give each survivor's cause.

The figures in these notes come from sign-off 5 (commit ``acc62b8``). Release 1.0 is commit ``02193a6``,
whose RTL, constraints and flow are the same, and its release run from a clean checkout gave the same
layout figures and clock table.

Some checks were left out or see only part of the block:

* The kit's density rules are not run, since they apply to the filled chip. The block has no fill.
* DRC and LVS treat the SRAMs as black boxes, and the crossings check does not look inside the dual-port
  SRAM, whose ports take unrelated clocks.
* The equivalence checks compare the netlists with ``scan_en`` and ``test_mode`` at 0. The scan chains are
  covered by the project's own shift simulation through all eight chains.
* The IR drop is static and assumes the chip's TopMetal2 straps described under Supplies. Power is taken
  from a simulation without cell delays, so glitch power is left out.
* The stricter antenna deck covers the block's own nets. The chip's wires into the block's pins are the
  chip's to check, with the antenna areas of the abstract.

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
It also fails when the pin table below no longer matches the abstract, and ``make pin_table`` then writes it
again.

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

In the sign-off 5 layout, each input reaches a single cell, and most inputs have gate areas of 0.11 to
0.23 um\ :sup:`2`. ``clk_apb`` and ``scan_clk`` drive larger buffers, with 0.7254 um\ :sup:`2` and
1.6640 um\ :sup:`2`, the largest. No input has an antenna diode in this layout, so no input carries a
diffusion area. The 26 APB inputs that no register reads reach no gate and have a gate area of 0. Each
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
* The block's side of each net already meets the kit's rules (no antenna violation at sign-off 5, with the sign-off check and the stricter deck), and the
  chip repairs its own side. Where the
  chip's metal exceeds the ratio allowed by the block's gate area, the chip places an antenna diode next to
  the pin (``sg13g2_antennanp`` adds 2.0154 um\ :sup:`2` and lifts the ratio to about 40,000) or moves its
  last wire into the pin to a higher layer.

The chip's antenna check can warn that the unread APB inputs have no gate area. That is expected, since
their nets end at the pin.


Pin table
=========

Every signal pin of the abstract is listed below with its place on the die edge and the clock that times it
in mode func. In mode shift every port is timed against ``scan_clk`` instead. Each of the four copies has its
pins at the same place relative to its own lower-left corner, and a mirrored or rotated copy moves them with
it.

.. Pin table generated by scripts/pin_table.py (make pin_table). Edit the script, not the table.

This table is generated by ``scripts/pin_table.py`` (``make pin_table``) from the abstract and the hand-off
constraints of mode func. The abstract is 2208.00 x 1391.04 um and has 176 signal pins, each a rectangle
0.20 um wide and 0.72 um deep at the die edge. A position is the middle of the pin on the die edge, measured
from the block's lower-left corner. Bus bits share a row where they sit next to each other at an even pitch.

The clock column gives the clock that mode func's constraints time the port against, as
``rivulet_das_func.sdc`` has them. A mean arrival means that the budget counts from the clock's mean arrival
at the block's registers rather than from the pin. An asynchronous port has no clock but a bound on its wire
and buffer delay, a port held at 0 is set by case analysis, and a port with none is not timed in mode func at
all.

.. list-table::
   :header-rows: 1
   :widths: 24 9 8 9 16 16 18

   * - Pin
     - Direction
     - Side
     - Layer
     - x (um)
     - y (um)
     - Clock
   * - ``clk_adc``
     - input
     - west
     - Metal3
     - 0.00
     - 699.30
     - clock input
   * - ``adc_q[9:1]``
     - input
     - west
     - Metal3
     - 0.00
     - 714.42 to 721.14, pitch 0.84
     - clk_adc
   * - ``adc_q[10]``
     - input
     - west
     - Metal3
     - 0.00
     - 721.98
     - clk_adc
   * - ``adc_i[8]``
     - input
     - west
     - Metal3
     - 0.00
     - 722.82
     - clk_adc
   * - ``adc_i[1:0]``
     - input
     - west
     - Metal3
     - 0.00
     - 723.66 to 724.50, pitch 0.84
     - clk_adc
   * - ``adc_i[7]``
     - input
     - west
     - Metal3
     - 0.00
     - 725.34
     - clk_adc
   * - ``adc_i[10]``
     - input
     - west
     - Metal3
     - 0.00
     - 726.18
     - clk_adc
   * - ``adc_i[2]``
     - input
     - west
     - Metal3
     - 0.00
     - 727.02
     - clk_adc
   * - ``adc_q[11]``
     - input
     - west
     - Metal3
     - 0.00
     - 727.86
     - clk_adc
   * - ``adc_i[11]``
     - input
     - west
     - Metal3
     - 0.00
     - 728.70
     - clk_adc
   * - ``adc_i[6]``
     - input
     - west
     - Metal3
     - 0.00
     - 729.54
     - clk_adc
   * - ``adc_q[0]``
     - input
     - west
     - Metal3
     - 0.00
     - 730.38
     - clk_adc
   * - ``adc_i[9]``
     - input
     - west
     - Metal3
     - 0.00
     - 731.22
     - clk_adc
   * - ``adc_i[4]``
     - input
     - west
     - Metal3
     - 0.00
     - 732.06
     - clk_adc
   * - ``adc_marker``
     - input
     - west
     - Metal3
     - 0.00
     - 732.90
     - clk_adc
   * - ``adc_i[5]``
     - input
     - west
     - Metal3
     - 0.00
     - 733.74
     - clk_adc
   * - ``adc_i[3]``
     - input
     - west
     - Metal3
     - 0.00
     - 734.58
     - clk_adc
   * - ``adc_clk_ok``
     - input
     - west
     - Metal3
     - 0.00
     - 735.42
     - asynchronous, 6 ns
   * - ``apb_pwdata[0]``
     - input
     - north
     - Metal2
     - 1172.64
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_pwdata[11]``
     - input
     - north
     - Metal2
     - 1173.60
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_pwdata[4]``
     - input
     - north
     - Metal2
     - 1174.56
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_pwdata[10]``
     - input
     - north
     - Metal2
     - 1175.52
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_pwdata[6:5]``
     - input
     - north
     - Metal2
     - 1176.48 to 1177.44, pitch 0.96
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_pwdata[2]``
     - input
     - north
     - Metal2
     - 1178.40
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_pwdata[9:8]``
     - input
     - north
     - Metal2
     - 1179.36 to 1180.32, pitch 0.96
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_pstrb[1]``
     - input
     - north
     - Metal2
     - 1181.28
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_pwdata[1]``
     - input
     - north
     - Metal2
     - 1182.24
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_pstrb[0]``
     - input
     - north
     - Metal2
     - 1183.20
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_pwdata[3]``
     - input
     - north
     - Metal2
     - 1184.16
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_pwdata[7]``
     - input
     - north
     - Metal2
     - 1185.12
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_pwdata[31:29]``
     - input
     - north
     - Metal2
     - 1186.08 to 1188.00, pitch 0.96
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_prdata[25]``
     - output
     - north
     - Metal2
     - 1188.96
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_prdata[18]``
     - output
     - north
     - Metal2
     - 1189.92
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_pwdata[28]``
     - input
     - north
     - Metal2
     - 1190.88
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_presetn``
     - input
     - north
     - Metal2
     - 1191.84
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_pwdata[27]``
     - input
     - north
     - Metal2
     - 1192.80
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_pwrite``
     - input
     - north
     - Metal2
     - 1193.76
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_pwdata[26]``
     - input
     - north
     - Metal2
     - 1194.72
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_prdata[28]``
     - output
     - north
     - Metal2
     - 1195.68
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_prdata[30]``
     - output
     - north
     - Metal2
     - 1196.64
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_pslverr``
     - output
     - north
     - Metal2
     - 1197.60
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_prdata[22]``
     - output
     - north
     - Metal2
     - 1198.56
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_psel``
     - input
     - north
     - Metal2
     - 1199.52
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_pready``
     - output
     - north
     - Metal2
     - 1200.48
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_penable``
     - input
     - north
     - Metal2
     - 1201.44
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_prdata[0]``
     - output
     - north
     - Metal2
     - 1202.40
     - 1391.04
     - clk_apb (mean arrival)
   * - ``por_n``
     - input
     - north
     - Metal2
     - 1203.36
     - 1391.04
     - asynchronous, 6 ns
   * - ``apb_prdata[1]``
     - output
     - north
     - Metal2
     - 1204.32
     - 1391.04
     - clk_apb (mean arrival)
   * - ``clk_apb``
     - input
     - north
     - Metal2
     - 1205.28
     - 1391.04
     - clock input
   * - ``apb_prdata[23]``
     - output
     - north
     - Metal2
     - 1206.24
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_prdata[21]``
     - output
     - north
     - Metal2
     - 1207.20
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_paddr[1:0]``
     - input
     - north
     - Metal2
     - 1208.16 to 1209.12, pitch 0.96
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_prdata[2]``
     - output
     - north
     - Metal2
     - 1210.08
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_paddr[8:5]``
     - input
     - north
     - Metal2
     - 1211.04 to 1213.92, pitch 0.96
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_paddr[9]``
     - input
     - north
     - Metal2
     - 1214.88
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_paddr[4:3]``
     - input
     - north
     - Metal2
     - 1215.84 to 1216.80, pitch 0.96
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_paddr[11:10]``
     - input
     - north
     - Metal2
     - 1217.76 to 1218.72, pitch 0.96
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_paddr[2]``
     - input
     - north
     - Metal2
     - 1219.68
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_prdata[11]``
     - output
     - north
     - Metal2
     - 1220.64
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_prdata[3]``
     - output
     - north
     - Metal2
     - 1221.60
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_prdata[10:9]``
     - output
     - north
     - Metal2
     - 1222.56 to 1223.52, pitch 0.96
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_prdata[16]``
     - output
     - north
     - Metal2
     - 1224.48
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_prdata[20]``
     - output
     - north
     - Metal2
     - 1225.44
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_prdata[6]``
     - output
     - north
     - Metal2
     - 1226.40
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_prdata[8]``
     - output
     - north
     - Metal2
     - 1227.36
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_prdata[4]``
     - output
     - north
     - Metal2
     - 1228.32
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_prdata[14:13]``
     - output
     - north
     - Metal2
     - 1229.28 to 1230.24, pitch 0.96
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_prdata[12]``
     - output
     - north
     - Metal2
     - 1231.20
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_prdata[7]``
     - output
     - north
     - Metal2
     - 1232.16
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_prdata[15]``
     - output
     - north
     - Metal2
     - 1233.12
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_prdata[29]``
     - output
     - north
     - Metal2
     - 1234.08
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_prdata[31]``
     - output
     - north
     - Metal2
     - 1235.04
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_prdata[5]``
     - output
     - north
     - Metal2
     - 1236.00
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_prdata[24]``
     - output
     - north
     - Metal2
     - 1239.84
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_prdata[27]``
     - output
     - north
     - Metal2
     - 1240.80
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_prdata[19]``
     - output
     - north
     - Metal2
     - 1241.76
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_prdata[17]``
     - output
     - north
     - Metal2
     - 1242.72
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_prdata[26]``
     - output
     - north
     - Metal2
     - 1243.68
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_pwdata[25:19]``
     - input
     - north
     - Metal2
     - 1320.48 to 1326.24, pitch 0.96
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_pwdata[18:12]``
     - input
     - north
     - Metal2
     - 1381.92 to 1387.68, pitch 0.96
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_pstrb[3:2]``
     - input
     - north
     - Metal2
     - 1388.64 to 1389.60, pitch 0.96
     - 1391.04
     - clk_apb (mean arrival)
   * - ``apb_pprot[2:0]``
     - input
     - north
     - Metal2
     - 1390.56 to 1392.48, pitch 0.96
     - 1391.04
     - clk_apb (mean arrival)
   * - ``clk_out``
     - input
     - east
     - Metal3
     - 2208.00
     - 1015.14
     - clock input
   * - ``axis_tdata[23]``
     - output
     - east
     - Metal3
     - 2208.00
     - 1021.02
     - clk_out
   * - ``axis_tdata[12]``
     - output
     - east
     - Metal3
     - 2208.00
     - 1021.86
     - clk_out
   * - ``axis_tdata[18]``
     - output
     - east
     - Metal3
     - 2208.00
     - 1022.70
     - clk_out
   * - ``axis_tdata[30]``
     - output
     - east
     - Metal3
     - 2208.00
     - 1025.22
     - clk_out
   * - ``axis_tdata[11]``
     - output
     - east
     - Metal3
     - 2208.00
     - 1031.10
     - clk_out
   * - ``axis_tdata[19]``
     - output
     - east
     - Metal3
     - 2208.00
     - 1032.78
     - clk_out
   * - ``axis_tdata[6]``
     - output
     - east
     - Metal3
     - 2208.00
     - 1034.46
     - clk_out
   * - ``axis_tdata[27]``
     - output
     - east
     - Metal3
     - 2208.00
     - 1035.30
     - clk_out
   * - ``axis_tdata[22]``
     - output
     - east
     - Metal3
     - 2208.00
     - 1042.02
     - clk_out
   * - ``axis_tdata[10:9]``
     - output
     - east
     - Metal3
     - 2208.00
     - 1042.86 to 1043.70, pitch 0.84
     - clk_out
   * - ``axis_tdata[17]``
     - output
     - east
     - Metal3
     - 2208.00
     - 1044.54
     - clk_out
   * - ``axis_tdata[13]``
     - output
     - east
     - Metal3
     - 2208.00
     - 1050.42
     - clk_out
   * - ``axis_tdata[28]``
     - output
     - east
     - Metal3
     - 2208.00
     - 1052.10
     - clk_out
   * - ``axis_tlast``
     - output
     - east
     - Metal3
     - 2208.00
     - 1053.78
     - clk_out
   * - ``axis_tready``
     - input
     - east
     - Metal3
     - 2208.00
     - 1056.30
     - clk_out
   * - ``axis_tdata[15]``
     - output
     - east
     - Metal3
     - 2208.00
     - 1057.14
     - clk_out
   * - ``axis_tvalid``
     - output
     - east
     - Metal3
     - 2208.00
     - 1057.98
     - clk_out
   * - ``axis_tdata[29]``
     - output
     - east
     - Metal3
     - 2208.00
     - 1059.66
     - clk_out
   * - ``axis_tdata[3]``
     - output
     - east
     - Metal3
     - 2208.00
     - 1060.50
     - clk_out
   * - ``axis_tdata[5]``
     - output
     - east
     - Metal3
     - 2208.00
     - 1061.34
     - clk_out
   * - ``axis_tdata[16]``
     - output
     - east
     - Metal3
     - 2208.00
     - 1062.18
     - clk_out
   * - ``axis_tdata[31]``
     - output
     - east
     - Metal3
     - 2208.00
     - 1063.02
     - clk_out
   * - ``axis_tdata[2]``
     - output
     - east
     - Metal3
     - 2208.00
     - 1068.06
     - clk_out
   * - ``axis_tdata[24]``
     - output
     - east
     - Metal3
     - 2208.00
     - 1069.74
     - clk_out
   * - ``axis_tdata[26]``
     - output
     - east
     - Metal3
     - 2208.00
     - 1070.58
     - clk_out
   * - ``axis_tdata[14]``
     - output
     - east
     - Metal3
     - 2208.00
     - 1072.26
     - clk_out
   * - ``axis_tdata[8:7]``
     - output
     - east
     - Metal3
     - 2208.00
     - 1077.30 to 1078.98, pitch 1.68
     - clk_out
   * - ``axis_tdata[1]``
     - output
     - east
     - Metal3
     - 2208.00
     - 1081.50
     - clk_out
   * - ``axis_tdata[4]``
     - output
     - east
     - Metal3
     - 2208.00
     - 1083.18
     - clk_out
   * - ``axis_tdata[0]``
     - output
     - east
     - Metal3
     - 2208.00
     - 1085.70
     - clk_out
   * - ``axis_tdata[21:20]``
     - output
     - east
     - Metal3
     - 2208.00
     - 1086.54 to 1087.38, pitch 0.84
     - clk_out
   * - ``axis_tdata[25]``
     - output
     - east
     - Metal3
     - 2208.00
     - 1088.22
     - clk_out
   * - ``stop_ack``
     - output
     - south
     - Metal2
     - 1172.64
     - 0.00
     - asynchronous, 6 ns
   * - ``stop_req``
     - input
     - south
     - Metal2
     - 1173.60
     - 0.00
     - asynchronous, 6 ns
   * - ``scan_en``
     - input
     - south
     - Metal2
     - 1174.56
     - 0.00
     - held at 0
   * - ``scan_out[3:2]``
     - output
     - south
     - Metal2
     - 1175.52 to 1176.48, pitch 0.96
     - 0.00
     - none in mode func
   * - ``scan_out[4]``
     - output
     - south
     - Metal2
     - 1177.44
     - 0.00
     - none in mode func
   * - ``scan_in[3:0]``
     - input
     - south
     - Metal2
     - 1178.40 to 1181.28, pitch 0.96
     - 0.00
     - clk_core (mean arrival)
   * - ``scan_clk``
     - input
     - south
     - Metal2
     - 1212.96
     - 0.00
     - none in mode func
   * - ``scan_out[6:5]``
     - output
     - south
     - Metal2
     - 1231.20 to 1232.16, pitch 0.96
     - 0.00
     - none in mode func
   * - ``scan_out[7]``
     - output
     - south
     - Metal2
     - 1233.12
     - 0.00
     - none in mode func
   * - ``scan_out[0]``
     - output
     - south
     - Metal2
     - 1236.00
     - 0.00
     - none in mode func
   * - ``clk_core``
     - input
     - south
     - Metal2
     - 1241.76
     - 0.00
     - clock input
   * - ``scan_out[1]``
     - output
     - south
     - Metal2
     - 1316.64
     - 0.00
     - none in mode func
   * - ``test_mode``
     - input
     - south
     - Metal2
     - 1321.44
     - 0.00
     - held at 0
   * - ``scan_in[7:4]``
     - input
     - south
     - Metal2
     - 1389.60 to 1392.48, pitch 0.96
     - 0.00
     - clk_core (mean arrival)

.. End of the generated pin table.


Compact derivative
==================

Release 2.0, the compact derivative, is revision 1.1 laid out again from synthesis for a chip with less room
for each fiber. Its registers, ports, function and ``ID`` (0x5244_0002) are exactly those of revision 1.1, and
everything in these notes about clocks, resets, scan modes, the stop handshake and the output stream holds
for it. What differs is physical:

* The die is 1,914.24 x 1,205.82 um (2.31 mm\ :sup:`2`, 24.8% below release 1.0), with a core of 1,894.08 x
  1,183.14 um that cells and macros fill to 70.1% at the start of placement.
* The macros keep their kinds and edges, but the transpose banks stand back to back in the middle of the
  band, the state banks one channel west of the output buffer, and the output buffer alone on the east edge,
  centred (the specification's section Compact derivative).
* Every pin comes from a committed plan, in the section Compact derivative pins below. The groups keep their
  edges, but every offset differs from the block's, so the chip's routing to the block must follow the new
  table.
* The grid has the block's pitches, with 23 VDD and 24 VSS straps on TopMetal1 over the smaller core.
  TopMetal2 is free, and the feed points assume the chip's TopMetal2 straps as described under Supplies.
* Scan has eight chains as in the block: five of 1,245 flops in clk_core, then 145, 232 and 197 in clk_adc,
  clk_out and clk_apb, which the longest chain loads in 1,245 scan_clk cycles.
* 46 groups of spare cells are placed for later metal-only ECOs.

The hand-off views are made by ``make compact-views`` into ``build/compact/views``: the abstract, a timing
model per corner, the routed netlist, SPEF, the mode constraints, the GDS and the spare table
``rivulet_das_spares.csv`` (name, type, place and orientation of every spare and tie cell).

Spare cells
-----------

Each group holds two NAND2, two NOR2, two inverters, an AOI21, an OAI21, a MUX2, a buffer of drive 4 and two
scan flops with reset (``sg13g2_sdfrbpq_1``), 12 cells in two abutted rows of 37.44 x 7.56 um, with one
tie-high cell (the two reset pins) and four tie-low cells (every other input). No output is loaded. The
flops are on no scan chain, with clock, data, scan data and scan enable tied low. Every point of the rows is
within 137 um of a group. A metal-only ECO takes a spare by cutting its inputs from the tie nets and
wiring them to the new logic. A flop that is used must have its clock, reset and scan pins joined as a
functional flop would, and it stays off the chains unless the ECO restitches one. The cells are fixed and
marked do-not-touch in the database, so a later run of the flow's repair steps leaves them in place.

The table gives the lower-left corner of each group's cells, from the spare table of the routed layout
(``scripts/spare_table.py``).

.. Spare group table generated by scripts/spare_table.py. Edit the script, not the table.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 14 14

   * - Group
     - West edge, x (um)
     - South edge, y (um)
     - Cells
     - Ties
   * - 0
     - 715.68
     - 105.84
     - 12
     - 5
   * - 1
     - 802.08
     - 105.84
     - 12
     - 5
   * - 2
     - 1664.16
     - 105.84
     - 12
     - 5
   * - 3
     - 1790.88
     - 105.84
     - 12
     - 5
   * - 4
     - 85.92
     - 302.40
     - 12
     - 5
   * - 5
     - 275.52
     - 302.40
     - 12
     - 5
   * - 6
     - 465.12
     - 302.40
     - 12
     - 5
   * - 7
     - 654.24
     - 302.40
     - 12
     - 5
   * - 8
     - 843.84
     - 302.40
     - 12
     - 5
   * - 9
     - 1032.96
     - 302.40
     - 12
     - 5
   * - 10
     - 1222.56
     - 302.40
     - 12
     - 5
   * - 11
     - 1412.16
     - 302.40
     - 12
     - 5
   * - 12
     - 1601.28
     - 302.40
     - 12
     - 5
   * - 13
     - 1790.88
     - 226.80
     - 12
     - 5
   * - 14
     - 85.92
     - 498.96
     - 12
     - 5
   * - 15
     - 275.52
     - 498.96
     - 12
     - 5
   * - 16
     - 465.12
     - 498.96
     - 12
     - 5
   * - 17
     - 654.24
     - 498.96
     - 12
     - 5
   * - 18
     - 843.84
     - 430.92
     - 12
     - 5
   * - 19
     - 1032.96
     - 430.92
     - 12
     - 5
   * - 20
     - 1222.56
     - 498.96
     - 12
     - 5
   * - 21
     - 1412.16
     - 498.96
     - 12
     - 5
   * - 22
     - 1601.28
     - 498.96
     - 12
     - 5
   * - 23
     - 85.92
     - 699.30
     - 12
     - 5
   * - 24
     - 275.52
     - 699.30
     - 12
     - 5
   * - 25
     - 465.12
     - 699.30
     - 12
     - 5
   * - 26
     - 654.24
     - 699.30
     - 12
     - 5
   * - 27
     - 843.84
     - 763.56
     - 12
     - 5
   * - 28
     - 1032.96
     - 763.56
     - 12
     - 5
   * - 29
     - 1222.56
     - 699.30
     - 12
     - 5
   * - 30
     - 1412.16
     - 699.30
     - 12
     - 5
   * - 31
     - 1601.28
     - 699.30
     - 12
     - 5
   * - 32
     - 85.92
     - 895.86
     - 12
     - 5
   * - 33
     - 275.52
     - 895.86
     - 12
     - 5
   * - 34
     - 465.12
     - 895.86
     - 12
     - 5
   * - 35
     - 654.24
     - 895.86
     - 12
     - 5
   * - 36
     - 843.84
     - 895.86
     - 12
     - 5
   * - 37
     - 1032.96
     - 895.86
     - 12
     - 5
   * - 38
     - 1222.56
     - 895.86
     - 12
     - 5
   * - 39
     - 1412.16
     - 895.86
     - 12
     - 5
   * - 40
     - 1601.28
     - 895.86
     - 12
     - 5
   * - 41
     - 1790.88
     - 963.90
     - 12
     - 5
   * - 42
     - 715.68
     - 1092.42
     - 12
     - 5
   * - 43
     - 802.08
     - 1092.42
     - 12
     - 5
   * - 44
     - 1664.16
     - 1092.42
     - 12
     - 5
   * - 45
     - 1790.88
     - 1092.42
     - 12
     - 5

.. End of the generated spare group table.


Compact derivative pins
=======================

The compact derivative (release 2.0) lays revision 1.1 out again in a die of 1,914.24 x 1,205.82 um. Its pins
are not left to the pin placer. Every signal pin is placed exactly where a committed pin plan puts it, so the
chip can lay its buses to the derivative before its layout is finished, and a later run of the layout cannot
move them. Each interface is one group on its own edge, in the room that the macros leave there:

.. list-table::
   :header-rows: 1
   :widths: 10 30 8 12 40

   * - Edge
     - Interface
     - Count
     - Clock
     - Place
   * - west
     - ADC
     - 27
     - ``clk_adc``
     - middle of the edge, between the frame buffers
   * - north
     - APB and ``por_n``
     - 91
     - ``clk_apb``
     - gap between frame buffer bank 1 and state bank 1
   * - east
     - AXI4-Stream
     - 36
     - ``clk_out``
     - corner above the output buffer
   * - south
     - ``clk_core``, stop handshake, scan and ``test_mode``
     - 22
     - ``clk_core``
     - gap between frame buffer bank 0 and state bank 0

Pins on the west and east edges are on Metal3, and those on the north and south edges on Metal2, each 0.20 um
wide and 0.72 um deep at the die edge as in the block, with its middle on a routing track (0.42 um apart on
Metal3 and 0.48 um on Metal2, counted from the die's lower-left corner). The clock of each group is on the
track nearest the middle of its place (the middle of the west edge, of the north and south gaps and of the
east corner), with the group's other pins shared evenly on either side and the odd one, where there is one, on
the north or east side. The pins of a group are three tracks apart, which leaves two free tracks beside every
pin for a jog or a shield. The APB group is two tracks apart, because at three tracks its 91 pins would need
129.6 um and the gap between the halos of frame buffer bank 1 and state bank 1 is 124.1 um wide. With a 32-bit
bus and three other pins, the AXI4-Stream group can have its clock in the middle only by splitting the bus, so
``clk_out`` sits between ``axis_tdata[15]`` and ``axis_tdata[16]``.

The plan is generated by ``scripts/pin_plan.py`` from the port list of the top-level RTL, and the script
fails when a port of the RTL is missing from its groups or a group names a port that the RTL lacks. The
floorplan stops when a port of the netlist has no row in the plan or a row names no port, when a pin does
not come out exactly as planned, and when a pin faces a macro's halo. ``scripts/check_pin_plan.py``
compares the pins of a placed or routed DEF with the plan (``make compact-pins`` on the routed layout).

.. Compact derivative pin table generated by scripts/pin_plan.py. Edit the script, not the table.

This table is generated by ``scripts/pin_plan.py`` (``make compact-pin-table``) from the committed pin plan of
the compact derivative, which holds 176 signal pins: 27 west, 91 north, 36 east, 22 south. The offset is the
middle of the pin along its edge, measured from the block's lower-left corner (y on the west and east edges, x
on the north and south edges). The bits of a bus rise with the offset, and bits that follow each other at one
pitch share a row.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 28 18

   * - Pins
     - Edge
     - Layer
     - Offset (um)
     - Pitch (um)
   * - ``adc_i[11:0]``
     - west
     - Metal3
     - 586.74 to 600.60
     - 1.26
   * - ``adc_clk_ok``
     - west
     - Metal3
     - 601.86
     -
   * - ``clk_adc``
     - west
     - Metal3
     - 603.12
     -
   * - ``adc_marker``
     - west
     - Metal3
     - 604.38
     -
   * - ``adc_q[11:0]``
     - west
     - Metal3
     - 605.64 to 619.50
     - 1.26
   * - ``por_n``
     - north
     - Metal2
     - 734.40
     -
   * - ``apb_pwdata[31:0]``
     - north
     - Metal2
     - 735.36 to 765.12
     - 0.96
   * - ``apb_paddr[11:0]``
     - north
     - Metal2
     - 766.08 to 776.64
     - 0.96
   * - ``clk_apb``
     - north
     - Metal2
     - 777.60
     -
   * - ``apb_presetn``
     - north
     - Metal2
     - 778.56
     -
   * - ``apb_psel``
     - north
     - Metal2
     - 779.52
     -
   * - ``apb_penable``
     - north
     - Metal2
     - 780.48
     -
   * - ``apb_pwrite``
     - north
     - Metal2
     - 781.44
     -
   * - ``apb_pprot[2:0]``
     - north
     - Metal2
     - 782.40 to 784.32
     - 0.96
   * - ``apb_pstrb[3:0]``
     - north
     - Metal2
     - 785.28 to 788.16
     - 0.96
   * - ``apb_pready``
     - north
     - Metal2
     - 789.12
     -
   * - ``apb_pslverr``
     - north
     - Metal2
     - 790.08
     -
   * - ``apb_prdata[31:0]``
     - north
     - Metal2
     - 791.04 to 820.80
     - 0.96
   * - ``axis_tready``
     - east
     - Metal3
     - 1057.14
     -
   * - ``axis_tdata[15:0]``
     - east
     - Metal3
     - 1058.40 to 1077.30
     - 1.26
   * - ``clk_out``
     - east
     - Metal3
     - 1078.56
     -
   * - ``axis_tdata[31:16]``
     - east
     - Metal3
     - 1079.82 to 1098.72
     - 1.26
   * - ``axis_tvalid``
     - east
     - Metal3
     - 1099.98
     -
   * - ``axis_tlast``
     - east
     - Metal3
     - 1101.24
     -
   * - ``scan_clk``
     - south
     - Metal2
     - 763.20
     -
   * - ``scan_en``
     - south
     - Metal2
     - 764.64
     -
   * - ``scan_in[7:0]``
     - south
     - Metal2
     - 766.08 to 776.16
     - 1.44
   * - ``clk_core``
     - south
     - Metal2
     - 777.60
     -
   * - ``stop_req``
     - south
     - Metal2
     - 779.04
     -
   * - ``stop_ack``
     - south
     - Metal2
     - 780.48
     -
   * - ``test_mode``
     - south
     - Metal2
     - 781.92
     -
   * - ``scan_out[7:0]``
     - south
     - Metal2
     - 783.36 to 793.44
     - 1.44

.. End of the generated compact derivative pin table.

Revision 2.1
============

Revision 2.1 is release 2.0 with ``ID`` 0x5244_0003 and ``STATUS`` bit 7, ``STOP_REQ``, the level of
``stop_req`` through a two-flop synchronizer in clk_apb (the register map gives its reset and latency). It is
a metal-only ECO on the routed layout of release 2.0, built by ``make eco2-gds``. For the chip:

* Every cell of 2.0 keeps its master, place and orientation, fill included, and no pin, macro, outline or
  grid shape moves. The pin table of the compact derivative holds as it is. The abstract has the same pins
  and antenna figures as 2.0's, and its obstructions differ only where the ECO's wires run (``make
  eco2-views`` checks its pins against the pin plan).
* The GDS differs from 2.0's on the masks of Metal1 to Metal5 and Via1 to Via4, nine layers in all
  (``make eco2-masks``, which counts the differing shapes layer by layer and fails on any base layer). The
  front-end masks and TopVia1 to TopMetal2 are those of 2.0.
* Eight spares are used: the two flops of group 42 as the synchronizer, and six gates of groups 42 and 43
  for the read path of ``ID`` bit 0 and ``STATUS`` bit 7. They are listed below, from the spare table of
  the ECO layout. Every other spare is still tied and do-not-touch. Over the spares left, every point of
  the rows is still within 148 um of a free spare of each type: 147.1 um for a NAND2, 144.3 um for a NOR2
  and 137.7 to 141.5 um for the others (``make eco2-spares``).
* The synchronizer pair is on clk_apb leaf ``clknet_leaf_16__00440_``, on the ``apb_por_rst_n`` tree and on
  the ``scan_en`` tree, and is stitched into the clk_apb chain between ``apb_pslverr`` and
  ``apb_prdata[3]``. Chain 7 therefore has 199 flops. The other seven chains are unchanged, and the longest
  still loads in 1,245 scan_clk cycles.
* The timing views, netlist, SPEF and GDS are new and replace those of 2.0 (``make eco2-views``).

Used spares
-----------

.. Used spare table generated by scripts/spare_table.py. Edit the script, not the table.

.. list-table::
   :header-rows: 1
   :widths: 22 18 16 16 28

   * - Spare
     - Type
     - x (um)
     - y (um)
     - Use
   * - ``spare_42_aoi``
     - a21oi_1
     - 730.08
     - 1096.20
     - gate of ``u_apb_regs.apb_prdata[7]$_DFFE_PN0P_/D``
   * - ``spare_42_flop_0``
     - sdfrbpq_1
     - 719.52
     - 1092.42
     - ``u_apb_regs.u_status_sync.stage1[6]$_DFF_PN0_``
   * - ``spare_42_flop_1``
     - sdfrbpq_1
     - 736.32
     - 1092.42
     - ``u_apb_regs.u_status_sync.q[6]$_DFF_PN0_``
   * - ``spare_42_inv_0``
     - inv_1
     - 727.20
     - 1096.20
     - gate of ``u_apb_regs.apb_prdata[7]$_DFFE_PN0P_/D``
   * - ``spare_42_inv_1``
     - inv_1
     - 728.64
     - 1096.20
     - gate of ``u_apb_regs.apb_prdata[7]$_DFFE_PN0P_/D``
   * - ``spare_42_nand_1``
     - nand2_1
     - 719.52
     - 1096.20
     - gate of ``u_apb_regs.apb_prdata[7]$_DFFE_PN0P_/D``
   * - ``spare_43_inv_1``
     - inv_1
     - 815.04
     - 1096.20
     - gate of ``u_apb_regs.apb_prdata[0]$_DFFE_PN0P_/D``
   * - ``spare_43_nand_1``
     - nand2_1
     - 805.92
     - 1096.20
     - gate of ``u_apb_regs.apb_prdata[0]$_DFFE_PN0P_/D``

.. End of the generated used spare table.


Release 2.2
===========

Release 2.2 has revision 2.1's function, ports and registers, laid out again from synthesis in release
2.0's outline (1,914.24 x 1,205.82 um), pin plan, macro places and spare plan, with 48 more clock gates. It is
meant as a drop-in replacement for 2.0 and 2.1. The figures below come from its recorded whole sign-off and
own checks (run record release 2.2 sign-off 1, clean clone of ``b51bd1e``), which ended ``SIGNOFF OPEN``
with the mutant draw the only open check. For the chip:

* The abstract has the pins of the compact derivative's pin table (``make lp-views`` checks them against the
  pin plan). Obstructions, timing views, netlist, SPEF and GDS are new and replace those of 2.0 and 2.1.
* Power on the workload at the typical corner is 56.008 mW, against 66.05 mW for 2.0 and 2.1, and 61.4 mW
  over steady pulses against 71.3 mW. The static IR drop is 0.087% (1.04 mV) on VDD and 0.071% on VSS at
  the chip's TopMetal2 crossings. DRC with the kit's deck, LVS and the strict antenna deck are clean.
* Timing at the block's ports and inside it is met with setup +1.004 ns and hold +0.077 ns in func, and
  setup +17.365 ns and hold +0.094 ns in shift, against the same port budgets as 2.0 and 2.1.
* Clock figures at the slow corner: clk_core skew 0.157 ns and insertion 1.699 ns, clk_out 0.098 and
  1.211 ns, clk_adc 0.015 and 0.894 ns, clk_apb 0.062 and 1.429 ns. The new gates hold their sub-trees
  inside the block, and every gate is open while ``test_mode`` is high, so scan shift is as before.
* The scan chains are restitched: the five clk_core chains hold 1,250 or 1,251 flops each, clk_adc 145,
  clk_out 234 and clk_apb 199. The longest loads in 1,251 scan_clk cycles.
* The 46 spare groups are in the same tiles, so later metal-only ECOs keep their reach.

Clock gates in scan capture
---------------------------

Every clock gate of release 2.2, the 22 of revision 2.1 and the 48 new ones (70 ``sg13g2_slgcp_1`` cells),
takes ``test_mode`` on its test enable (SCE). While ``test_mode`` is high every gate is open, in capture
cycles as well as in shift, so the logic that computes the gates' enables is not observed by any scan test. A
fault in it only changes when a gate would close, and no gate closes in test. The scan protocol is kept as
release 1.0's, so that the chip's test program works unchanged with a drop-in, and this is a known weakness of
the release.

The cells in the enable cones were counted back from each gate's GATE pin to flops, SRAM outputs, ports and
tie cells by ``make lp-enable-cones``, on the netlists of run record low-power layout 1, whose routed netlist
layout 2 keeps unchanged. A gate is counted with
revision 2.1's when 2.1's netlist has it. The target also fails if any gate's test enable does not come from
``test_mode`` through buffers alone, and every one does.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Netlist
     - 22 gates of 2.1
     - 48 new gates
     - All 70, each cell once
     - Buffers and inverters among them
   * - Routed
     - 334
     - 2,457
     - 2,684
     - 870
   * - Synthesized
     - 144
     - 2,074
     - 2,204
     - 390

The cones start at 906 flops, the APB inputs, ``axis_tready``, and ``por_n`` and ``test_mode`` through the
reset of each gate's registers, which also opens the gate. Most of the routed netlist's extra buffers were
added by the layout's repair. A further 25 flops load nothing but enable cones, the ``read_taken`` and
``settled`` flags of the SRAM read-data gates and nine bits of the unwrapper's channel index among them, so
their outputs go unobserved in capture as well.

A later release would take the test enable from ``scan_en``. The gates would then be open only in shift, and
in capture each would follow its own enable, so the enable cones would be observed through the registers they
gate. That changes the scan protocol that the chip's test program sees, and the patterns must model the gates.

Speed grade (release 3.0)
=========================

Release 3.0 is release 2.2's function, ports, registers and scan protocol with clk_core at 140 MHz, laid out
again from synthesis in release 2.0's outline (1,914.24 x 1,205.82 um), pin plan, macro places and spare plan.
It is meant as a faster drop-in for 2.2: the abstract's pins are the compact derivative's pin table, and the
obstructions, timing views, netlist, SPEF and GDS are new. The figures below come from its recorded whole
sign-off and own checks (run record release 3.0 sign-off 1, clean clone of ``e34e98e``), unless a line names
another run.

Release 3.1 replaces 3.0 with the same pins, clocks and requirements on the chip, and new views from its own
layout (run record release 3.1 sign-off 1, clean clone of ``3f17917``). Its figures differ from those below
as follows: setup +0.006 ns and hold +0.078 ns at 7.142 ns, clk_core insertion 1.605 ns and skew 0.384 ns
with the SRAM pins, SRAM capture offsets 0.206 to 0.344 ns, 61.408 mW on the workload. What its repair
changes at the ports is in *Rivulet-DAS ports and registers* (sections Ports, ADC interface, Counters,
Frame loss and Resets) and the release notes.

Release 3.2 replaces 3.1 with the same pins, clocks and requirements on the chip, and new views from its own
layout (run record release 3.2 sign-off 1, clean clone of ``d2c8eec``). Its figures differ from those below
as follows: setup +0.015 ns and hold +0.083 ns at 7.142 ns, clk_core insertion 1.737 ns and skew 0.348 ns
with the SRAM pins, clk_out skew 0.272 ns, SRAM capture offsets at most 0.341 ns, 61.824 mW on the workload.
Its output port drops ``axis_tvalid`` as soon as the output domain reset asserts, also while clk_out is
stopped, and holds ``axis_tdata`` and ``axis_tlast`` until the release, so a receiver sees no transfer
during an output or core reset (*Rivulet-DAS ports and registers*, section Ports). ``axis_tvalid`` has a
combinational path from the output domain's reset register, timed in mode func against the port's 6.5 ns
outside budget like the other AXI4-Stream outputs. That path sets the port's setup slack, +0.645 ns at the
slow corner.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Frequency
     - What the chip must give
   * - ``clk_core``
     - 140 MHz
     - a period of at least 7.142 ns, with the chip's jitter and its own tree's uncertainty within the
       0.215 ns of setup uncertainty (3% of the period) and 50 ps of hold uncertainty that the block is timed
       with. The RTL is release 2.2's, so at 120 MHz its function is 2.2's; the 3.0 layout itself was timed
       and simulated at 7.142 ns only
   * - ``clk_adc``
     - 80 MHz
     - as release 2.2
   * - ``clk_out``
     - 100 MHz
     - as release 2.2
   * - ``clk_apb``
     - 50 MHz
     - as release 2.2
   * - ``scan_clk``
     - 25 MHz
     - as release 2.2

The port budgets, the asynchronous inputs' 6 ns bound, the ``stop_ack`` bound and the crossings are release
2.2's. The only ports timed against clk_core are ``scan_in``, which mode func times with a nominal 2 ns
outside delay against the mean clk_core arrival so that the stitched paths stay checked (the chip holds them
static outside test, and mode shift carries their real budget); every functional port's budget is on its own
clock and does not tighten with the faster clk_core.

Two figures that the chip sees are counted in clk_core cycles and so shrink with the period (specification,
section Bench figures at 7.142 ns):

* The clk_adc monitor resets the ADC domain within 12 clk_core cycles of the last clk_adc edge, 85.7 ns at
  140 MHz (100 ns at 120 MHz). Every clk_adc gap of 85.7 ns or more therefore resets the ADC domain before
  clk_adc returns, and a gap shorter than 8 cycles (57.1 ns) is not seen. A forwarded ADC clock that may
  pause for between 57.1 and 85.7 ns must pause for longer, or not at all.
* The longest stop of clk_core through the stop handshake that loses no sample is 4.83 us (3.43 us at
  120 MHz), counted from ``stop_ack`` rising to ``stop_req`` falling with clk_core running again. It holds
  once the block has caught up with the ADC after any earlier stop, which takes up to 35.7 us (110 us at
  120 MHz) from the fall of that stop's ``stop_req``. A longer stop overruns the ring after the restart and
  aborts one frame, as an overrun does in release 2.2.

A frame takes 5,504 clk_core cycles, 39.3 us at 140 MHz, and the output latency is one clk_core cycle and
six clk_out cycles, as in release 2.2.

Clock trees
-----------

The capture registers of each 512-word SRAM are clocked later than the SRAM's own clock pin (useful skew),
since the SRAM's read data at the slow corner leave too little of the 7.142 ns period for a balanced tree.
The clk_core skew, SRAM clock pins counted, is therefore larger than in release 2.2 but stays within the
block's 0.5 ns. Insertion from the clock pin to the registers' clock pins, and to the SRAMs' clock pins in the
last column, from the clock report of the routed layout (``make fast-checks``, final DEF ``a035881d39f2``):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Clock
     - Registers
     - Slow, first
     - Slow, last
     - Fast, first
     - Fast, last
     - Skew slow / typical / fast
   * - ``clk_core``
     - 6,254
     - 1.344 ns
     - 1.836 ns
     - 0.588 ns
     - 0.778 ns
     - 0.492 / 0.294 / 0.190 ns
   * - ``clk_adc``
     - 145
     - 0.696 ns
     - 0.882 ns
     - 0.294 ns
     - 0.384 ns
     - 0.186 / 0.126 / 0.090 ns
   * - ``clk_out``
     - 234
     - 0.975 ns
     - 1.245 ns
     - 0.408 ns
     - 0.530 ns
     - 0.270 / 0.176 / 0.122 ns
   * - ``clk_apb``
     - 199
     - 1.421 ns
     - 1.486 ns
     - 0.622 ns
     - 0.661 ns
     - 0.066 / 0.054 / 0.039 ns

The SRAM clock pins of clk_core arrive at 1.344 to 1.515 ns at the slow corner, and each 512-word SRAM's
capture registers 0.245 to 0.341 ns after it (the specification's limit is 0.35 ns).

Figures of the layout
---------------------

* Timing is met at 7.142 ns in func with setup +0.017 ns at the slow corner and hold +0.073 ns at the fast
  corner, and in shift with setup +18.598 ns and hold +0.102 ns. The thinnest setup margins are the
  frame buffer's reads (+0.009 and +0.024 ns on the layout's own extraction, +0.017 ns in the sign-off),
  which rest on the useful skew of the tree. A chip-level flow that rebuilds or retimes the block's clock
  tree must keep each 512-word SRAM's capture registers as far behind the SRAM's clock pin as the table above
  gives, and no more than 0.35 ns.
* Power on the workload at the typical corner is 61.191 mW, against 56.008 mW for release 2.2, and 66.6 mW
  over steady pulses against 61.4 mW (run record release 3.0 sign-off 1, section Power by group). The static
  IR drop is 0.108% (1.29 mV) on VDD and 0.107% on VSS at the chip's TopMetal2 crossings. DRC with the kit's
  deck, LVS and the strict antenna deck are clean.
* The scan chains hold the same flops as release 2.2's in the same counts: five clk_core chains of 1,250 or
  1,251 flops, clk_adc 145, clk_out 234 and clk_apb 199. The 154 SRAM capture registers are scan flops with
  set and reset, the set tied high inside the block, so the scan protocol is unchanged.
* The 46 spare groups are in the same tiles as in releases 2.0 to 2.2.
