Compact sign-off 1: the derivative's recorded sign-off from a clean checkout
============================================================================

``make compact-signoff SIGNOFF_FLAGS=--record ANTENNA_THREADS=4`` from a clean clone of ``4c68df2`` with an
empty build folder (4 cores): the patched copy, its synthesis and the derivative's layout to GDS, the sign-off
command on ``signoff/rivulet_das-compact.toml`` with ``--record``, then the own checks and views. The routed
DEF was the same, byte for byte, as the working build's of run record compact route 1. The figures went to
``runs/signoff.csv`` (commit ``a885ace``).

::

    OPEN  mutants      1 of 2 items passed, 2593 s
            fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF OPEN rivulet_das-compact (not signed off): 28 passed; open: mutants; not applicable: frozen,
      rebuilt, levels, faults, record

This is revision 1.1's verdict. The mutant draw judges the RTL and bench, which are 1.1's, and it gave the
same 21 of 30 with the same survivors (3, 9, 13, 14, 17, 18, 22, 23, 24) and 16 of 20 in the control draw.
Every other check passed, DRC with the kit's deck, LVS, slack, clocks, electrical, IR, equivalence, RTL,
gate simulation and the goals (die 2,308,229 um2 against 2,330,000, 5,504 cycles a frame) among them.
The structure check passed with the spares' tied inputs and unloaded outputs, without an entry of its own.

Worst slack in ns from the sign-off's timing of each mode and corner:

==========  =======  ======
Scene       Setup    Hold
==========  =======  ======
func slow   0.790    0.243
func typ    1.874    0.166
func fast   2.352    0.085
shift slow  18.608   0.358
shift typ   22.536   0.216
shift fast  24.784   0.119
==========  =======  ======

Against revision 1.1 (release 1.1 run, ``277ae97``):

==================================  =====================  =====================
Figure                              Revision 1.1           Compact derivative
==================================  =====================  =====================
Die (um2)                           3,071,416              2,308,229 (-24.8%)
Utilization, start / routed         52.1% / 54.0%          70.1% / 73.1%
Synthesized / placed cells          36,118 / 43,603        36,118 / 44,071
Wire length (um)                    1,983,476              1,924,753 (-3.0%)
Wire capacitance, slow (pF)         299.3                  302.5
Power, typical corner (mW)          65.91                  66.05
Setup func slow / fast              +0.849 / +2.260        +0.790 / +2.352
Setup shift slow / fast             +18.087 / +24.572      +18.608 / +24.784
Hold func slow / typ / fast         +0.248 / +0.154 /      +0.243 / +0.166 /
                                    +0.064                 +0.085
Hold shift slow / typ / fast        +0.179 / +0.122 /      +0.358 / +0.216 /
                                    +0.086                 +0.119
Clock skew / latency (sign-off)     0.288 / 1.803 ns       0.155 / 1.836 ns
Port skew (sign-off)                0.194 ns               0.078 ns
clk_core skew / insertion (own,     0.201 / 1.714          0.160 / 1.649
slow)
Static IR drop, worst rail          0.078% (0.94 mV)       0.093% (1.11 mV)
==================================  =====================  =====================

Power did not fall with the wires. The routed wire is 3% shorter, but its capacitance is 1% higher, with
more of it on Metal3 and Metal5 and less on Metal2 and Metal4 (Metal5 169,229 against 121,506 um), and switching and sequential power rose by 0.05 and
0.14 mW. Which nets carry the difference was not looked into.

Own checks and views on the same build, all passed (the make ended with exit 0 after 3,354 s in all):

==============================  ================================================================
Check                           Result
==============================  ================================================================
clock report                    0 failures; clk_core skew 0.160 ns, insertion 1.649 ns (slow);
                                clk_out 0.041 / 1.053 ns; recovery >= 2.163, removal >= 0.209 ns
scan shift, eight chains        10 passed (routed netlist, spares left out)
four-state reset                17 passed (patched RTL)
strict antenna deck             0 markers
floorplan check                 all passed at the start of placement (70.1%) and after it
pin plan                        176 of 176 pins as planned in the routed DEF
spares                          46 groups, 552 spares and 230 ties, all tied, fixed and on no
                                chain; worst row point 136.4 um from a group
views                           read back with 0 failures; the notes' pin table matches the plan,
                                and their spare group table the spare table of the views
==============================  ================================================================

Not run: the kit's extra DRC rules, which the sign-off command leaves out of a release of over 10,000 cells,
and the kit's density rules, which apply to the filled chip.
