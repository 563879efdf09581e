Sign-off 6: sign-off 5 rebuilt on a new machine
===============================================

Commit ``3418e49``. Since sign-off 5 (``acc62b8``) only documents had changed. The build machine had been
replaced and every earlier result was gone, so the layout and sign-off were rebuilt from a clean clone
with an empty build folder by ``make signoff SIGNOFF_FLAGS=--record`` (4 cores). The point of the run was
to see that the committed files alone give the figures that the README quotes.

::

    OPEN  mutants      1 of 2 items passed, 5674 s
            fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rivulet_das (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt,
      levels, faults, record

The recorded figures left ``runs/signoff.csv`` unchanged, so every figure of sign-off 5 came back exactly
(setup +0.847892 ns, hold +0.063846 ns, power 65.78 mW, IR drop 0.94 mV, 43,295 placed cells, 36,034 cells
from synthesis, coverage 99.59% of lines and 99.25% of branches, 21 of 30 mutants). The own checks on the
same build gave the same clock table as sign-off 5 to the picosecond, the scan shift simulation passed 10
checks and the four-state power-on 17, the strict antenna deck found no marker in 1,683 s, and the views
were written and read back with no failure::

    abstract: 2208.00 x 1391.04 um, 176 signal pins
    antenna: largest input gate area 1.6640 um2 (scan_clk), 77 pins with diffusion area
    check_views: 0 failures
    pin table: doc/integration.rst matches the abstract

The whole run took 127 minutes, against 54 for sign-off 5, because bench work ran on the same machine at
the time. Not run: the kit's density rules, which apply to the filled chip.
