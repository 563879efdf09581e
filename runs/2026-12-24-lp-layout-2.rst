Low-power layout 2: antenna cure at the SRAM pins, and the clock gate loads
===========================================================================

The first recorded sign-off of release 2.2 (clean clone of ``0946f1e``, ``make lp-signoff
SIGNOFF_FLAGS=--record``) failed its antenna check on the layout of low-power layout 1, which the working
build and the clean clone made byte for byte (``final.def`` a105154b04ee). We stopped that run while the DRC
was running, mended the layout and started the recorded sign-off again. The checks that had ended until
then passed: lock, design, size, structure, placement, equiv, crossings, grid, parasitics, electrical,
corners, slack, lvs, exceptions, constrained, clocks, sdc and routing.

::

  FAIL  antenna      0 of 1 items passed, 88 s
          fail nets: 1 nets break an antenna rule: net3081 on Metal2 at u_out_buffer.u_macro/A_ADDR[2]
          (ratio 214.24, at most 200.00)

Cause
-----

``net3081`` runs from a repair buffer to address pin ``A_ADDR[2]`` of the output buffer's SRAM: 211 um of
Metal2 north from the pin, then a Metal3 jumper next to the buffer. The SRAM view gives the pin's gate
area on Metal3 (``ANTENNAGATEAREA 0.20085 LAYER Metal3``), since the macro joins the pin to its gate there.
The router's antenna check counts the gate from Metal3 on, where the net's cumulative ratio is 28.8, so its
cure put the jumper at the driver's end and left the long Metal2 wire on the pin's side. The sign-off's
check counts the gate from the pin's own layer and finds 214.24 on Metal2. With the gate area added on
Metal2 in a copy of the database, the router's check gave 279.71 on the same net (it adds the pin's own
Metal2 area), so the two readings differ only in the layer of the gate.

Fix
---

For the 2.2 level the route stage gives every SRAM input whose view has its gate area only on an upper
layer the same gate area on the pin's own layer (``macro_gate_area_on_pin_layer`` in ``flow/level_lp.tcl``,
off for the earlier levels; commit ``9ce90c4``). The cure then sees the stricter reading. The detailed
router found 104 nets over their ratio (103 before) and placed 106 jumpers (105), the extra one a Metal3
bridge next to ``A_ADDR[2]``. Eight lines of ``final.def`` differ, all on ``net3081``. The layout picture of run record low-power layout 1
(``runs/lp-layout.png``) was not drawn again, since no cell moved and only that net's wires changed.

=============================  ==================  ==================
Figure                         Layout 1            Layout 2
=============================  ==================  ==================
``final.def``                  a105154b04ee        a09f5821c3a3
sign-off antenna (``--only``)  FAIL, ratio 214.24  pass
power, whole run               56.008 mW           56.008 mW
setup, func slow               +1.0039 ns          +1.0039 ns
hold, worst                    +0.0766 ns          +0.0766 ns
routing, electrical, slack     pass                pass
=============================  ==================  ==================

The layout 2 figures come from ``signoff run --only antenna`` and ``--only slack,electrical,power,routing``
on the layout made at ``9ce90c4`` in a scratch build; the working build made the same DEF. After the flow
change, releases 1.0, 1.1, 2.0 and 2.1 were built again in the working build and gave their routed DEFs byte
for byte (8b77bb5f72f8, a7b22c03fe4a, 802949020f38, f2ba3d8c017d).

Clock gate loads
----------------

``make lp-clock-gates`` reads the routed database at the slow, typical and fast corners and gives each of
the 70 gates its sinks (register clock pins below it through the tree), its output load, its output slew,
the worst clock-pin slew among its registers and the worst setup and hold check at its enable pin. It fails
on a gate over the 35 fF point of ``sg13g2_slgcp_1``, a register clock pin over 150 ps at the typical
corner, or a missing or violated enable check. Every gate drives one tree cell, since the tree builder
buffers each gated net as a tree of its own, so no gate comes near its point and none needs a clone or a
split bank. ``make lp-clock-gates-test`` runs the same report on the placed database, where each gate still
drives its bank directly, and fails there with 66 of 70 gates over 35 fF.

=====================================  =====================  =========  ==========
Worst of the 70 gates                  slow                   typical    fast
=====================================  =====================  =========  ==========
load                                   18.9 fF                20.2 fF    21.7 fF
gate output slew                       135 ps                 92 ps      64 ps
register clock-pin slew                124 ps                 84 ps      58 ps
enable setup                           +1.220 ns              +1.976 ns  +2.392 ns
enable hold                            +0.787 ns              +0.468 ns  +0.286 ns
=====================================  =====================  =========  ==========

The table below is the output of ``make lp-clock-gates`` (``scripts/clock_gate_table.py``) on layout 2. The
trees are those of layout 1, and layout 1 gave the same table. Loads and slews are the slow corner's, apart
from the register clock-pin slew, which is judged at the typical corner. "old" marks the 22 gates of 2.1.

.. code-block:: text

   =================================================  ====  =====  =======  ============  ================  ==========  =========  ==========  =========
   gate                                               kind  sinks  load fF  slew slow ps  sink slew typ ps  setup slow  hold slow  setup fast  hold fast
   =================================================  ====  =====  =======  ============  ================  ==========  =========  ==========  =========
   u_apb_regs.u_counters_gate.u_gate                  new   104    4.1      47            54                2.047       1.233      5.570       0.484
   u_apb_regs.u_held_config_gate.u_gate               old   17     18.9     135           24                6.872       1.048      9.503       0.388
   u_apb_regs.u_read_gate.u_gate                      new   33     17.9     129           26                9.599       0.787      10.656      0.286
   u_apb_regs.u_snap_apb_gate.u_gate                  old   104    8.9      77            35                15.243      1.077      17.691      0.421
   u_apb_regs.u_snap_core_gate.u_gate                 old   104    4.3      48            56                4.272       1.121      6.491       0.440
   u_apb_regs.u_working_config_gate.u_gate            old   17     4.4      49            59                4.237       1.165      6.480       0.444
   u_axis_tx.u_gate_data.u_gate                       new   138    13.3     101           32                1.220       1.311      2.392       0.521
   u_axis_tx.u_gate_pointer.u_gate                    new   20     9.3      77            23                4.410       1.717      7.471       0.672
   u_band_select.u_gate_first.u_gate                  old   33     10.0     81            76                4.370       1.931      6.554       0.731
   u_band_select.u_gate_operand.u_gate                old   47     11.5     90            74                3.687       1.342      6.276       0.515
   u_band_select.u_gate_out_tag.u_gate                new   17     7.5      66            62                5.711       1.579      7.098       0.615
   u_band_select.u_gate_product.u_gate                old   80     6.6      61            50                4.352       1.176      6.545       0.454
   u_band_select.u_gate_result.u_gate                 old   32     5.2      54            61                3.467       1.046      6.179       0.404
   u_band_select.u_gate_second_even.u_gate            old   33     9.7      80            76                3.606       1.816      6.227       0.681
   u_band_select.u_gate_second_odd.u_gate             old   33     9.7      80            79                3.748       1.782      6.284       0.663
   u_band_select.u_gate_slot_tag.u_gate               new   24     4.3      48            26                5.212       1.764      6.897       0.691
   u_cordic.u_gate_handoff.u_gate                     new   12     3.3      43            28                5.049       1.824      6.816       0.713
   u_cordic.u_gate_input.u_gate                       old   32     3.3      43            75                4.051       1.506      6.425       0.578
   u_cordic.u_gate_output.u_gate                      old   16     3.9      46            32                4.976       1.194      6.794       0.461
   u_cordic.u_gate_slot.u_gate                        old   17     8.7      74            65                4.730       1.333      6.683       0.497
   u_fft_pass8.u_gate_lines.u_gate                    new   28     3.6      44            83                4.189       1.141      6.474       0.440
   u_fft_pass8.u_gate_sums.u_gate                     new   36     6.3      60            73                5.705       1.639      7.104       0.631
   u_fft_pass8.u_gate_tags.u_gate                     new   48     5.2      53            82                5.293       1.480      6.931       0.576
   u_frame_buffer.u_bank0.u_gate_rdata.u_gate         new   25     4.5      50            68                3.376       1.230      6.159       0.443
   u_frame_buffer.u_bank1.u_gate_rdata.u_gate         new   25     10.3     82            30                3.908       0.921      6.381       0.347
   u_gauge_diff.u_beat_gate.u_gate                    new   39     13.6     102           72                4.855       1.908      6.765       0.729
   u_gauge_diff.u_difference_gate.u_gate              new   26     15.9     116           81                4.988       1.970      6.813       0.775
   u_gauge_diff.u_line_gate.u_gate                    old   256    10.2     82            79                3.468       2.965      6.166       1.180
   u_ifft32.u_gate_input.u_gate                       old   38     4.6      50            81                3.178       1.392      6.068       0.543
   u_ifft32.u_gate_slot_in.u_gate                     old   18     5.5      55            74                2.548       1.643      5.821       0.612
   u_ifft32.u_gate_slot_out.u_gate                    old   19     9.4      77            78                3.141       1.855      6.049       0.701
   u_ifft32.u_gate_span1.u_gate                       old   32     5.3      54            79                4.382       1.526      6.560       0.601
   u_ifft32.u_gate_span16.u_gate                      old   544    13.4     101           83                3.888       1.921      6.360       0.741
   u_ifft32.u_gate_span2.u_gate                       old   64     6.9      63            82                5.440       1.452      6.994       0.576
   u_ifft32.u_gate_span4.u_gate                       old   128    15.0     111           60                4.813       1.525      6.747       0.572
   u_ifft32.u_gate_span8.u_gate                       old   256    10.9     86            84                4.181       1.434      6.485       0.548
   u_out_buffer.u_gate_rdata.u_gate                   new   32     10.4     83            30                4.320       1.123      7.469       0.416
   u_out_writer.u_gate_base.u_gate                    new   30     3.9      46            60                1.742       1.845      5.453       0.725
   u_out_writer.u_gate_counts.u_gate                  new   20     4.3      48            54                2.803       1.340      5.869       0.518
   u_out_writer.u_gate_low.u_gate                     new   16     4.9      52            33                5.463       1.283      7.012       0.479
   u_out_writer.u_gate_pins.u_gate                    new   41     11.8     92            81                1.961       2.056      5.503       0.812
   u_out_writer.u_gate_read.u_gate                    new   10     3.5      44            28                2.096       1.054      5.604       0.400
   u_out_writer.u_gate_visible.u_gate                 new   20     7.2      64            50                2.045       1.239      5.582       0.484
   u_seg_reader.u_gate_decide.u_gate                  new   117    15.4     113           81                3.939       2.029      6.321       0.797
   u_seg_reader.u_gate_early.u_gate                   new   8      4.7      51            56                4.960       0.863      6.795       0.299
   u_seg_reader.u_gate_final.u_gate                   new   54     6.2      61            55                5.327       1.371      6.920       0.540
   u_seg_reader.u_gate_target.u_gate                  new   11     3.2      42            60                3.750       1.532      6.298       0.593
   u_transpose.u_bank0.u_gate_rdata.u_gate            new   32     9.9      80            82                4.171       0.978      6.452       0.374
   u_transpose.u_bank1.u_gate_rdata.u_gate            new   32     5.4      55            66                5.275       1.001      6.918       0.378
   u_transpose.u_gate_pipe.u_gate                     new   9      3.6      45            26                4.250       0.981      6.515       0.378
   u_transpose.u_gate_tags.u_gate                     new   74     8.8      76            54                4.321       1.294      6.515       0.507
   u_unwrapper.g_bank[0].u_state.u_gate_rdata.u_gate  new   52     11.2     88            78                4.085       1.410      6.441       0.519
   u_unwrapper.g_bank[1].u_state.u_gate_rdata.u_gate  new   52     8.8      76            77                4.215       0.946      6.494       0.357
   u_unwrapper.g_pins[0].u_gate.u_gate                new   73     4.4      49            70                3.764       2.012      6.333       0.785
   u_unwrapper.g_pins[1].u_gate.u_gate                new   73     9.8      80            76                4.785       1.631      6.720       0.643
   u_unwrapper.g_stage[1].u_gate.u_gate               new   33     12.7     97            75                3.370       1.335      6.157       0.514
   u_unwrapper.g_stage[2].u_gate.u_gate               new   33     4.9      52            81                5.515       1.023      7.034       0.391
   u_unwrapper.g_stage[3].u_gate.u_gate               new   33     4.7      51            78                5.822       1.124      7.157       0.430
   u_unwrapper.g_stage[4].u_gate.u_gate               new   33     4.6      50            78                5.570       1.189      7.052       0.454
   u_unwrapper.g_stage[5].u_gate.u_gate               new   15     4.3      49            62                5.604       1.022      7.064       0.388
   u_unwrapper.g_stage[6].u_gate.u_gate               new   15     4.9      52            79                5.618       1.003      7.069       0.381
   u_unwrapper.g_stage[7].u_gate.u_gate               new   15     2.7      40            82                5.595       1.017      7.060       0.385
   u_unwrapper.g_stage[8].u_gate.u_gate               new   15     8.8      76            32                5.732       0.889      7.122       0.330
   u_unwrapper.u_gate_a.u_gate                        new   86     7.3      65            71                1.591       1.145      5.394       0.443
   u_unwrapper.u_gate_b.u_gate                        new   103    10.0     81            59                1.228       1.202      5.207       0.470
   u_unwrapper.u_gate_c.u_gate                        new   68     9.3      77            50                1.270       1.306      5.239       0.506
   u_unwrapper.u_gate_d.u_gate                        new   16     10.8     86            31                5.072       1.023      6.850       0.389
   u_unwrapper.u_gate_history.u_gate                  new   33     3.3      43            68                3.551       1.409      6.199       0.551
   u_unwrapper.u_gate_outputs.u_gate                  new   42     10.3     83            80                4.361       1.343      6.603       0.515
   u_unwrapper.u_gate_state.u_gate                    new   52     13.8     104           82                3.002       1.258      5.999       0.481
   =================================================  ====  =====  =======  ============  ================  ==========  =========  ==========  =========
   
   70 gates; worst load 21.7 fF; flagged rows 0

Dry run of the sign-off
-----------------------

``make -n signoff`` in a clean clone of ``a9f95e1`` (before the change) ran the sign-off: its
design check passed and ``build/signoff_full`` was written before a 120 s time-out stopped it. Make runs a
recipe line that names ``$(MAKE)`` even under ``-n``, and the sign-off step shares its line with the
sub-makes. After the change (sub-makes through ``SUBMAKE``, commit ``0946f1e``) the same command printed
the recipe in 0.3 s, exited 0 and made no ``build/`` folder.

Not run here
------------

In the stopped run the bench, drc, coverage, macros, power, rtl, ir, gatesim and mutants checks had not
ended, and no own check or view had run. The recorded sign-off of layout 2 is run record release 2.2
sign-off 1.
