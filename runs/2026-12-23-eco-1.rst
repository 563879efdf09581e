ECO stage, fixed outline and the strict antenna check
=====================================================

Commit ``12a8f06``. The layout was built by ``make gds check_floorplan`` on the netlist of sign-off 4
(36,002 cells) and checked by ``signoff run`` with ``--only slack,electrical,antenna,placement`` on a copy of
the configuration that points into that build, and by ``make antenna-strict``. A second ``make gds`` at the
same commit gave a byte-identical GDS and DEF.

Outline
-------

The floorplan now holds the die at 2,208.00 x 1,391.04 um and the core at (10.08, 11.34) to
(2,197.92, 1,379.70) um. The sizing rule gives this netlist exactly that core, so the layout is unchanged
by the fix::

    Floorplan: cells 606474 um2, scan swap +98253 um2, macros 851132 um2
    Floorplan: at 52% the netlist asks for a core of 2187.84 x 1368.36 um
    Floorplan: fixed die 2208.00 x 1391.04 um, core 2187.84 x 1368.36 um, 52.0% full at the start of placement

The 2,208.96 um width of sign-offs 2 and 3 came from the netlist before the shared complex multiply
(35,912 cells), for which the same rule gave a core two sites wider. To see the floorplan check fail, a
scratch copy of the flow outside the repository widened die and core by 0.96 um, and ``make check_floorplan``
stopped at the start of placement::

    FAIL die is (0.00 0.00 2208.96 1391.04) um, fixed at (0.00 0.00 2208.00 1391.04) um
    FAIL core is (10.08 11.34 2198.88 1379.70) um, fixed at (10.08 11.34 2197.92 1379.70) um
    ok   utilization at the start of placement 51.9%

ECO on extracted wires
----------------------

The hold repair on extracted wires now runs as a stage of its own after detailed routing. On this layout
it mended hold at the fast corner, which had dropped to 0.013 ns on the detailed routes, and left setup
where it was (ns, from ``reports/eco.rpt``):

===========  ============  ===========  ===========  ==========
Scene        Setup before  Setup after  Hold before  Hold after
===========  ============  ===========  ===========  ==========
func_slow    0.970         0.970        0.030        0.222
func_fast    2.417         2.417        0.013        0.100
shift_slow   17.596        17.596       0.238        0.309
shift_fast   24.116        24.116       0.071        0.100
===========  ============  ===========  ===========  ==========

It added 103 cells (74 sg13g2_buf_1, 12 each of sg13g2_dlygate4sd1_1 and sg13g2_dlygate4sd2_1, 3
sg13g2_buf_2 and 2 sg13g2_buf_4), resized 97, removed none, moved fill cells (154 added, 133 removed) and
rerouted 282 nets, 103 of them new. The router's checker and the antenna check found nothing on the
result. Run again on its own output, where timing already met the margins, the stage reported "Nothing
changed". On a scratch copy of ``route.odb`` with a planted Metal3 shape 0.1 um from a signal wire it
stopped with 2 router markers and wrote no ``eco.odb``.

Before the stage, the router's session read hold slacks down to -0.538 ns at func_slow directly after
extraction, against +0.030 ns from the same parasitics read back from SPEF, so both ends of the table
come from SPEF, as in the final stage.

Strict antenna check
--------------------

=====================================  =======  ==================================
GDS                                    Markers  Run
=====================================  =======  ==================================
sign-off 4                             0        10.6 minutes, deck's default threads
this layout                            0        10.1 minutes, one thread
plates of ratio 150, 210 (test)        12       all stand (ratio 210 up to 220)
plates of ratio 150, 210, 300 (test)   24       12 fail (ratio 300), target fails
=====================================  =======  ==================================

Neither GDS of the block had a marker, so the antenna repair was left as it is. The plates come from
``make antenna-strict-test``.

Sign-off figures
----------------

``placement``, ``antenna``, ``electrical`` and ``slack`` passed (42 of 42 slack items). The die is 2,208.00 x
1,391.04 um, 3,071,416 um\ :sup:`2`. Slack in ns:

=====  ======  ======  ======
Mode   Corner  Setup   Hold
=====  ======  ======  ======
func   slow    0.978   0.250
func   typ     2.042   0.156
func   fast    2.428   0.080
shift  slow    17.481  0.355
shift  typ     21.791  0.214
shift  fast    24.245  0.116
=====  ======  ======  ======

Every slack is within a picosecond of sign-off 4's, where the same repair ran at the end of routing. The
layout has 43,055 cells against 43,061 there. The other sign-off checks, DRC and LVS among them, were not
run on this layout.
