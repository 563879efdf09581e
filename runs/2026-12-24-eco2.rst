ECO 2: revision 2.1 as a metal-only ECO on release 2.0's spares
===============================================================

Revision 2.1 changes ``ID`` to 0x5244_0003 and adds ``STATUS`` bit 7, ``STOP_REQ``, the level of
``stop_req`` through the status synchronizer in clk_apb, widened from six bits to seven. It is made on the
routed database that release 2.0 signs (``build/compact/pnr/final.odb``) by connection edits and new wires
only: no cell is added, removed, resized or moved, and the logic goes onto the spare groups that 2.0
placed. The stages are ``flow/eco2_edit.tcl`` and ``flow/eco2_route.tcl`` (``make eco2-gds``), with the patch
from ``flow/eco2_patch.py``. ``make compact-gds`` still builds release 2.0 byte for byte (``final.def``
sha256 ``802949020f38...``, as in the release 2.0 run).

.. image:: eco2-layout.png

The picture (``make eco2-image``, the part of the die from (560, 880) to (1040, 1200) um) marks the eight
used spares in red and the wires of the 24 rerouted nets in cyan; ``eco2-layout-die.png`` shows the whole
die. The long wire running south is the new branch of ``stop_req`` from its port buffer at the south edge
to the synchronizer at the north edge, 1.1 mm away.

The patch
---------

ECO 1's patch finder copies each changed input's cone down to nets that the base already has. Between
release 2.0's synthesis and the patched one it found the same two changes, but copying them would take 42
gates of 14 types, among them ``a22oi``, ``nand4``, ``or4`` and ``and4``, which no spare group holds. The
metal-only patch finder keeps the old net of each changed input and adds a term to it:
new = old | (l1 & l2 ...), with each literal an existing net, a port or a new register, in either polarity.
It draws patterns around a solver model of the term, keeps the literals that hold on every onset pattern,
covers the off-set patterns greedily, and has the solver prove the term equal to the conjunction
(``build/eco2/pnr/eco2_patch.rpt``)::

    registers added     2
    registers removed   0
    endpoints changed   2
    literals            4
    solver queries      87, 0 undecided (taken as different)

    u_apb_regs.apb_prdata[0]$_DFFE_PN0P_/D: new = old | term
      term = !_00853_
    u_apb_regs.apb_prdata[7]$_DFFE_PN0P_/D: new = old | term
      term = _00679_ & _00706_ & u_apb_regs.u_status_sync.q[6]$_DFF_PN0_

Each term was proved in the first round. On spare types this is an inverter and a NAND2 for bit 0 (old |
!x = NAND2(!old, x)), and a NAND2, two inverters and an AOI21 for bit 7. The two new registers are the
synchronizer's ``stage1[6]`` (data from ``stop_req``) and ``q[6]``.

Runs of the stage
-----------------

Each run below is ``make eco2-route`` from the same patch (the committed stages took 6.6 s for the edit and
14.6 s for the route in the router's own timing). The route makes every net that it must not route special for the route, with its wire's shapes as
special boxes, routes the touched nets, and gives every held net its own wire back; it stops if the router
wired a held net.

1. **Nearest spares, in database order.** Group 43 for the pair and both patches. Two router markers were
   left after eleven iterations::

       Metal Spacing  net:eco2_net_6 inst:spare_43_flop_1  (822.865, 1094.835) Metal1
       Short          net:u_apb_regs.snap_bank[31] net:spare_43_lo_2  (813.02, 1098.995) Metal2

   The first is the Q pin of ``spare_43_flop_0``, whose whole width lies under a held Metal2 wire of net
   ``net8438`` (x = 822.24 um); the only way in is Metal1 across the neighbouring flop. The second is the
   tie net ``spare_43_lo_2`` routed again without ``spare_43_inv_0``, the first cell of its row: its old
   wire ran east from the tie cell through that inverter's pin, and the new one could not pass the held
   wire of ``snap_bank[31]`` beside the tie cell.
2. **Spares farthest east of their tie cell first.** The tie net kept its route, and only the Q pin marker
   was left.
3. **Outputs that a via can reach.** Spares whose output pin has held Metal2 over its whole width (within
   0.36 um, a via enclosure and a spacing) are not used. The pair moved to group 42 and the route ended with
   no marker, but hold missed by 4 ps at the fast corner, from ``q[6]`` to the scan data pin of
   ``snap_bank[62]``, the next flop in the chain: that flop is behind the snapshot clock gate and is
   clocked 0.236 ns after the pair.
4. **Chain neighbours on ungated leaves.** The pair went between ``apb_pslverr`` and ``apb_prdata[3]``, and
   hold was +0.001 ns, again into the next flop's scan data pin. The pair's leaf was the one that clocks only
   the held-configuration clock gate, whose arrival is 0.15 ns earlier than the flops'.
5. **Leaves with flop sinks, and the neighbours' fast-corner arrivals in the link score.** The pair moved to
   ``clknet_leaf_16__00440_``, which clocks two ``STATUS`` synchronizer flops and two snapshot request
   flops. Worst hold is back at +0.100 ns, the value of release 2.0. This is the committed stage.

Two more runs looked for fewer changed masks and were dropped: routing the touched nets on Metal1 to Metal3
only, and keeping the wires of the seven nets that only gain pins. Both still changed all nine metal and via
masks up to Metal5, because the router routed every touched net again from scratch. Of the seven nets with
wires above Metal3, two lose a pin (the old data net of ``apb_prdata[0]`` and the chain net) and five only
gain pins; in the second run the router rerouted the gain-only nets as well (8 of 37 wire lines of
``_00853_`` kept). Section Nets behind the changed masks gives each layer's nets.

What the stage did
------------------

``build/eco2/reports/eco2_edit.rpt`` and the edit list ``build/eco2/pnr/eco2_edits.csv``::

    spares used      8
    patch gates      6
    nets touched     24 (the routing estimate)
    synchronizer     group 42: stage1[6] on spare_42_flop_0, q[6] on spare_42_flop_1
    clock leaf       clknet_leaf_16__00440_ (5 sinks with the pair)
    reset net        net7642 (7 loads with the pair)
    scan enable net  net1431 (8 loads with the pair)
    chain            7, between u_apb_regs.apb_pslverr$_DFFE_PN0P_ and u_apb_regs.apb_prdata[3]$_DFFE_PN0P_

The reset net is a buffer of the ``apb_por_rst_n`` tree, the scan enable net a buffer of the ``scan_en``
tree. Do-not-touch was cleared on the eight spares and on the six tie nets they left, and on nothing else
(``build/eco2/pnr/spare_flags.txt``). The 24 touched nets are the 8 new ones, the six tie nets, the old data
nets of ``apb_prdata[0]`` and ``[7]``, the three literals, ``stop_req``'s buffered net, the leaf, reset and
scan enable nets and the chain net of ``apb_pslverr``. ``scripts/eco2_frozen_except.py`` writes the two
used flops into ``[frozen] except`` and the goal of 48 rerouted nets into the configuration.

Before and after
----------------

From the stages' reports on the flow's own extraction (``final_summary.rpt``, ``clock_report.rpt``) and the
mask count (``make eco2-masks``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Revision 2.1
   * - func setup / hold, slow (ns)
     - +0.754 / +0.220
     - +0.754 / +0.220
   * - func setup / hold, fast (ns)
     - +2.260 / +0.100
     - +2.260 / +0.100
   * - shift setup / hold, slow (ns)
     - +18.766 / +0.302
     - +18.766 / +0.302
   * - shift setup / hold, fast (ns)
     - +24.640 / +0.100
     - +24.640 / +0.100
   * - clk_apb flops, skew, insertion, slow (ns)
     - 197, 0.037, 1.459
     - 199, 0.035, 1.459
   * - Router markers, antenna violations
     - 0, 0
     - 0, 0
   * - Cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - Nets rerouted
     - 
     - 24
   * - Mask layers differing from 2.0's GDS
     - 
     - 9 (Metal1 to Metal5, Via1 to Via4)

Paths through the new cells (``build/eco2/reports/eco2_paths.rpt``, slack in ns)::

    max func_slow   3.922  stop_req -> spare_42_flop_0 (6.0 ns bound on the asynchronous input)
    max func_slow   6.396  apb_paddr[7] -> u_apb_regs.apb_prdata[0]
    max func_slow   7.023  apb_paddr[7] -> u_apb_regs.apb_prdata[7]
    min func_fast   0.175  spare_42_flop_0 -> spare_42_flop_1
    min func_fast   0.286  spare_42_flop_1 -> u_apb_regs.apb_prdata[7]

Nets behind the changed masks
-----------------------------

``scripts/mask_nets.py`` (``make eco2-mask-nets``) compares the wiring of every net of the two routed DEFs,
merged per layer, and lists the nets whose shapes differ on each layer with the pins that each lost and gained.
It fails if the layers it finds are not those of the GDS mask count, which it runs first. The tables below are
condensed from its report (``build/eco2/reports/mask_nets.rpt``), made on the release build's layouts with::

    make eco2-mask-nets ECO2_MASK_BASE=<release build>/compact/pnr ECO2_MASK_ECO=<release build>/eco2/pnr

The mask count gave the same figures as before, and the DEF comparison found exactly the 24 touched nets, on
the same nine layers (3.7 s for the DEFs, 13 s for the GDS count). ``make eco2-mask-nets-test`` fails it on a
copy of the ECO's DEF without its NETS section (``no_nets.def has no NETS section``) and on a copy of the mask
count without its Metal5 line (``FAIL layers differ``).

.. list-table:: Nets whose wires differ from 2.0's, per layer
   :header-rows: 1

   * - Layer
     - GDS shapes or instances
     - Nets
   * - Metal1, Via1, Metal2
     - 94, 67, 265
     - all 24
   * - Via2, Metal3
     - 117, 233
     - 23, all but ``eco2_net_3``
   * - Via3, Metal4
     - 43, 89
     - 7: ``_00679_``, ``_00706_``, ``_00723_``, ``_00853_``, ``clknet_leaf_16__00440_``, ``net8436``,
       ``net8471``
   * - Via4, Metal5
     - 18, 26
     - 5: ``_00706_``, ``_00853_``, ``clknet_leaf_16__00440_``, ``net8436``, ``net8471``

Only two of the nets above Metal3 lose a pin. The other five only gain pins, and they reach Via3 to Metal5
because the stage routes every touched net again from scratch. They are the three literals, the clock leaf and
``stop_req``'s buffered net, whose new load is 1.07 mm from its old wire.

We also estimated, without a run, which layers a stage would change if it kept every held wire, cut the branch
of each freed pin back to the nearest remaining pin or branch point, and routed the new connections on Metal1
to Metal3. The script builds each net's route graph from 2.0's DEF, protects the pieces on the pins that stay,
and prunes the rest back from the loose ends. A new connection is counted as a pin access (Metal1, Via1,
Metal2) and, unless it lands straight on kept Metal2, a Via2 and Metal3. Where a tie net's kept wire runs over
a freed pin, a Metal1 to Metal2 bridge is counted. The "open" column takes off only the shapes on the freed
pin and leaves the rest of the branch on the net as a dangling wire.

.. list-table:: Estimate for a cut-only stage (no run)
   :header-rows: 1

   * - Net
     - Role
     - Pins lost, gained
     - Cut branch
     - Open at the pin
     - New wire
   * - ``_00723_``
     - old data net of ``apb_prdata[0]``
     - 1, 1
     - Metal1 to Metal4, Via1 to Via3
     - Metal1, Via1, Metal2
     - Metal1 to Metal3
   * - ``_00793_``
     - old data net of ``apb_prdata[7]``
     - 1, 1
     - Metal1 to Metal3
     - Metal1, Via1, Metal2
     - Metal1 to Metal3
   * - ``net8471``
     - chain net (``apb_pslverr`` to ``apb_prdata[3]``)
     - 1, 1
     - Metal1, Via1, Metal2
     - Metal1, Via1, Metal2
     - Metal1 to Metal3
   * - ``spare_42_hi``, ``spare_42_lo_0``
     - tie nets
     - 2 and 8, 0
     - Metal1 to Metal3
     - Metal1, Via1, Metal2
     - none
   * - ``spare_42_lo_1``, ``spare_42_lo_2``, ``spare_43_lo_1``, ``spare_43_lo_2``
     - tie nets, the first three with their wire over a freed pin
     - 2, 5, 2 and 1, 0
     - Metal1, Via1, Metal2
     - Metal1, Via1, Metal2
     - none
   * - ``_00679_``, ``_00706_``, ``_00853_``
     - literals
     - 0, 1
     - none
     - none
     - Metal1 to Metal3
   * - ``clknet_leaf_16__00440_``, ``net7642``, ``net1431``
     - clock leaf, reset and scan enable nets of the pair
     - 0, 2
     - none
     - none
     - Metal1 to Metal3
   * - ``net8436``
     - ``stop_req`` buffered, to ``stage1[6]``
     - 0, 1
     - none
     - none
     - Metal1 to Metal3, 1.07 mm
   * - ``eco2_net_0`` to ``eco2_net_7``
     - new nets of the patch and the pair
     - 0, 2 or 3
     - none
     - none
     - Metal1 to Metal3

Such a stage would change seven masks, Metal1 to Metal4 and Via1 to Via3, and keep Via4 and Metal5. Only
``_00723_`` holds Via3 and Metal4 in its cut: it is a two-pin net whose only load was the D pin of
``apb_prdata[0]``, so its whole wire goes back to the driver, and the jump to the D pin is on Metal4. Tapping the
new load onto its Metal2 run, 21 um away, would still cut that jump. Opening the freed pins and leaving the
branches dangling would change five masks, Metal1 to Metal3 and Via1 and Via2.

The next metal-only ECO should start from this. Its route must hold the wires of the touched nets and add only
the new branches on Metal1 to Metal3, which the router here did not do (in the second dropped run it rerouted
the gain-only nets too). Freed pins should be opened at their access via, and the dangling branches left on
their nets. A tie net whose Metal1 runs over a freed pin needs a bridge on Metal2.

Not checked: the estimate is no layout, so its branches may not route, above all the 1.07 mm branch of
``net8436`` on Metal2 and Metal3, and the dangling wires were put through no DRC, antenna check or timing.
The new-wire model is coarse and puts Metal3 on every new connection. The script reads standard-cell pins only
(a changed net with a port or a macro pin fails it) and N, S, FN and FS placements only.

Own checks on this layout
-------------------------

``make eco2-equivalence`` proved the ECO netlist equal to the patched RTL with ``scan_en`` held at 0
(EQUIVALENT, exit 0, 45 s). ``make eco2-spares`` passed with 8 spares used as listed, and its planted
unlisted connection (``spare_0_inv_0/A`` moved onto ``eco2_net_0``) failed as it should. The mask count
counted 0 layers for 2.0's GDS against itself, and a planted Metal3 box and moved inverter were counted and
failed for the base layers. The clock report passed for every domain with clk_apb at 199 flops. The scan
shift simulation first failed on this layout ("power-on pulse held 6799 of 6801 flops in reset"): the bench
left every ``spare_`` flop out of its reset watch, the two used ones too, while the chain lengths counted
them. The bench now watches the spares that the edit list puts to use, and passes (10 checks, chain 7 at
199).
