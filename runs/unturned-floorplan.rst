Unturned SRAM floorplan of the base outline
===========================================

Runs: floorplan, placement and global-route trials of the unturned 3 x 3
arrangement (commit 8c779e9 holds the last version of its scripts), on the
frozen netlist of commit 3cae777, seven to fourteen threads. Global-route
trials load ``3_place.odb``, read ``flow/global_route.tcl`` for the layer
adjustments and run ``global_route -allow_congestion`` with ten rounds of
overflow removal, so their figures compare with each other. Trial A used the
stock adjustments and thirty rounds (``make images``).

Arrangement
-----------

The turned macros of the first full pass left 800 of the router's 808
violations within 3 um of pins that point across their layer, so the
macros were stood unturned in three columns and three rows, with the
south-centre position kept for the logic:

.. list-table::
   :header-rows: 1

   * - row
     - west
     - centre
     - east
   * - north
     - R0, writes south
     - R0, writes south
     - MY, writes south
   * - middle
     - MX, reads south
     - MX, reads south
     - R180, reads south
   * - south
     - R0, reads north
     - logic
     - MY, reads north

Column channels of 172 um and edge channels of 40 um fit the narrow core
(2475 um), with the base's extra 76 um at the east edge. Horizontal channels
of 45, 105, 105 and 40 um (before each macro's top edge is put 0.8 um above a
multiple of 6.9 um) fit the core height. The die stays 2572 x 1591 um.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - rows
     - utilization
     - met1
     - met2
     - met3
     - met4
     - overflow
   * - A
     - strips along every macro edge, logic region and both column channels
       beside the centre macro
     - 42.3%
     - 7,637
     - 12,135
     - 1,384
     - 2,139
     - 23,295
   * - B
     - strips only at pin groups (address, mask, control, write and read
       data), logic region, both column channels to the north edge, channel
       between the centre macros
     - 41.8%
     - 5,913
     - 14,574
     - 2,675
     - 5,336
     - 28,498
   * - C
     - as B, with soft blockages over the column channels above the middle
       row and between the centre macros
     - 41.8%
     - 6,058
     - 12,764
     - 3,241
     - 5,005
     - 27,068
   * - D
     - as C, soft blockages over the whole column channels, placement
       density 0.70
     - 41.8%
     - 14,172
     - 9,474
     - 9,940
     - 4,734
     - 38,320

In B the overflow lay north of the logic region, in the column channels and
between the centre macros (y 600 to 1,200 um). Placement had put 30,000 to
35,000 um2 of cells in each column channel beside the centre macro and
30,000 um2 between the centre macros. In C that area moved into the logic
region (330,061 um2 of cells in 567,900 um2 of rows) and the overflow moved
to the top of the logic region, the column channels beside the centre macro
and over that macro itself. The cells there were the crossbar: 2,060 mux4
in the two column channels and 2,640 in the top 175 um of the logic region,
pulled toward the banks that their group words feed, with the 256 line bits
following them. D left the channels to wiring only, and the logic region
then held the whole netlist at up to 86% density (the placer raised its
target from 0.70 to 0.857), which overflowed everywhere.

A fifth trial fenced the crossbar's registers and the cone in front of its
group words (9,523 cells, 156,967 um2) into the top 283 um of the logic
region. Global placement then reported::

    [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
    Automatically adjusting to uniform density -0.3100.

and the placement repair that followed had inserted 8,610 buffers a third of
the way through the nets, so the trial was stopped.

Findings
--------

- The logic needs about 0.7 mm2 of rows near it at 60%, and the 3 x 3
  arrangement gives the south-centre position (0.57 mm2) and the column
  channels beside the centre macro (0.13 mm2). The column channels are also
  the only way north for the write words and read addresses of six banks.
- With the crossbar central, its line bits fan out into whatever rows lie
  toward the banks. The arrangement needs either the crossbar split by group
  beside each bank's write edge, with the line broadcast to all eight, or a
  working fence for the crossbar cone.
- The floorplan checks for this arrangement (orientation by position, rows
  within 20 um of every SRAM address, mask and control pin, rows along every
  read edge) passed on trial B and failed on each bad input (a turned macro,
  a middle-row macro mirrored to R0, the rows at one read edge removed).
- The tree after ``cts_repair.tcl`` on trial C, with the clock-gate branches
  balanced, reached setup -0.054 ns and hold -0.010 ns with 279 hold buffers.
  The stock tree on trial A gave -1.544 ns and 2,086 hold buffers.
- The SRAM pin report on the tree database of trial C, with placement
  parasitics, found the drivers within 20 um of all but 15 of the 200
  address, mask and control pins (farthest 32.7 um), and the kit's 0.04 ns
  met on 4 of the 144 untied address and mask pins at ss,
  105 at tt and all at ff (worst 0.0787, 0.0501 and 0.0374 ns). The driver's
  own output was 0.044 ns there. The feed inverter saw 0.73 ns from an
  unbuffered register output, and the placement estimate of the 16 um wire
  added 0.015 ns.

Not done: a detailed-route trial of the macro pins, because no version
reached global routing without overflow.

Pictures of trial C: ``doc/images/unturned_placement.png`` and
``doc/images/unturned_congestion.png``, written by ``flow/congestion.tcl``
with the stock layer adjustments and thirty rounds, which left 43,670
overflowing edges on that placement.
