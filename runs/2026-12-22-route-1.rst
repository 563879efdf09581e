Route 1: global and detailed routing, hold on extracted wires
=============================================================

``flow/route.tcl`` and ``flow/final.tcl`` on the clock tree database, then at commit ``cd71f93`` from an empty
build folder. Global route takes about 2 s and detailed route 9 s on 8 threads, and the whole route stage
about 25 s.

Global route
------------

Capacity is cut by 65% on Metal2, 50% on Metal3 and 15% on Metal4 and Metal5. The first routes overflowed on
1,289 gcell edges, and five more rounds cleared them all. The routes then use 37.9% of Metal2, 21.1% of
Metal3, 17.8% of Metal4 and 4.7% of Metal5, and the fullest spot, in the processing band, is at 87%.
Repair on the global routes added 222 slew buffers and 94 hold buffers (``reports/groute_summary.rpt``)::

    func_slow   setup WNS    0.893 TNS      0.000  hold WNS    0.224 TNS      0.000
    func_fast   setup WNS    2.271 TNS      0.000  hold WNS    0.100 TNS      0.000 Antenna repair put in 2 diodes, and detailed routing
then added 83 metal jumpers. Detailed routing ended with no marker, and ``check_antennas`` found nothing.

Hold after detailed routing
---------------------------

The first full route met setup on extracted wires but lost most of the hold margin at the fast corner
(``reports/final_summary.rpt``)::

    func_slow   setup WNS    0.796 TNS      0.000  hold WNS    0.070 TNS      0.000
    func_fast   setup WNS    2.203 TNS      0.000  hold WNS    0.016 TNS      0.000

The worst end was ``u_unwrapper.g_bank[0].u_state.u_macro/A_ADDR[3]``, whose hold time at the fast corner
is 0.315 ns. A round of repair on extracted wires now follows detailed routing. It inserted 70 hold buffers
near the SRAM pins and routed them in.

==========================  =================  ==================  =================
Routed, extracted           setup WNS (ns)     hold WNS fast (ns)  markers, antenna
==========================  =================  ==================  =================
without routed repair       +0.796             +0.016              0, 0
with routed repair          +0.797             +0.100              0, 0
at ``cd71f93``              +0.811             +0.100              0, 0
==========================  =================  ==================  =================

At ``cd71f93`` the worst setup path is ``axis_tready`` into ``u_axis_tx.spare[0][22]`` (clk_out, +0.811 ns).
clk_core has +0.847 ns. The sign-off timing check on the routed run before the port buffers read setup
+0.906 ns and hold +0.085 ns, so the fast-corner hold margin shrinks by about 15 ps at sign-off. The
design area is 1,623,780 um2 (54% of the core) with 43,004 cells and 106,437 fill cells. The routed
netlist was proved equal to the RTL with ``scan_en`` held at 0.

Not run here
------------

A second seed of the router, a stricter antenna deck on the GDS, and antenna cells at the SRAM inputs.
