Compact power: where the derivative's extra power goes
======================================================

The compact derivative signs off at 66.05 mW on the workload at the typical corner, and revision 1.1 at
65.91 mW. The derivative's routed wire is 3% shorter, but 39% more of it is on Metal5. We split both
layouts' capacitance by net class and their sign-off power by cell group and clock domain, to find which nets
carry the difference. The layouts are the signed ones, read in place: revision 1.1's routed DEF has sha256
``a7b22c03...`` (run record release 1.1), the derivative's ``802949020f38...`` (compact sign-off 1).

What was run, from the worktree at ``0df6e50``, one run after the other. The build folder held trees of links
to the signed files (``cp -rs`` of ``build/compact/synth`` and ``pnr``, and of ``build/eco1/synth``, ``pnr``
and ``src``), so that the configurations' paths resolve::

    signoff run signoff/rivulet_das-compact.toml --only power --out build/so_power_compact -j 4
    signoff run signoff/rivulet_das-eco1.toml --only power --out build/so_power_eco1 -j 4
    python3 scripts/power_split.py 1.1=build/eco1/pnr,build/so_power_eco1 \
        2.0=build/compact/pnr,build/so_power_compact --nets build/nets.tsv

Both sign-off runs ended in ``SIGNOFF PARTIAL`` with the power check passed (6 of 6 items, 100% of the pins
annotated) and gave the recorded figures again::

    PASS  power        6 of 6 items passed, 210 s
    figures: power_mw=65.91
    PASS  power        6 of 6 items passed, 185 s
    figures: power_mw=66.045

Every table below comes from ``scripts/power_split.py`` on those two runs (commit of this record). It reads
each layout's ``final.def`` and ``final.spef`` (the flow's own extraction), and from each sign-off folder its
typical-corner SPEF, the workload's activity, the port loads and the per-cell power table. It stops if a
sign-off folder was not made on its layout's DEF (it did so when revision 1.1's layout was given the
derivative's folder).

Cause
-----

Most of the extra 0.135 mW is switching on flop outputs in the FFT datapath (0.124 mW). The rest is the
flops' internal power (+0.027 mW) and the clock trees (+0.016 mW), less the gates (-0.023 mW). The
derivative's 6,799 flops have the
same names and the same activity as revision 1.1's, so their output nets pair up one to one. Those nets span
the same placed distance in both layouts (half perimeter +0.1%), but they are routed 2.8% longer and take
80% of the derivative's extra Metal5 (+38.0 of 47.7 mm). Their wire grows by 5.3 pF and their switching by
0.124 mW. The gain is on the busy units (``u_fft_pass8``, ``u_twiddle``, ``u_band_select``,
``u_fft_pass16``, ``u_transpose``, ``u_ifft32``, +0.144 mW together). The wire that the derivative saves is
on nets that hardly switch in the workload: ``u_unwrapper``, ``u_seg_reader``, ``u_frame_buffer``,
``u_adc_capture`` and the ``scan_en`` and reset trees, 87 mm and 6.8 pF in all.

The wire capacitance rises by 2.7 pF while the wire shortens by 58.7 mm, because the coupling part grows by
10.5 pF and the ground part falls by only 7.8 pF. The routes lie closer together at 73% utilization, and
the capacitance per um of wire is 4% higher (0.1454 against 0.1397 fF). The sign-off's sequential group holds
the flops' own output switching, so the 0.14 mW sequential and 0.05 mW switching rises of compact sign-off 1
overlap and are not two separate causes.

The clock trees together are within 0.016 mW. The derivative's clk_core tree costs 0.416 mW more, because
the tree builder chose sg13g2_buf_8 for 245 of its buffers (135 in revision 1.1) and sg13g2_buf_4 for 447
(543). Its wire is 3.3 mm shorter and carries the same capacitance (15.68 against 15.66 pF). The
clk_out and clk_adc trees went the other way with smaller buffers (-0.428 mW). Both layouts kept the buffer
sizes that the tree builder gave them. Over all trees, the derivative's clock-stage and final databases
both hold 148 sg13g2_buf_8 leaves and 124 sg13g2_buf_8 trunk buffers, and release 1.0's both hold 124 and
92, which revision 1.1's final database keeps (counted with a short database script that is not kept).

The spare groups add 5.2 pF, 4.59 pF of it on the spares' tied input pins and 0.61 pF of wire, but no
power. The 230 tie nets never switch, and the 782 spare and tie cells leak 0.13 uW in all.

Sign-off power
--------------

Figures of the two ``--only power`` runs, typical corner, mW:

===================  ============  ======================  ==========
Figure               Revision 1.1  Compact derivative 2.0  Difference
===================  ============  ======================  ==========
Total                65.910        66.045                  +0.135
Internal             51.948        52.035                  +0.087
Switching            13.951        13.999                  +0.048
Leakage              0.0115        0.0116                  +0.0001
Clock group          10.794        10.811                  +0.016
Sequential group     30.930        31.072                  +0.141
Combinational group  9.714         9.691                   -0.023
SRAM macros          14.4720       14.4725                 +0.0005
===================  ============  ======================  ==========

By clock domain, from the sign-off's per-cell power (internal plus switching, mW). A tree is every cell
that drives a net of it, clock gates and the test clock mux included. The SRAM macros and the gates off
the trees are left out, and the gates change by -0.023 mW:

========  ===========  ===========  ==========  ============  ============  ==========
Domain    Tree 1.1     Tree 2.0     Difference  Flops 1.1     Flops 2.0     Difference
========  ===========  ===========  ==========  ============  ============  ==========
clk_core  9.400        9.816        +0.416      29.181        29.332        +0.150
clk_out   0.841        0.501        -0.340      0.918         0.909         -0.009
clk_adc   0.366        0.278        -0.088      0.593         0.593         +0.001
clk_apb   0.187        0.215        +0.027      0.233         0.233         -0.000
========  ===========  ===========  ==========  ============  ============  ==========

The clk_core flops' +0.150 mW is +0.124 mW of switching on their outputs and +0.027 mW of internal power.

Capacitance by net class
------------------------

Wire capacitance from each layout's SPEF and pin capacitance from the typical Liberty with the SDC's port
loads (pF). Metal5 is the change in wire on that layer (um). Switching is 0.5 C V\ :sup:`2` times each net's
toggle rate in the workload, with the sign-off's typical SPEF (mW). Unnamed gates and nets take the unit of
most of their neighbours.

=====================  ========  ========  ========  ========  =======  =========  =========
Net class              Wire 1.1  Wire 2.0  Pins 1.1  Pins 2.0  Metal5   Switching  Switching
                                                                        1.1        2.0
=====================  ========  ========  ========  ========  =======  =========  =========
signal u_ifft32        37.34     41.01     59.16     59.09     +11,718  1.855      1.925
signal u_unwrapper     30.14     28.39     17.44     17.38     +9,423   0.126      0.127
signal u_fft_pass16    25.24     26.18     48.01     48.02     +2,407   1.688      1.700
signal u_twiddle       18.72     19.71     35.32     35.31     +1,205   1.506      1.537
clock clk_core         15.66     15.68     25.29     25.98     +787     5.223      5.202
reset tree             15.41     14.95     37.23     37.18     -296     0.000      0.000
signal u_fft_pass8     13.80     15.20     25.26     25.29     +3,668   0.937      0.963
signal u_band_select   12.28     14.27     21.57     21.35     +10,072  0.302      0.323
scan_en tree           13.72     13.15     35.82     35.87     +1,052   0.000      0.000
signal u_transpose     12.76     12.52     4.87      4.57      +12,579  0.326      0.316
signal u_apb_regs      12.27     12.46     7.19      7.00      -3,719   0.020      0.020
signal u_cordic        11.68     11.66     19.31     19.46     +656     0.723      0.741
signal u_seg_reader    10.75     8.49      10.99     10.63     -1,829   0.078      0.073
signal u_gauge_diff    7.66      7.61      10.24     10.20     +1,409   0.132      0.132
signal u_axis_tx       7.39      6.66      5.50      5.58      -6,194   0.030      0.026
signal u_out_writer    5.64      6.25      5.82      5.83      +3,194   0.019      0.020
signal u_frame_buffer  6.06      5.00      2.01      2.08      -1,626   0.130      0.123
signal u_adc_capture   5.58      4.91      3.92      3.69      +917     0.128      0.109
tie, netlist           4.41      4.37      5.19      5.17      -153     0.000      0.000
signal u_out_buffer    3.47      3.61      1.17      1.19      +504     0.006      0.006
signal u_rst_clk_ctrl  2.37      2.51      1.14      1.11      +2,104   0.022      0.028
test_mode tree         1.39      1.36      0.48      0.50      -10      0.000      0.000
clock clk_apb          0.94      0.95      1.03      1.15      +38      0.094      0.098
clock clk_out          0.86      0.88      1.35      0.97      +544     0.310      0.258
clock clk_adc          0.64      0.52      0.74      0.64      -870     0.155      0.129
tie, spare groups      0.00      0.61      0.00      4.59      0        0.000      0.000
port nets              0.50      0.43      1.25      1.25      -151     0.004      0.004
clock scan_clk         0.44      0.47      0.11      0.08      +295     0.000      0.000
Total                  277.10    279.81    387.42    391.18    +47,723  13.814     13.860
=====================  ========  ========  ========  ========  =======  =========  =========

The switching column adds up to within 1% of the sign-off's (13.814 against 13.951 mW, 13.860 against
13.999 mW), and its difference is +0.045 mW against the sign-off's +0.048 mW.

Wire totals and layers
----------------------

====================================  ============  ======================  ==========
Figure                                Revision 1.1  Compact derivative 2.0  Difference
====================================  ============  ======================  ==========
Wire length (um)                      1,983,476     1,924,753               -58,723
Metal1 (um)                           60,195        54,084                  -6,110
Metal2 (um)                           661,644       631,132                 -30,512
Metal3 (um)                           638,366       649,187                 +10,821
Metal4 (um)                           501,764       421,120                 -80,644
Metal5 (um)                           121,506       169,229                 +47,723
Wire capacitance, layout SPEF (pF)    277.10        279.81                  +2.71
Coupling part (pF)                    104.15        114.61                  +10.47
Wire capacitance, sign-off typ (pF)   267.25        270.09                  +2.84
Per um of wire, layout SPEF (fF)      0.1397        0.1454                  +0.0057
Flop outputs, half perimeter (um)     607,526       608,307                 +781
Flop outputs, routed (um)             628,371       645,904                 +17,533
Flop outputs, Metal5 (um)             34,549        72,517                  +37,968
Flop outputs, wire (pF)               85.41         90.74                   +5.33
Flop outputs, switching (mW)          1.635         1.759                   +0.124
====================================  ============  ======================  ==========

The derivative's lengths per layer and both totals are the sign-off's own figures, to the micron.

Flop output nets paired by flop name (derivative less revision 1.1; all 6,799 flops have the same activity
in both layouts):

==============  =====  =======  =========  =============  =============  ==========
Unit            Flops  Wire pF  Metal5 um  Nets that      Nets that      Switching
                                           grew, mW       shrank, mW     mW
==============  =====  =======  =========  =============  =============  ==========
u_fft_pass8     718    +1.07    +2,228     +0.066         -0.038         +0.029
u_twiddle       280    +0.85    +4,428     +0.052         -0.025         +0.027
u_band_select   358    +1.72    +8,405     +0.032         -0.007         +0.025
u_fft_pass16    898    +0.96    +1,739     +0.067         -0.044         +0.023
u_transpose     254    +1.25    +4,378     +0.047         -0.025         +0.022
u_ifft32        1,339  +1.24    +6,404     +0.061         -0.043         +0.018
u_unwrapper     846    +0.25    +13,531    +0.016         -0.010         +0.007
u_adc_capture   136    +0.23    +1,415     +0.010         -0.007         +0.003
u_out_writer    174    +0.04    +1,545     +0.001         -0.001         +0.000
u_apb_regs      425    +0.26    -2,481     +0.000         -0.000         +0.000
u_gauge_diff    335    -0.23    -203       +0.003         -0.003         -0.000
u_out_buffer    32     -0.44    +188       +0.000         -0.001         -0.001
u_rst_clk_ctrl  66     +0.31    +961       +0.001         -0.001         -0.001
u_axis_tx       191    -0.35    -2,928     +0.001         -0.002         -0.001
u_cordic        310    -0.10    +471       +0.012         -0.018         -0.006
u_frame_buffer  52     -0.69    -840       +0.010         -0.020         -0.009
u_seg_reader    385    -1.05    -1,274     +0.003         -0.013         -0.010
Total           6,799  +5.33    +37,968    +0.381         -0.257         +0.124
==============  =====  =======  =========  =============  =============  ==========

Single nets swing both ways. For example, the output of ``u_transpose.u_bank0.rdata[18]`` runs 722 um
(158 um on Metal5, 134 fF) in the derivative against 97 um (11 fF) in revision 1.1 (``build/nets.tsv``).
The flop and the gate that it feeds are placed farther apart there (half perimeter 370 against 105 um), and
the route is still twice that.

clk_core tree cells by master (cells, and their internal plus switching power in mW):

=============  =====  =====  =====  =====  ==========
Master         Cells  Cells  Power  Power  Difference
               1.1    2.0    1.1    2.0
=============  =====  =====  =====  =====  ==========
sg13g2_buf_4   543    447    5.563  4.555  -1.008
sg13g2_buf_8   135    245    1.981  3.670  +1.689
sg13g2_buf_16  40     32     1.328  1.036  -0.292
sg13g2_inv_4   191    203    0.304  0.315  +0.011
other          81     102    0.224  0.240  +0.016
=============  =====  =====  =====  =====  ==========

Flow change
-----------

We do not propose a flow change. The whole difference is 0.135 mW, or 0.2% of the block's power. The wire
part (0.124 mW on flop outputs) comes from routing the busy datapath around congestion in the smaller
outline (compact route 1 starts global routing with 6,153 tracks of overflow against 2,231). Taking it back
would mean giving up area, and the area was the reason for the derivative. Release 2.0's flow stays as it
is, since the tape-out must build byte for byte, and nothing was changed or tried.

A future derivative that needs power more than area could try one lever, the clk_core tree's buffer sizes.
Revision 1.1's clk_core tree costs 0.42 mW less. Its 110 extra sg13g2_buf_8 cost about 3.4 uW each in
internal power over an sg13g2_buf_4 (7.8 against 4.4 uW in the derivative), so about 0.38 mW (0.6% of the
block) could be saved by a clock tree buffer list without sg13g2_buf_8 at the leaves. This is an upper
bound from the per-cell figures and was not tried. Smaller leaves would change skew and insertion delay,
which would have to be measured against their limits. The derivative's clk_out and clk_adc trees already
use small buffers, so no more is to be had there.

Limits and what was not run
---------------------------

- Gate nets cannot be paired between the layouts. Revision 1.1 is release 1.0's netlist with the ECO patch,
  and the derivative is synthesized anew from the same patched RTL, with different repair buffers (for
  example 1,375 sg13g2_xor2_1 in the derivative against 1,147, and 3,690 sg13g2_buf_1 against 3,967). The unit rows of gate
  nets therefore mix netlist and layout differences. Only the flop rows are exact pairs.
- The unit of an unnamed gate or net is the unit of most of its neighbours, and the half perimeter uses cell
  origins, not pin places. Both are approximations.
- The switching column of the class table is our own 0.5 C V\ :sup:`2` sum (1% below the sign-off's). The
  per-cell and per-domain tables are the sign-off's own per-cell figures, and their sums match its totals
  exactly.
- Only the typical corner was run. Glitch power is not counted, as the sign-off notes.
- Not run: any layout stage, clock tree or routing trial, and any full sign-off. Nothing under ``flow/`` or
  ``compact/`` was changed.
- Not traced: why the tree builder sized the derivative's clk_core leaves up and its clk_out and clk_adc
  trees down.
