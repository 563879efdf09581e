Sign-off 5: make signoff for release 1.0
========================================

Commit ``acc62b8``, the release commit. Since sign-off 4 the outline is held at its size at RTL freeze, the
repair on extracted wires runs as an ECO stage of its own, ``FRAMES_ABORTED`` counts a frame cut by a core
reset (``9465381``, for the failing review row T3 check), and the testbench has new checks in twelve runs.
The build was made from a clean clone with an empty build folder by ``make signoff SIGNOFF_FLAGS=--record``
(4 cores), and the figures were recorded in ``runs/signoff.csv``. A second layout from the same commit in
another folder gave the same netlist and DEF, byte for byte.

::

    OPEN  mutants      1 of 2 items passed, 2675 s
            fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
    figures: bench_frame_cycles=5504 synth_cells=36034 die_area_um2=3.0714e+06 power_mw=65.78
             setup_slack_ns=0.84789 hold_slack_ns=0.063846
    SIGNOFF OPEN rivulet_das (not signed off): 28 passed; open: mutants

==============================  ===================  ===================
Figure                          Sign-off 4           Sign-off 5
==============================  ===================  ===================
synthesized cells               36,002               36,034
placed cells (routed)           43,061               43,295
setup slack (func slow)         +0.978 ns            +0.848 ns
hold slack (func fast)          +0.080 ns            +0.064 ns
hold slack (shift fast)         +0.116 ns            +0.113 ns
clock skew, port skew           0.165, 0.089 ns      0.248, 0.193 ns
power (typical)                 65.91 mW             65.78 mW
IR drop (TopMetal2 crossings)   0.096% (1.15 mV)     0.078% (0.94 mV)
lines, branches covered         99.4%, 99.0%         99.6%, 99.3%
mutants (all, control)          21/30, 16/20         21/30, 16/20
die                             2,208.00 x 1,391.04  2,208.00 x 1,391.04 um
DRC, router markers, LVS        0, 0, clean          0, 0, clean
==============================  ===================  ===================

Setup slack fell by 0.13 ns with the new netlist, whose two new nets changed placement. The ECO stage's
report on this layout (``reports/eco.rpt``) shows that it mended hold on extracted wires and left setup as
it was::

    scene       setup before  setup after  hold before   hold after
    func_slow          0.743        0.743        0.102        0.218
    func_fast          2.174        2.174        0.029        0.100
    cells added     89 (sg13g2_buf_1 62, sg13g2_dlygate4sd1_1 16, sg13g2_dlygate4sd2_1 9, sg13g2_buf_2 2)
    cells resized   77, nets rerouted 234 (89 of them new), router markers 0, antennas 0 violations

The own checks on the same build (``make signoff`` runs them after the sign-off command):

==========  ======  =====  =========  ==========  ========  =======
Clock       corner  skew   insertion  SRAM pins   recovery  removal
==========  ======  =====  =========  ==========  ========  =======
clk_core    slow    0.142  1.654      1.381       2.828     0.645
clk_adc     slow    0.009  1.024      0.872       3.223     0.776
clk_out     slow    0.059  0.962      0.841       2.383     0.745
clk_apb     slow    0.100  1.452      none        3.298     0.950
clk_core    fast    0.052  0.715      0.602       4.742     0.227
clk_adc     fast    0.006  0.446      0.380       4.854     0.279
clk_out     fast    0.025  0.419      0.357       4.509     0.267
clk_apb     fast    0.045  0.644      none        4.884     0.355
==========  ======  =====  =========  ==========  ========  =======

The scan shift simulation passed 10 checks and the four-state power-on 17. The stricter antenna deck ran
on the GDS in 453 s on one thread and found no marker (``0 stand, 0 fail``). ``make views`` wrote and read
back the hand-off views with no failure, and the committed pin table matched the abstract::

    abstract: 2208.00 x 1391.04 um, 176 signal pins
    antenna: largest input gate area 1.6640 um2 (scan_clk), 77 pins with diffusion area
    check_views: 0 failures
    pin table: doc/integration.rst matches the abstract

On two pins the antenna script's area or layer differs from the abstract writer's own; the script's values
stand in the abstract, and the view check, which sums them again from the netlist, passed. The whole
``make signoff`` took 54 minutes.

``make power-corners`` on the same build gave the workload's power at the slow corner as 53.99 mW and at the
fast corner as 81.34 mW (typical 65.78 mW above).

Not run: the kit's density rules, which apply to the filled chip.
