Clock trees 1: trees from the test clock muxes, repair in both modes
=====================================================================

Three settings of ``flow/cts.tcl`` on the placed database of placement 1, then the same script at commit
``cd71f93`` from an empty build folder. Each run took under a minute on 4 threads.

Trees
-----

The first try built the trees at the slow corner in mode func alone, with the test clock muxes where the
floorplan leaves them, in the reset controller's south gap. The clk_adc and clk_out edges then run from
their own pins across the die to the south gap and back. Every latest sink was a reset synchronizer in that
gap (``u_rst_clk_ctrl.u_adc_reset_sync.stage1``, ``u_out_reset_sync.stage1``, ``u_apb_por_sync.stage2``).

For the second try we moved the clk_adc and clk_out muxes to their pins, as the specification's Clocking
section places them, and timed four scenes: func and shift, each at slow and fast. The tree builder
then also balances the trees against each other in shift, where all four run on ``scan_clk``. That
delays clk_apb by about 0.85 ns, which stays well under the 2.7 ns limit and saves hold buffers on the
crossings in shift.

Latency of the registers and macro pins as the tree builder reported it (slow corner, ps):

==========  ==============================  ==============================  =================
Clock       muxes in the south gap, func    muxes at their pins, 4 scenes   at ``cd71f93``
==========  ==============================  ==============================  =================
clk_core    1513 - 1755                     1446 - 1717                     1428 - 1668
clk_adc     978 - 1120                      1043 - 1178                     1182 - 1301
clk_out     876 - 994                       889 - 993                       880 - 1014
clk_apb     771 - 826                       1623 - 1647                     1715 - 1743
==========  ==============================  ==============================  =================

Moving the muxes did not make the clk_adc and clk_out trees shorter. Each tree still has to reach its
domain's reset synchronizers in the south gap and is balanced to them, so those few registers set the
insertion delay. The port registers still meet their budgets (next section). Moving the synchronizers
next to their muxes would shorten both trees, but that is a floorplan change and was not tried.

Repair and port buffers
-----------------------

After the tree the constraints are read again with ``::clock_tree_built`` set, so that the APB budgets
count from the mean clk_apb arrival. Setup repair found nothing to mend. Hold repair at a margin of 0.1 ns
inserted 546 buffers, most of them on scan chain hops and SRAM inputs. The worst end before repair was
``u_rst_clk_ctrl.adc_req_q`` on its scan input at -1.574 ns.

The layout of the second setting went through routing, and a sign-off run of slack, clocks, electrical,
antenna and routing on it failed only ``electrical/port_buffers``::

    fail port_buffers: 34 ports meet logic with no buffer or pad between: apb_paddr[0], apb_paddr[10], ...

The placement leaves the APB inputs, ``scan_out`` and ``stop_ack`` on logic gates. ``buffer_ports`` now runs
before the tree and put 66 input and 76 output buffers on the ports. Ports under case analysis and clocks get
none. After that no switching port meets logic directly.

==========================  ==============  ===============  ===============
After the tree (estimated)  setup WNS (ns)  hold WNS slow    hold WNS fast
==========================  ==============  ===============  ===============
func                        +0.673          +0.173           +0.100
shift                       +16.676         +0.210           +0.100
==========================  ==============  ===============  ===============

Not run here
------------

Moving the reset synchronizers to their muxes. A tree with skew set on purpose for the port registers.
