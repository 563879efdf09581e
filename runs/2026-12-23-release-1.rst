Release 1: the release run of release 1.0
=========================================

Commit ``02193a6``, release 1.0. Since sign-off 6 the unit and top-level benches share their scaffolding
(run record bench refactor 1) and CI sets the kit's and the flow's roots when the environment lacks them.
The RTL, constraints and flow are those of sign-off 5. The run was ``make signoff SIGNOFF_FLAGS=--release``
from a clean clone with an empty build folder (4 cores), so the sign-off command applied the release bars
and compared the run's figures with the committed record. It ran the own checks on the same build after.

::

    FAIL  mutants      1 of 2 items passed, 3056 s
            fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL rivulet_das (not signed off): 29 passed; failed: mutants; not applicable: frozen,
      rebuilt, levels, faults

The verdict is the expected one. The release bars let no item stay open, so the pending mutant row, which
leaves a normal run ``SIGNOFF OPEN``, fails here. Every other check passed. The one more than sign-off 6's
28 is ``record``, which a release run compares where a recording run only writes: it found each of the
14 recorded figures the same as sign-off 5's (setup +0.847892 ns, hold +0.063846 ns, power 65.78 mW, die
3,071,416 um2 and the rest). The synthesized netlist and the routed DEF were the same, byte for byte, as sign-off 6's.

=================================  ===================  ===================
Figure                             Sign-off 6           Release 1
=================================  ===================  ===================
verdict                            SIGNOFF OPEN         SIGNOFF FAIL
checks passed                      28                   29 (record compared)
setup, hold slack                  +0.848, +0.064 ns    +0.848, +0.064 ns
power (typical)                    65.78 mW             65.78 mW
mutants (all, control)             21/30, 16/20         21/30, 16/20
clock table (own check)            as sign-off 5        as sign-off 5
strict antenna deck                0 markers            0 markers
views read back                    0 failures           0 failures
=================================  ===================  ===================

The scan shift simulation passed 10 checks and the four-state power-on 17. The strict antenna deck ran in
1,221 s. The run took 76 minutes, with a CI run beside it for the first 16.

Not run: the kit's extra DRC rules, which the sign-off command leaves out of a release of over 10,000
cells (sign-offs 5 and 6 ran them on the same layout, with no violation), and the kit's density rules,
which apply to the filled chip.
