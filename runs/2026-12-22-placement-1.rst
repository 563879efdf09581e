Placement 1: the full RTL through detailed placement
====================================================

Commit ``fc4e71c``, ``make ci-flow`` from an empty build folder on 4 threads, 26 s from synthesis to the
equivalence proof. The picture is ``runs/placed.png`` (power straps drawn over the cells).

Synthesis at SEG = 128
----------------------

The first synthesis of the whole RTL with plain settings gave 34,306 cells, 6,485 of them registers. The flow's
synthesis keeps every register by name for the equivalence and RTL checks, and gives 35,573 cells with 6,711
registers, 601,771 um2 of cells and the seven SRAMs. The plan estimated 31,100 cells and 5,430 flops. Only
SEG = 128 is built in the RTL, so the count at 64 or 256 is not measured; see the README for the open decision.

Floorplan
---------

The scan swap adds 97,412 um2. At 52.0% utilization with scan flops in, the core is 2,184.0 x 1,364.6 um
(die 2,204.2 x 1,387.3 um, 1.600 : 1). The macros sit as planned: frame buffers in the west corners (R0
north, MX south), transpose banks 40 um east of them, state banks in the east corners and the output buffer
turned R270 on the east edge, 100 um above state bank 0. The edge gap between transpose bank 1 and state bank 1
is 256.8 um. The floorplan check passed on the start and placed databases.

Placed timing
-------------

Slow corner, 5% derate early and late, the SDC's setup uncertainty, ideal clocks, wires estimated from
placement:

==========  ==============  ==================================================================
Clock       Setup WNS (ns)  Worst path
==========  ==============  ==================================================================
clk_core    +0.837          frame buffer read port to the capture register at its pins
clk_adc     +6.122          ``adc_marker`` to its pin register
clk_out     +1.159          ``axis_tready`` into the output stage
clk_apb     +7.558
==========  ==============  ==================================================================

TNS is 0 on every clock, so placed timing is inside 5% of every period. Hold WNS is -0.64 ns with ideal
clocks and is left to repair after the clock tree.

The recovery path of the core power-on reset is the longest asynchronous path: 6.27 ns through 30 slew
buffers from ``u_rst_clk_ctrl.u_core_por_sync`` to the far synchronizers, met by 1.48 ns. It follows from the
power-on reset reaching every por-only register of the core directly; a re-timing register per unit, as the
core reset has, would shorten it.

Not run here
------------

Clock trees, routing, parasitic extraction, and hold repair. The early sign-off run on ``placed.def``
passed lock, sdc, constrained and exceptions.
