Compact placement 1: revision 1.1 at 70% in the derivative's outline
=====================================================================

First placement of the compact derivative (``make compact-place`` at ``7706385``, working build, 4 threads):
the patched copy synthesized again with the block's script, the derivative's floorplan with its pin plan and
46 spare groups, scan swap, grid, global placement, stitching and detailed placement. The arrangement was
judged here before the tree and routing were run.

The floorplan check at the start of placement passes with 70.1% (target 70% within 2 points), and the placed
check passes with eight chains (five of 1,245 flops in clk_core, 145, 232 and 197) and no spare on a chain.
The pin check finds all 176 pins where the plan puts them, and the spare check passes on the placed DEF
(46 groups, 552 spares and 230 tie cells, every row within 136.4 um of a group). Every macro legality test of
the floorplan stage holds: the transpose banks stand 43.8 um apart back to back in the band, and nothing
stands in front of a frame buffer's pin edge (230 um of rows there).

Worst setup paths per clock at placement, slow corner, ideal clocks (``placed_setup.rpt``)::

    clk_core  +0.833  u_twiddle.u_multiply.sum_q[1] -> u_twiddle.u_multiply.re_sum_q[30]
    clk_out   +1.465  axis_tready -> u_axis_tx.axis_tdata[13]
    clk_adc   +6.149  adc_i[10] -> u_adc_capture.pin_i[10]
    clk_apb   +7.015  apb_paddr[8] -> u_apb_regs.run_limit[2]
    recovery  +2.244  u_cordic.u_reset.release_q -> u_cordic.y[1][8]

The worst clk_core path is now inside the twiddle multiply, no longer on a macro read, and the worst
clk_out path has 0.15 ns more slack than in the block; why was not traced. Hold is not judged before the tree (-0.64 ns
into the SRAMs with ideal clocks, as in the block).

==============================  =====================  =====================
Figure                          Revision 1.1 (1.0's    Compact derivative
                                placement)
==============================  =====================  =====================
Die (um)                        2,208.00 x 1,391.04    1,914.24 x 1,205.82
Die area (um2)                  3,071,416              2,308,233
Utilization, start / placed     52.1% / 53.4%          70.1% / 72.0%
Cells placed                    40,735                 41,520 (782 spares)
HPWL after detailed placement   1,713,521 um           1,645,667 um
Setup clk_core / clk_out (ns)   +0.839 / +1.319        +0.833 / +1.465
Setup clk_adc / clk_apb (ns)    +6.132 / +7.129        +6.149 / +7.015
==============================  =====================  =====================

Revision 1.1 has no placement of its own, since it is an ECO on release 1.0's layout, so its column is
release 1.0's placement stage from the same build.

Not run at this stage: the router, the clock tree and every sign-off check. The placed netlist's
equivalence proof runs in CI (``make compact-ci-flow``).
