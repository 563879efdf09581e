Sign-off 1: the first whole run on the routed layout
====================================================

Commit ``cd71f93``, built from an empty build folder (``make gds``, 96 s on 4 threads) and judged by
``make signoff`` on 4 cores in 30 minutes. The run fails, on twelve checks. Every check that judges the
layout itself passes: placement, macros, grid, routing, antenna, DRC (with the extra rules), LVS,
parasitics, corners, slack, clocks, electrical, constrained and exceptions, and the final netlist is proved
equal to the synthesized one. The flow as it now stands, with the router's own steps behind the tool hooks,
rebuilds the same DEF and GDS byte for byte.

Figures
-------

==============================  ==============
Figure                          Value
==============================  ==============
setup slack (func, slow)        +0.853 ns
hold slack (func, fast)         +0.088 ns
hold slack (shift, fast)        +0.088 ns
clock skew                      0.218 ns
port skew                       0.156 ns
clock latency                   1.947 ns
clock slew (typical)            56.7 ps
router markers, DRC markers     0, 0
placed cells                    42,986
cell area                       772,648 um2
utilization                     54.3%
signal wire                     1,917,694 um
==============================  ==============

Our own clock report on the same layout (``make clock_report``) reads the trees as follows. Skew is taken on
late arrivals at the flops, and insertion delay counts the SRAM clock pins too.

==========  ==================  ==================  ====================  ==================
Clock       skew slow / fast    insertion slow      latest SRAM pin slow  removal slow / fast
==========  ==================  ==================  ====================  ==================
clk_core    0.148 / 0.056       1.592               1.431                 0.619 / 0.218
clk_adc     0.028 / 0.008       1.271               1.111                 0.733 / 0.263
clk_out     0.049 / 0.017       0.998               0.865                 0.754 / 0.271
clk_apb     0.098 / 0.038       1.496               none                  0.859 / 0.306
==========  ==================  ==================  ====================  ==================

Every SRAM clock pin arrives before the mean of its domain's flops, and recovery has at least 2.0 ns.

Failures
--------

``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power``, ``ir`` and ``goals`` all stop on the workload
test, which fails on the RTL itself, so the layout is not the cause::

    Assertion failed in rivulet_das_tb.fail: frame of pulse 8 (config 0, 1024 channels): word 155 is
    0x0005fff0, expected 0xfff4ffea

``goals`` then has no ``bench_frame_cycles``, and power and IR drop were not measured.

``sdc`` fails on ``input_delay/func``: ``scan_in[0]`` to ``scan_in[4]`` read ``[-1.519, 0.4814] ns against
the mean clock arrival``, where at most 0 and at least 2 ns are required. The functional constraints time
``scan_in`` against clk_core at the pin, so once the tree is built its 1.5 ns of insertion comes off the
budget. The other ports pass because their budgets count from the mean arrival or are set against the pin.

``rtl`` fails on 60 registers and 126 SRAM inputs of ``u_unwrapper``. Its 122 ``bank_wdata`` registers in
the RTL find no partner among the netlist's ``bank_address`` registers. The final netlist was proved equal
to the RTL with registers free, so this is a naming question of synthesis, not of the layout.

``structure`` wants ``[[allow]]`` entries for the constant ``apb_pready`` and 26 unread inputs
(``apb_pprot``, the upper ``apb_pstrb`` and ``apb_pwdata`` bits). ``crossings`` lists 227 crossings that have
no ``[[crossing]]`` entry, with drafts in ``crossings/unlisted.toml``. ``record`` needs a run with
``--record``.

Not run here
------------

The stricter antenna deck on the GDS, density rules, and the workload on any netlist (it fails on the RTL).
