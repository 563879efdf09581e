Sign-off 4: make signoff after the shared complex multiply
==========================================================

Commit ``aa44b6b``, which puts the 16-point pass's and the twiddle unit's identical complex multiply into one
module and the repeated 16-bit clamp into one package function, in answer to the duplicate-code report. It
was rebuilt from an empty build folder by ``make signoff SIGNOFF_FLAGS=--record`` in 46 minutes on 4 cores,
and the figures were recorded in ``runs/signoff.csv``.

::

    OPEN  mutants      1 of 2 items passed, 2365 s
            fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
    figures: bench_frame_cycles=5504 synth_cells=36002 die_area_um2=3.0714e+06 power_mw=65.911
             setup_slack_ns=0.97819 hold_slack_ns=0.080451
    SIGNOFF OPEN rivulet_das (not signed off): 28 passed; open: mutants

==============================  ===================  ===================
Figure                          Sign-off 3           Sign-off 4
==============================  ===================  ===================
synthesized cells               35,912               36,002
setup slack (func slow)         +0.961 ns            +0.978 ns
hold slack (func fast)          +0.083 ns            +0.080 ns
hold slack (shift fast)         +0.121 ns            +0.116 ns
clock skew, port skew           0.273, 0.200 ns      0.165, 0.089 ns
power                           66.05 mW             65.91 mW
IR drop (TopMetal2 crossings)   0.085%               0.096% (1.15 mV)
lines, branches covered         98.2%, 97.6%         99.4%, 99.0%
mutants (all, control)          22/30, 16/20         21/30, 16/20
die                             2,208.96 x 1,391.04  2,208.00 x 1,391.04 um
DRC, router markers, LVS        0, 0, clean          0, 0, clean
==============================  ===================  ===================

The mutant draw follows the expressions' text, so the new package function brought a new mutant: a flipped
bit of the negative clamp constant as the 8-point pass uses it. No bench input saturates that pass, so it
survives; it is listed in ``signoff/pending`` as a test gap, beside the eight survivors that no port shows.

The own clock report on this layout (ns):

==========  ======  =====  =========  ==========  ========  =======
Clock       corner  skew   insertion  SRAM pins   recovery  removal
==========  ======  =====  =========  ==========  ========  =======
clk_core    slow    0.144  1.514      1.212       1.886     0.624
clk_adc     slow    0.017  1.144      1.002       3.095     0.727
clk_out     slow    0.032  0.932      0.780       2.776     0.745
clk_apb     slow    0.055  1.498      none        3.406     0.819
clk_core    fast    0.065  0.655      0.528       4.670     0.220
clk_adc     fast    0.009  0.507      0.444       4.801     0.259
clk_out     fast    0.020  0.406      0.334       4.668     0.268
clk_apb     fast    0.027  0.649      none        4.927     0.301
==========  ======  =====  =========  ==========  ========  =======

The scan shift simulation passed 10 checks and the four-state power-on 17. Not run: the kit's density rules
and the stricter antenna deck.
