Sign-off 3: make signoff at RTL freeze
======================================

Commit ``bb75829``, rebuilt from an empty build
folder by ``make signoff SIGNOFF_FLAGS=--record``: synthesis to GDS in about 2 minutes on 4 threads, then the
sign-off command on 4 cores in 38 minutes, then the own clock, scan shift and reset checks. The figures were
recorded in ``runs/signoff.csv``. A later ``--only power,ir --record`` run at ``feb8df3`` fed the
drop at the chip's TopMetal2 crossings instead of the whole pins.

Verdict
-------

::

    OPEN  mutants      1 of 2 items passed, 2295 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
    PASS  goals        1 of 1 items passed, 0 s
    figures: bench_frame_cycles=5504 synth_cells=35912 die_area_um2=3.0728e+06 power_mw=66.05
             setup_slack_ns=0.9609 hold_slack_ns=0.082855
    SIGNOFF OPEN rivulet_das (not signed off): 28 passed; open: mutants

Every check passes but ``mutants``, whose full draw stays at 22 of 30 caught; the eight survivors and why no
port shows them are in ``signoff/pending``. The control draw passes at 16 of 20.

Figures
-------

======================================  ============================================
Figure                                  Value
======================================  ============================================
setup slack, func slow / shift slow     +0.961 / +17.98 ns
hold slack, func fast / shift fast      +0.083 / +0.121 ns
clock skew, port skew, mean latency     0.273, 0.200, 1.829 ns
clock slew at typical                   62.1 ps
power at the workload                   66.05 mW (clock 11.1, SRAMs 14.4)
static IR drop, worst rail              0.085% (1.02 mV) at 189 crossings a supply
lines, branches covered                 98.2%, 97.6%
gate simulation                         11 runs on both netlists, 3 random starts and all ones
die                                     2,208.96 x 1,391.04 um (3,072,752 um2)
core, utilization                       2,188.8 x 1,368.36 um, 54.2%
cells placed, logic cells, registers    43,034, 34,806, 6,769
DRC (with extra rules), router, LVS     0, 0, clean
======================================  ============================================

The own clock report on the same layout (``build/reports/clock_report.rpt``, ns; skew on the flops'
arrivals, insertion to the latest flop, recovery and removal the worst of the domain's flops):

==========  ======  =====  =====  =========  ==========  ========  =======
Clock       corner  flops  skew   insertion  SRAM pins   recovery  removal
==========  ======  =====  =====  =========  ==========  ========  =======
clk_core    slow    6207   0.131  1.632      1.356       1.995     0.633
clk_adc     slow    145    0.010  1.132      0.979       4.215     0.758
clk_out     slow    232    0.091  0.953      0.843       3.644     0.771
clk_apb     slow    185    0.064  1.475      none        4.243     0.954
clk_core    fast    6207   0.052  0.696      0.584       5.160     0.224
clk_adc     fast    145    0.009  0.492      0.426       5.264     0.271
clk_out     fast    232    0.024  0.407      0.350       5.020     0.278
clk_apb     fast    185    0.030  0.653      none        5.272     0.352
==========  ======  =====  =====  =========  ==========  ========  =======

The scan shift simulation passed 10 checks on the eight stitched chains, and the four-state power-on passed
17 checks.

Not run here
------------

The kit's density rules (the command notes "density was not checked"), the stricter antenna deck that the
sign-off notes describe for blocks, and any flat timing across a hierarchy, which a flat block does not
have. The SRAMs are black boxes to LVS.
