Sign-off 2: the whole run after the crossings, structure and scan_in fixes
==========================================================================

Commit ``04c6008`` (the bench at ``2ff042c``), built from an empty build folder with ``make signoff`` and
judged on 4 cores in 41 minutes. Every check passes but ``mutants`` and ``record``.

What changed since sign-off 1
-----------------------------

The twelve failures of sign-off 1 came from the RTL bench, the constraints and the configuration, and were
mended as follows. The bench passed all eight runs after the RTL took its first APB access after a reset
and reported frames cut by a core reset. ``[[crossing]]`` entries now list each of the 221 crossings by
scheme, and the clock monitors' lost flags leave flops before their synchronizer, which the check had found
computed by logic. The unread APB bits have an ``[[allow]]`` entry, ``apb_pready`` is no longer constant,
and ``scan_in`` counts its budget from the mean clk_core arrival. The unwrapper's merged bank registers rest
on the equivalence proof (``[[retimed]]``).

==============================  ==================  ==================
Figure                          Sign-off 1          Sign-off 2
==============================  ==================  ==================
failed checks                   12                  2 (mutants, record)
setup slack (func, slow)        +0.853 ns           +0.961 ns
hold slack (func, fast)         +0.088 ns           +0.083 ns
hold slack (shift, fast)        +0.088 ns           +0.121 ns
clock skew, port skew           0.218, 0.156 ns     0.273, 0.200 ns
clock latency (mean arrival)    1.947 ns            1.829 ns
power at the workload           not measured        66.05 mW
static IR drop                  not measured        0.08% (0.95 mV)
lines, branches covered         not measured        96.7%, 96.0%
mutants caught (all, control)   not measured        21 of 30, 14 of 20
cells, utilization              42,986, 54.3%       43,034, 54.2%
DRC, LVS, router markers        0, clean, 0         0, clean, 0
==============================  ==================  ==================

Report lines::

    FAIL  mutants      1 of 2 items passed, 2436 s
            fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
    figures: bench_frame_cycles=5504 synth_cells=35912 die_area_um2=3.0728e+06 power_mw=66.05
             setup_slack_ns=0.9609 hold_slack_ns=0.082855
    SIGNOFF FAIL rivulet_das (not signed off): 28 passed; failed: mutants, record

The IR drop is fed over every TopMetal1 pin shape of both supplies (27 each), as the command does by
default; the chip's TopMetal2 will land on fewer points, so the figure is a lower bound.

What followed
-------------

The bench gained three runs (``test_mode``, ``short_stop``, ``early_marker``) against the survivors, which
took the control draw to 16 of 20 and the full draw to 22 of 30; the remaining survivors are listed in
``signoff/pending``. ``record`` needs one run with ``--record``, which sign-off 3 is.
