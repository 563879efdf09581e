Speed grade profile: release 2.2's layout at 7.142 ns
======================================================

Before any change for release 3.0 we timed release 2.2's routed layout (``build/lp``, final.def a09f5821c3a3, its
own extracted wires) with the speed grade's func constraints, ``constraints/func_fast.sdc`` (clk_core at
7.142 ns, 0.215 ns setup uncertainty, everything else as 2.2's). The run was ``make fast-profile`` at commit
e1329db (``scripts/timing_profile.tcl``, slow corner, one line per failing setup endpoint in
``build/profile/lp_7142.tsv``). The sign-off's own extraction was not run for this profile.

Worst slack is -0.155 ns, and 164 endpoints fail:

.. list-table::
   :header-rows: 1
   :widths: 52 10 12

   * - Class
     - Endpoints
     - Worst (ns)
   * - SRAM read data, ``u_frame_buffer.u_bank0``
     - 25
     - -0.155
   * - SRAM read data, ``u_frame_buffer.u_bank1``
     - 25
     - -0.128
   * - SRAM read data, ``u_unwrapper.g_bank[0].u_state``
     - 52
     - -0.034
   * - SRAM read data, ``u_unwrapper.g_bank[1].u_state``
     - 52
     - -0.036
   * - datapath, ``u_ifft32``
     - 4
     - -0.106
   * - datapath, ``u_fft_pass16``
     - 3
     - -0.045
   * - datapath, ``u_twiddle``
     - 1
     - -0.026
   * - datapath, ``u_band_select``
     - 2
     - -0.008
   * - SRAM inputs, clock-gate enables, crossings, ports
     - 0
     - met

The transpose banks and the output buffer have no failing read. The SRAM inputs have room: the worst setup at a
macro input is +4.89 ns (frame buffer bank 0, ``B_REN``), and the worst hold there is +0.10 ns at the fast corner.
Downstream of the read-data registers the worst setup is +2.1 ns (unwrapper) and +3.7 ns (frame buffer).

Worst path of the frame buffer (bank 0, bit 9)::

    clock network delay (propagated)        1.398   B_CLK of the macro
    B_DOUT[9] (RM_IHPSG13_2P_512x32)        6.924   8.321 data arrival
    clock network delay, capture            1.450
    clock uncertainty                      -0.215
    clock reconvergence pessimism           0.105
    library setup (sg13g2_sdfrbpq_1)       -0.316   8.167 data required
    slack                                  -0.155

The read itself (6.924 ns derated at a 72 ps clock slew and 6 fF) leaves no room, and the other terms are the
capture flop's setup (0.316 ns for the scan flop with reset) and the 0.05 ns by which the macro's clock leads
its registers. The unwrapper's worst path is the same shape (``A_DOUT[0]`` 6.799 ns, setup 0.322, -0.036 ns).
The worst ifft32 path runs from ``mult_im[2]`` to ``prod_im_sin[30]`` through the sine product, launched 0.23 ns
after its capture register's clock.

Remedies chosen
---------------

* SRAM reads, all four 512-word banks: useful skew. The capture registers' clock goes later behind the read-data
  gate, within the specification's 0.35 ns offset. The macros' inputs and the registers' outputs have nanoseconds
  to give, so no macro moves. Expected gain up to about 0.15 ns beyond the 0.2 ns that 2.2's tree already
  gives; that is not enough for the frame buffer alone, so the capture registers also get the scan flop with set
  and reset (``sg13g2_sdfbbp_1``, set tied high), whose setup is about 0.10 ns shorter at the slow corner.
* Two-cycle reads were not taken. The frame buffer's reads alternate banks only while a record starts at a
  multiple of eight (within a 16-beat group adding 8 flips the bank bit, and a record base that is not a
  multiple of eight puts two reads of one bank back to back at a group boundary), and every slot reads 128
  beats in 128 cycles, so the reader has no idle cycle to skip one. A two-cycle read would need a reorder
  buffer and a longer pipe in the segment reader. The state banks would need their slot schedule derived
  again (design review S2). Useful skew needs no RTL change, so the grade keeps 2.2's RTL and its proofs.
* Datapath: synthesis at 7.142 ns and the layout's repair, expected to close the 0.11 ns of the ifft32 and the
  rest; no RTL change unless a path still misses.
* Clock-gate enables: no failure; ``make fast-clock-gates`` on every layout (design review S8).
