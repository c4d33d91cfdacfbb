Pin access of a turned SRAM, detailed-route trials on one macro
===============================================================

Runs: short detailed-route trials, one thread, on a cut of the candidate
build of release 1.0 (``4_cts.odb`` of the base, commit 373b13b). The cut
keeps the SRAM of group 0 (``MXR90`` at x 30.12 um, y 76.70 um), every cell
that shares a net with it, and every cell whose centre lies within x 10 to
470 um and y 60 to 780 um: 101 cells and 112 nets. It is written as DEF and
read again with the platform's LEFs and one SRAM LEF of the trial, then
routed with the flow's layer adjustments (``global_route
-allow_congestion``, then ``detailed_route``). A trial takes about two
minutes. None of this is in the flow yet.

Cause
-----

The cut gives the same violations at the same places as the whole block:
at x 30.74 um (0.62 um inside the west edge) and x 446.0 um (the east edge)::

    violation type: Short
        srcs: net:net9090 inst:group\[0\].bank.ram.memory
        bbox = (30.7400, 202.1500) - (30.8000, 203.2600) on Layer met4

Each data pin is a met4 stub of 0.38 x 1.06 um at the macro edge, in a
notch of the macro's met4 obstruction, which starts 0.62 um from the edge
beside the pin. Unturned, the router reaches the stub along met4 from
outside and stays in the notch. Turned, the stub lies across met4, and the
router puts a vertical met4 segment on it at the middle of the stub, whose
far side then reaches into the obstruction (the shorts) or comes within the
wide-metal spacing of it (the spacing and non-sufficient metal items).

Trials
------

The trial LEFs are copies of the kit's in which every met3 and met4 signal
pin is cut back to its outer part, from the macro edge to the depth given,
so that the router's access points lie near the edge. The real pin in the
GDS is the full stub, which the routed metal still meets.

.. list-table::
   :header-rows: 1

   * - pin depth in the LEF
     - passes
     - violations
     - spacing
     - non-sufficient metal
     - shorts
   * - 1.06 um (the kit's)
     - 5
     - 112
     - 67
     - 32
     - 13
   * - 1.06 um (the kit's)
     - 10
     - 107
     - 59
     - 31
     - 17
   * - 0.5 um
     - 5
     - 99
     - 67
     - 29
     - 3
   * - 0.4 um
     - 5
     - 104
     - 72
     - 29
     - 3
   * - 0.35 um
     - 5
     - 134
     - 134
     - 0
     - 0
   * - 0.3 um
     - 5
     - 82
     - 79
     - 0
     - 3
   * - 0.3 um
     - 10
     - 71
     - 68
     - 0
     - 3
   * - 0.2 um
     - 
     - stopped, ``DRT-0073`` no access point for ``din0[0]``
     -
     -
     -

At 0.3 um the non-sufficient metal items go and most shorts with them, and
the total falls by about a third. The spacing items stay: a met4 segment on
the outer 0.3 um of the stub is still 0.32 um from the obstruction, within
the wide-metal spacing. So the cut-back pins ease the turned arrangement
but do not clear it. The unturned arrangement removes the cause.

Not done: a full route of the block with the 0.3 um copy, and the kit's deck
and LVS on such a route. The deck treats the SRAM as a black box, so a
routed shape that meets the stub inside the macro outline has to be looked
at in the GDS before such a copy goes into the flow.
