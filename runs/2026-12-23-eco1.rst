ECO 1: the programmable outlier rule on the routed release 1.0
================================================================

Revision 1.1 adds the register ``OUTLIER`` (factor and run limit of the unwrapper's outlier test) and
changes ``ID`` and the decode of 0x02C. It was made as a functional ECO on the routed database that release
1.0 signs (``build/pnr/final.odb``, after the base's own ECO stage), at commit ``2a424d9``. The base has no
spare cells, so this is an **all-layer ECO**: new cells are placed in the free sites left by the fill, and
their wires use every routing layer. ``make`` and ``make gds`` still build release 1.0 byte for byte: the
base build of this session gave the same synthesized netlist, ``final.def`` and ``final.v`` as the release
run's.

.. image:: eco1-layout.png

The picture (``make eco1-image``) marks in red the 541 cells that the base lacks: the APB register block
at the north edge, the segment reader and gauge stage in the middle, and the unwrapper at the east state
banks.

What changed
------------

The RTL patch (``eco/rtl.patch``) adds 30 flops: ``OUTLIER`` (6), its held and working copies (6 each),
the frame's setting in the gauge stage (6) and in the unwrapper (6). The setting rides in bits 9:4 of a
first slot's tag, where the segment index is always 0, so no tag register along the chain is widened.

``flow/eco_patch.py`` compared the synthesized base and patched netlists by function (``eco_patch.rpt``)::

    registers added     30
    endpoints changed   74
    gates copied        438
    solver queries      1003, 0 undecided (taken as different)

The 74 changed register inputs are the unwrapper's stage C (``c_out``, ``c_rate``, ``c_deviation``,
``c_run``, 52), the gauge stage's beat channel, valid and last (9), the reader's first-slot tag bits 9:4 (6),
and ``apb_prdata`` bits 0, 1 and 8 to 11 and ``apb_pslverr`` (7). A structural comparison of the same two
netlists had found 3,282 changed inputs, since the second synthesis mapped untouched logic differently; the
random patterns alone found 62 of the 74, and the solver the other 12 (``pslverr``, four read-data bits and
the tag bits, each reached only by one address or one reader state). A scratch run of the equivalence
checker on the two netlists, registers paired by name, also counted 74 differing points.

The stages ``eco1.tcl`` and ``eco1_route.tcl`` (``eco1_patch.rpt``):

* copied the 438 gates, created the 30 scan flops and swept 238 gates of the replaced cones;
* placed each new flop beside the nearest flop of its own clock and on that flop's reset net, and hung it
  on an existing clock leaf with fewer than eight sinks, or on one of three new leaf buffers beside full
  leaves, each from a parent with room;
* stitched each new flop into the chain right after that neighbour: chains 2 and 7 grew by 18 and 12 flops
  (the chain report in ``build/eco1/pnr/scan_chains.rpt``);
* legalized the new cells with every base cell locked, routed the 838 touched nets globally, repaired slew,
  capacitance and fanout (64 buffers on 43 nets) and hold with 0.05 ns of margin (6 buffers) on the global
  routes with the base still locked, added antenna diodes and fill, and routed in detail. Hold on the
  extracted wires needed no further repair.

Goals were written into ``signoff/rivulet_das-eco1.toml`` from the patch report (438 gates and 30 flops,
438 new nets and 413 base nets that they read): estimates of 560 cells added, 440 removed and 930 nets
rerouted, with the goals at twice these and no moved cell. They were written after the first trial of the
placement stage and before any detailed route.

Before and after
----------------

Layout figures from the frozen check against the base (ECO sign-off), slacks in ns from the final stages'
reports on SPEF read back (base: ``build/reports/final_summary.rpt`` of this session's base build, which
equals sign-off 6's layout; ECO: ``build/eco1/reports/final_summary.rpt``):

=============================  ==============  ==============
Figure                         Release 1.0     Revision 1.1
=============================  ==============  ==============
Cells added                    -               541
Cells removed                  -               238
Cells resized, moved           -               0, 0
Nets rerouted                  -               1,342
func_slow setup / hold         0.743 / 0.218   0.743 / 0.218
func_fast setup / hold         2.174 / 0.100   2.174 / 0.100
shift_slow setup / hold        18.199 / 0.272  18.187 / 0.126
shift_fast setup / hold        24.422 / 0.101  24.418 / 0.040
Router markers, antennas       0, 0            0, 0
Clock skew / latency (signoff) see sign-off 6  0.341 / 1.803 ns
Patch, place, route time       -               10 s, 20 s, 31 s
=============================  ==============  ==============

Own clock report on the ECO layout (``make eco1-checks``, ns), all within the limits (skew 0.6, clk_out
0.5, insertion 2.7)::

    clock     corner  flops   first    last    skew  spread insertion   macros  recovery  removal
    clk_core  slow    6225   1.512   1.768   0.255   0.438    1.768    1.381     2.827    0.645
    clk_adc   slow     145   1.015   1.024   0.009   0.123    1.024    0.872     3.211    0.776
    clk_out   slow     232   0.904   0.963   0.059   0.191    0.963    0.842     2.372    0.745
    clk_apb   slow     197   1.364   1.485   0.120   0.271    1.485        -     3.287    0.959
    clk_core  fast    6225   0.666   0.750   0.084   0.168    0.750    0.602     4.738    0.227
    clk_adc   fast     145   0.440   0.446   0.006   0.060    0.446     0.38     4.850    0.279
    clk_out   fast     232   0.395   0.419   0.025   0.086    0.419    0.357     4.504    0.267
    clk_apb   fast     197   0.604   0.654   0.050   0.121    0.654        -     4.879    0.359

The clk_core skew rose from 0.142 to 0.255 ns and its insertion from 1.654 to 1.768 ns (release 1.0 from
sign-off 5's clock report). The scan shift simulation of the ECO netlist with its chain lengths passes (10 passed), and so does the
four-state reset simulation of the patched RTL (17 passed).

Clock tree after the ECO
------------------------

The first sinks of clk_core did not move (``u_rst_clk_ctrl.u_adc_catch.stage2`` at 1.512 ns in both). The
last ones were all in the working copy of ``CONFIG`` (``u_apb_regs.working_config``), a register of 17
flops behind its own clock gate. Its small tree has an ``sg13g2_inv_1`` root driving three leaves, and
the ECO hung five new flops on the nearest of them, ``clkbuf_leaf_2__00432_``, itself an ``inv_1`` with
two sinks. One of them was legalized 57 um from that leaf. Bits 3 and 10 on that leaf went from 1.654 to
1.767 ns, and every other sink of the gated tree moved by less than 0.06 ns. The three new leaf buffers
hang from parents with room, at their siblings' level, and none of them drives one of these last sinks.

The stage now hangs a new clock pin on the leaf whose delay grows least, by the leaf's sink pins and
wire (about 12 um of wire to a clock pin) over its drive strength, with distance only breaking ties. On
the working build this gave, at the slow corner, clk_core skew 0.201 ns and insertion 1.714 ns in the own
clock report, and 0.288 ns of skew in the sign-off's clocks figure (``--only clocks,slack,frozen,electrical``,
all passed, setup and hold unchanged at +0.849 and +0.064 ns, 539 cells added). The other domains are
unchanged within 3 ps.

A second change was tried and dropped: a new leaf from the same parent whenever a leaf would end up
costlier than the slowest leaf of its tree before the ECO. The gated tree then got a fourth leaf for all
six new flops, and its ``inv_1`` root, driving four leaves, made every sink of that tree later (1.709
and 1.764 ns). The root is a cell of release 1.0's tree, which the frozen rules keep, so the remaining
0.06 ns above 1.0 comes from the six new sinks on that small gated tree and stays.

ECO sign-off 2 (``signoff run signoff/rivulet_das-eco1.toml --record`` on the working build at
``2a424d9``), worst slack in ns from the sign-off's own timing of each mode and corner:

==========  ======  ======  ========  =======
Scene       Setup   Hold    Recovery  Removal
==========  ======  ======  ========  =======
func slow   0.849   0.248   2.340     0.664
func typ    1.757   0.154   3.763     0.381
func fast   2.260   0.064   4.552     0.229
shift slow  19.025  0.196   18.073    2.120
shift typ   22.843  0.132   22.225    1.261
shift fast  25.008  0.092   24.568    0.799
==========  ======  ======  ========  =======

Release 1.0 (sign-offs 5 and 6) had setup +0.848 ns and hold +0.064 ns in mode func, +18.09 and +0.113 ns
in mode shift. In ECO sign-off 2 these passed: lock, design, size, structure, crossings, equiv, antenna, grid,
frozen (0 cells moved; 238 removals and 33 clock-tree additions allowed as the patch's own), routing,
parasitics, electrical, corners, slack, lvs, exceptions, clocks, constrained, sdc, macros, placement,
coverage, power, bench, drc, ir, rtl, gatesim and goals (29 in all), and the run ended in ``SIGNOFF OPEN``
with the mutant draw (21 of 30, the pending row) the one open item. It wrote its figures to
``runs/signoff.csv`` (setup 0.849 ns, hold 0.064 ns, power 65.91 mW, 36,118 synthesized cells). The first ECO sign-off,
on the layout of ``0f4b8bb``, is below.

What failed first
-----------------

The first sign-off of the ECO layout (commit ``0f4b8bb``) failed two checks, and the stage was mended
before the run above:

* clocks: a slew of 257 ps (limit 150 at the typical corner) at ``u_apb_regs.working_config[15]/CLK``,
  12 pins over. The new flops had been placed at the mean of their data neighbours, 330 um west of the
  working copy's other flops, and hung on its leaf. New flops now sit beside the nearest flop of their
  clock.
* electrical: a fanout of 9 at ``clkbuf_6_28__f__00428_`` (limit 8), where a new leaf buffer had been hung
  from a full parent, and 16 ports (``apb_paddr`` and others) that met new logic without their port
  buffer. A new leaf now hangs only from a parent with room, and new loads of an input port join its port
  buffer's output.

Not run
-------

* The sign-off above ran on the working build. The release run from a clean checkout came later, at
  ``277ae97`` with the leaf rule above, and its figures agreed with this record within the tolerance of
  the record check (run record release 1.1).
* The kit's density rules, as for the base.
