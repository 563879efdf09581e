Low-power layout 1: release 2.2 with its clock gates, routed in the compact outline
=====================================================================================

The 2.2 copy (revision 2.1 with ``lp/rtl.patch``, 48 exact clock gates) was synthesized and laid out with
``make lp-gds`` in the working build at ``17f8378``, with release 2.0's floorplan, pin plan, macro places and
46 spare groups and the low-power level's clock trees (run record low-power clock trees 1). The routed DEF
(sha256 ``a105154b04ee...``) equals the one of the layout branch's own build, on which the sign-off's
``--only power`` and ``--only slack,electrical`` runs were made. No whole sign-off of 2.2 has been run.

Layout
------

.. image:: lp-layout.png
   :width: 600

The picture is the routed layout from ``make lp-images`` (working build, same DEF), with 2.0's macro
arrangement.


Synthesis gives 37,061 cells with 6,832 registers and 70 ``sg13g2_slgcp_1`` (22 of 2.1, 48 new); the placed
layout holds 45,165 cells with spares and ties. Utilization is 70.2% at the start of placement and 74% routed.
Global routing ends with 4 gcell edges over their adjusted capacity, all with free tracks, and detailed
routing with 0 router markers. ``--only slack,electrical`` passed: setup +1.004 / +1.927 / +2.374 ns and hold
+0.324 / +0.176 / +0.077 ns in func at the slow, typical and fast corners, setup +17.365 ns and hold +0.094 ns
in shift.

Own checks (``make lp-checks``, ``make lp-views``, both exit 0): clock report with 0 failures, scan shift
through the eight chains (10 passed), four-state reset of the 2.2 RTL (17 passed), strict antenna deck
0 markers, floorplan check at the start and end of placement and on the routed database, release 2.0's
macro record, pin plan on the routed DEF, spare check (46 groups, worst row point 136.4 um), views read back.
The lockstep of the gates against 2.1 passes on all twelve bench runs (``make lp-lockstep``, 23 s, 0
mismatches in about 100 M compares).

Clocks from the own clock report (slow corner, ns):

=========  ======  =====  =========
Clock      Flops   Skew   Insertion
=========  ======  =====  =========
clk_core   6,254   0.157  1.699
clk_adc    145     0.015  0.894
clk_out    234     0.098  1.211
clk_apb    199     0.062  1.429
=========  ======  =====  =========

Power
-----

The sign-off's power check, typical corner, mW. Whole run from ``--only power`` on the routed layout; the
windows from ``--only power`` with the activity window of pulses 1 to 2 (57,205.2 to 159,605.2 ns) and 17 to
18 (876,405.2 to 978,805.2 ns), configurations written under ``build/lp/window`` for this measurement only.
Revision 2.1's figures are ECO 2 sign-off 1 and the windowed runs of run record low-power trace.

=============  ==========  ==========  ============  ============  ============  ============
Group          2.1 whole   2.2 whole   2.1 p. 1-2    2.2 p. 1-2    2.1 p. 17-18  2.2 p. 17-18
=============  ==========  ==========  ============  ============  ============  ============
Total          66.051      56.008      71.288        61.435        71.257        61.468
Clock          10.812      7.454       10.826        7.553         10.826        7.554
Sequential     31.076      24.220      32.719        25.948        32.710        25.988
Combinational  9.692       9.862       10.817        11.010        10.826        11.033
Macro          14.472      14.472      16.925        16.924        16.895        16.894
=============  ==========  ==========  ============  ============  ============  ============

The whole run falls by 10.04 mW (15.2%) to 56.008 mW, against the goal of 59.4 mW, and the steady pulses by
9.85 and 9.79 mW (13.8%). The flops give 6.86 mW whole and 6.77 mW steady, close to the 8.17 and 8.01 mW that
the gate savings table expected at their clock pins. The clock trees give 3.36 and 3.27 mW, from the smaller
leaves and the gated sub-trees. The gates' enables and compares cost 0.17 to 0.21 mW more in the
combinational group, and the SRAMs are unchanged, as review P4 says.

A later ``--only power,ir`` run on the same layout in the working build gave 56.008 mW again and a static
IR drop of 0.087% (1.04 mV), within the 3% limit.

Power split by cell group and clock domain
------------------------------------------

The split comes from ``scripts/power_split.py`` at ``dc48c41``, once for the whole run and once for each
steady window, each time with revision 2.1's routed layout (DEF ``f2ba3d8c017d...``) against 2.2's
(``a105154b04ee...``)::

    python3 scripts/power_split.py 2.1=build/eco2/pnr,build/so_eco2_full 2.2=build/lp/pnr,build/lp/so_ir
    python3 scripts/power_split.py 2.1=build/eco2/pnr,build/so_eco2_pulses_1_2 \
        2.2=build/lp/pnr,build/lp/so_pulses_1-2
    python3 scripts/power_split.py 2.1=build/eco2/pnr,build/so_eco2_pulses_17_18 \
        2.2=build/lp/pnr,build/lp/so_pulses_17-18

For 2.1 the whole run is the sign-off folder of ECO 2 sign-off 1's working-build run, and the windows are
the two ``--only power`` runs of run record low-power trace, made at ``5fcc36a`` with the same window
configurations as 2.2's apart from the included level. For 2.2 the whole run is the ``--only power,ir`` run
and the windows are this record's two windowed ``--only power`` runs, all on the layout built at
``17f8378``. The folders of ECO 2 sign-off 1 (clean clone of ``7e0e42e``) and of release 2.1's
``make signoff --release`` (clean clone of ``0ae4c08``) give the same whole-run tables. All four runs
exit 0, and in each the cell table adds up to the sign-off's internal and switching figures.

Before ``0377262`` the script stopped with status 1 on every whole sign-off folder of 2.1. Such a folder
also reads release 2.0's DEF (``802949020f38...``) as the start of the frozen check, and the script took
any second DEF among the inputs for a sign-off made on another layout. The folder's own frozen check
script (``frozen/start.tcl``) names that start DEF, so the script now sets it aside and still requires
every other DEF that the sign-off read to be the layout's own. It still stops with status 1 on planted
copies of release 2.1's folder: one whose inputs hold 2.2's DEF beside 2.1's, one whose layout DEF was
swapped for 2.2's with 2.0's start kept, and one whose start script has no DEF line that it can read.

By clock domain, each domain's flops, other clocked cells and clock tree (internal, switching and
leakage, mW):

========  =========  =========  ======  ==========  ==========  ======  ============  ============  ======
Domain    2.1 whole  2.2 whole  Diff.   2.1 p. 1-2  2.2 p. 1-2  Diff.   2.1 p. 17-18  2.2 p. 17-18  Diff.
========  =========  =========  ======  ==========  ==========  ======  ============  ============  ======
clk_core  39.153     29.832     -9.321  40.765      31.581      -9.184  40.754        31.620        -9.134
clk_adc   0.871      0.831      -0.040  0.906       0.866       -0.040  0.906         0.866         -0.040
clk_out   1.410      0.600      -0.810  1.422       0.650       -0.772  1.421         0.640         -0.781
clk_apb   0.448      0.411      -0.038  0.449       0.404       -0.045  0.451         0.415         -0.036
scan_clk  0.000      0.000      +0.000  0.000       0.000       +0.000  0.000         0.000         +0.000
========  =========  =========  ======  ==========  ==========  ======  ============  ============  ======

The clk_core domain gives 9.32 mW over the whole run and 9.18 and 9.13 mW over the steady pulses, and
clk_out 0.81 mW whole and 0.77 and 0.78 mW steady. clk_adc and clk_apb move by less than 0.05 mW, and
scan_clk's eight tree cells draw nothing in mode ``func``.

By cell group, whole run (internal / switching, mW; the difference also holds leakage)::

    =========================  =========  =========  ===============  ===============  ==========
    group                      cells 2.1  cells 2.2  power 2.1        power 2.2        difference
    =========================  =========  =========  ===============  ===============  ==========
    flops on clk_core              6,225      6,254   27.612 / 1.720   21.349 / 1.768      -6.215
    SRAM macros                        7          7   14.445 / 0.025   14.445 / 0.025      -0.001
    clock tree clk_core            1,029      1,174    4.560 / 5.257    2.825 / 3.885      -3.107
    gates of u_ifft32              6,505      6,545    0.806 / 1.685    0.836 / 1.690      +0.035
    gates of u_fft_pass16          5,393      5,436    0.690 / 1.289    0.706 / 1.328      +0.055
    gates of u_twiddle             4,253      4,304    0.682 / 1.326    0.688 / 1.333      +0.013
    gates of u_fft_pass8           2,723      2,747    0.321 / 0.638    0.327 / 0.640      +0.008
    gates of u_cordic              2,293      2,287    0.306 / 0.642    0.302 / 0.639      -0.008
    flops on clk_out                 232        234    0.901 / 0.008    0.293 / 0.009      -0.607
    flops on clk_adc                 145        145    0.551 / 0.042    0.551 / 0.045      +0.003
    clock tree clk_out                60         65    0.242 / 0.259    0.168 / 0.129      -0.203
    gates of u_band_select         2,505      2,511    0.125 / 0.238    0.123 / 0.240      -0.000
    gates of u_transpose             530        583    0.087 / 0.199    0.088 / 0.185      -0.012
    clock tree clk_adc                32         29    0.148 / 0.130    0.108 / 0.127      -0.043
    flops on clk_apb                 197        199    0.231 / 0.002    0.198 / 0.002      -0.032
    clock tree clk_apb                70         49    0.119 / 0.097    0.113 / 0.097      -0.005
    gates of u_unwrapper           1,902      2,482    0.031 / 0.068    0.067 / 0.112      +0.080
    gates of u_gauge_diff          1,114      1,165    0.032 / 0.103    0.037 / 0.109      +0.010
    gates of u_adc_capture           391        411    0.061 / 0.068    0.049 / 0.061      -0.019
    gates of u_frame_buffer          172        179    0.044 / 0.082    0.038 / 0.089      +0.001
    gates of u_seg_reader          1,178      1,165    0.020 / 0.043    0.022 / 0.047      +0.005
    gates of u_axis_tx               649        616    0.005 / 0.020    0.006 / 0.022      +0.003
    gates of u_rst_clk_ctrl          115        123    0.003 / 0.021    0.002 / 0.018      -0.003
    gates of u_apb_regs              737        756    0.004 / 0.018    0.005 / 0.017      -0.000
    gates of u_out_writer            688        715    0.006 / 0.016    0.006 / 0.016      -0.000
    gates of u_out_buffer             87         98    0.001 / 0.003    0.002 / 0.004      +0.002
    spare cells                      782        782    0.004 / 0.000    0.000 / 0.000      -0.005
    drivers of port nets              77         77    0.001 / 0.002    0.001 / 0.002      +0.000
    drivers of reset tree          1,308      1,309    0.000 / 0.000    0.000 / 0.000      -0.000
    clock tree scan_clk                8          8    0.000 / 0.000    0.000 / 0.000      +0.000
    drivers of scan_en tree        1,189      1,198    0.000 / 0.000    0.000 / 0.000      +0.000
    drivers of test_mode tree         64        101    0.000 / 0.000    0.000 / 0.000      +0.000
    drivers of tie, netlist        1,418      1,418    0.000 / 0.000    0.000 / 0.000      +0.000
    total                         44,078     45,172  52.039 / 14.001  43.358 / 12.638     -10.043
    =========================  =========  =========  ===============  ===============  ==========

Pulses 1 to 2::

    =========================  =========  =========  ===============  ===============  ==========
    group                      cells 2.1  cells 2.2  power 2.1        power 2.2        difference
    =========================  =========  =========  ===============  ===============  ==========
    flops on clk_core              6,225      6,254   28.917 / 2.018   22.713 / 2.071      -6.151
    SRAM macros                        7          7   16.897 / 0.026   16.897 / 0.026      -0.001
    clock tree clk_core            1,029      1,174    4.562 / 5.263    2.861 / 3.933      -3.032
    gates of u_ifft32              6,505      6,545    0.929 / 1.927    0.965 / 1.933      +0.042
    gates of u_fft_pass16          5,393      5,436    0.766 / 1.420    0.784 / 1.462      +0.061
    gates of u_twiddle             4,253      4,304    0.723 / 1.412    0.728 / 1.421      +0.014
    gates of u_fft_pass8           2,723      2,747    0.379 / 0.731    0.387 / 0.732      +0.009
    gates of u_cordic              2,293      2,287    0.339 / 0.699    0.337 / 0.693      -0.008
    flops on clk_out                 232        234    0.906 / 0.011    0.323 / 0.011      -0.582
    flops on clk_adc                 145        145    0.577 / 0.049    0.576 / 0.052      +0.003
    clock tree clk_out                60         65    0.244 / 0.261    0.179 / 0.136      -0.190
    gates of u_band_select         2,505      2,511    0.135 / 0.259    0.133 / 0.261      -0.000
    gates of u_transpose             530        583    0.100 / 0.232    0.102 / 0.219      -0.010
    clock tree clk_adc                32         29    0.149 / 0.131    0.109 / 0.128      -0.043
    flops on clk_apb                 197        199    0.232 / 0.001    0.195 / 0.002      -0.037
    clock tree clk_apb                70         49    0.119 / 0.097    0.111 / 0.096      -0.008
    gates of u_unwrapper           1,902      2,482    0.034 / 0.078    0.073 / 0.125      +0.086
    gates of u_gauge_diff          1,114      1,165    0.039 / 0.125    0.045 / 0.130      +0.012
    gates of u_frame_buffer          172        179    0.053 / 0.099    0.046 / 0.107      +0.001
    gates of u_adc_capture           391        411    0.068 / 0.081    0.055 / 0.072      -0.021
    gates of u_seg_reader          1,178      1,165    0.023 / 0.049    0.024 / 0.054      +0.006
    gates of u_axis_tx               649        616    0.007 / 0.024    0.008 / 0.027      +0.003
    gates of u_out_writer            688        715    0.008 / 0.020    0.008 / 0.020      -0.000
    gates of u_rst_clk_ctrl          115        123    0.003 / 0.021    0.002 / 0.018      -0.003
    gates of u_apb_regs              737        756    0.004 / 0.018    0.005 / 0.016      -0.001
    gates of u_out_buffer             87         98    0.002 / 0.004    0.003 / 0.006      +0.002
    spare cells                      782        782    0.004 / 0.000    0.000 / 0.000      -0.004
    drivers of port nets              77         77    0.001 / 0.002    0.002 / 0.002      +0.000
    clock tree scan_clk                8          8    0.000 / 0.000    0.000 / 0.000      +0.000
    drivers of reset tree          1,308      1,309    0.000 / 0.000    0.000 / 0.000      -0.000
    drivers of scan_en tree        1,189      1,198    0.000 / 0.000    0.000 / 0.000      +0.000
    drivers of test_mode tree         64        101    0.000 / 0.000    0.000 / 0.000      +0.000
    drivers of tie, netlist        1,418      1,418    0.000 / 0.000    0.000 / 0.000      +0.000
    total                         44,078     45,172  56.220 / 15.056  47.671 / 13.752      -9.852
    =========================  =========  =========  ===============  ===============  ==========

Pulses 17 to 18::

    =========================  =========  =========  ===============  ===============  ==========
    group                      cells 2.1  cells 2.2  power 2.1        power 2.2        difference
    =========================  =========  =========  ===============  ===============  ==========
    flops on clk_core              6,225      6,254   28.895 / 2.028   22.739 / 2.083      -6.102
    SRAM macros                        7          7   16.866 / 0.027   16.866 / 0.026      -0.001
    clock tree clk_core            1,029      1,174    4.562 / 5.264    2.861 / 3.933      -3.032
    gates of u_ifft32              6,505      6,545    0.929 / 1.926    0.965 / 1.932      +0.042
    gates of u_fft_pass16          5,393      5,436    0.766 / 1.419    0.784 / 1.461      +0.060
    gates of u_twiddle             4,253      4,304    0.723 / 1.412    0.728 / 1.421      +0.014
    gates of u_fft_pass8           2,723      2,747    0.379 / 0.731    0.387 / 0.732      +0.009
    gates of u_cordic              2,293      2,287    0.339 / 0.699    0.337 / 0.693      -0.008
    flops on clk_out                 232        234    0.906 / 0.010    0.317 / 0.011      -0.588
    flops on clk_adc                 145        145    0.577 / 0.049    0.576 / 0.052      +0.003
    clock tree clk_out                60         65    0.244 / 0.261    0.177 / 0.135      -0.193
    gates of u_band_select         2,505      2,511    0.135 / 0.259    0.133 / 0.261      -0.000
    gates of u_transpose             530        583    0.100 / 0.232    0.102 / 0.219      -0.011
    clock tree clk_adc                32         29    0.149 / 0.131    0.109 / 0.128      -0.043
    flops on clk_apb                 197        199    0.233 / 0.002    0.201 / 0.003      -0.031
    gates of u_unwrapper           1,902      2,482    0.039 / 0.084    0.084 / 0.140      +0.101
    clock tree clk_apb                70         49    0.119 / 0.097    0.114 / 0.097      -0.004
    gates of u_gauge_diff          1,114      1,165    0.039 / 0.125    0.045 / 0.130      +0.012
    gates of u_frame_buffer          172        179    0.053 / 0.099    0.046 / 0.107      +0.001
    gates of u_adc_capture           391        411    0.068 / 0.081    0.055 / 0.072      -0.021
    gates of u_seg_reader          1,178      1,165    0.023 / 0.049    0.024 / 0.054      +0.006
    gates of u_axis_tx               649        616    0.007 / 0.024    0.007 / 0.026      +0.003
    gates of u_out_writer            688        715    0.008 / 0.019    0.008 / 0.019      -0.000
    gates of u_rst_clk_ctrl          115        123    0.003 / 0.021    0.002 / 0.018      -0.003
    gates of u_apb_regs              737        756    0.004 / 0.019    0.005 / 0.017      -0.000
    gates of u_out_buffer             87         98    0.002 / 0.004    0.003 / 0.005      +0.002
    spare cells                      782        782    0.004 / 0.000    0.000 / 0.000      -0.005
    drivers of port nets              77         77    0.001 / 0.002    0.002 / 0.002      +0.000
    clock tree scan_clk                8          8    0.000 / 0.000    0.000 / 0.000      +0.000
    drivers of reset tree          1,308      1,309    0.000 / 0.000    0.000 / 0.000      -0.000
    drivers of scan_en tree        1,189      1,198    0.000 / 0.000    0.000 / 0.000      +0.000
    drivers of test_mode tree         64        101    0.000 / 0.000    0.000 / 0.000      +0.000
    drivers of tie, netlist        1,418      1,418    0.000 / 0.000    0.000 / 0.000      +0.000
    total                         44,078     45,172  56.172 / 15.073  47.678 / 13.779      -9.788
    =========================  =========  =========  ===============  ===============  ==========

The flops on clk_core give 6.22 mW whole and 6.15 and 6.10 mW steady, the clk_core tree 3.11 mW whole
and 3.03 mW steady although it has 145 more cells (the gates and their sub-trees), and the clk_out flops
0.61 mW whole and 0.58 and 0.59 mW steady. The unwrapper's compares cost 0.08 mW whole and 0.09 and
0.10 mW steady. So the steady saving (9.85 and 9.79 mW) is within 0.26 mW of the whole run's (10.04 mW),
and nearly all of it is the flops' internal power on clk_core and clk_out and the two domains' trees.

Not made here: a whole sign-off, and the
proof of the 2.2 RTL against 2.1's (the equivalence tool gave no answer, specification section Release 2.2).
