Views 1: antenna areas in the abstract and the pin table
========================================================

``make views`` was run on the routed layout of sign-off 4 (commits ``559b4cb`` to ``c6612e4``), and again as
part of ``make signoff`` on sign-off 5's layout at ``acc62b8``.

The router's abstract writer already gives antenna values, but only on 150 of the 176 signal pins. It
leaves out the 26 APB inputs that no register reads and writes no gate area on outputs.
``flow/abstract_antenna.tcl`` now sums the gate areas of the cell and SRAM pins on each signal pin's net
and the diffusion areas of its drivers and diodes from the routed database, and writes both into every
pin. On sign-off 4's layout its sums equalled the writer's value and layer on every pin where the writer
gave one. On sign-off 5's layout two pins differ in area or layer, and the script's values stand::

    antenna: 176 signal pins, largest input gate area 1.6640 um2 (scan_clk), 77 with diffusion area,
             2 values or layers differ from the abstract writer's
    check_views: 0 failures
    pin table: doc/integration.rst matches the abstract

The view check (``scripts/check_views.tcl``) sums the areas again from the routed netlist and the kit's
abstracts. It was seen to fail on scratch copies of the abstract:

=====================================================  =================================================
Planted fault                                          Result
=====================================================  =================================================
``ANTENNAGATEAREA`` of ``adc_i[0]`` removed            ``FAIL antenna: adc_i[0] has 0 ANTENNAGATEAREA
                                                       values, not one``, exit 1
five faults in one copy (diffusion removed on two      5 FAIL lines, one for each, exit 1
pins, a zero gate area removed, a diffusion area
halved, a pin's areas moved to Metal1)
``adc_i[0]`` moved                                     ``FAIL pin table: ... differs from the abstract``,
                                                       exit 1
=====================================================  =================================================

A scratch chip-level layout with one block instance and the router's ``check_antennas`` read the values as
intended: 400 um of Metal3 on ``adc_i[0]`` gave a cumulative ratio of 464.2 against 200, and 50 um on
``adc_q[10]`` 68.6. That layout was not committed.

The pin table in the integration notes is written by ``scripts/pin_table.py`` from the abstract. The pins
follow the netlist, so the RTL change of ``9465381`` moved them and the table was written again from that
layout. Sign-off 5's ``make views`` found it matching.

Not checked: the partial metal and cut areas and the ``ANTENNAMAX*CAR`` ratios, which stay the writer's.
