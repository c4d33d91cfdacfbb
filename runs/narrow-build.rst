Narrow outline through the tree and global route
================================================

Runs: ``make floorplan`` of the base, then ``make floorplan place``,
``make cts`` and ``make orfs-grt`` with ``REVISION=narrow``, each with
``THREADS=4`` in a build folder of their own, at commit cf64ad8 (flow files
as at b2b5a5e). The narrow outline re-places the base's synthesized netlist.
On the placed database we ran the early sign-off with
``signoff/zokor_bss_narrow.toml``, the floorplan check with
``REVISION=narrow``, and the narrow pin check with both of its bad inputs.

Flow fault: every stage rebuilt
-------------------------------

The first ``make cts REVISION=narrow`` started the floorplan again from
``1_synth.odb``. ORFS writes no canonical RTLIL when it copies a given
netlist, so each of its calls copied the base netlist and the SDC again, and
every stage after synthesis was out of date. One ``make gds`` would have
placed the narrow outline four times. Commit 6cca8a6 gives the RTLIL an
empty stand-in with the time of the copy. After it, ``make cts`` ran
synthesis once and ``make orfs-grt`` started straight from ``4_cts.odb``.
The rebuilt placement had the same checksum as the first one
(``3_5_place_dp 2970b734f6c366cfe1f4``), so the checks below hold for both.

Checks on the placed design
---------------------------

From the floorplan check::

    outline      ok   die 2495.44 x 1591.00 um, width over height 1.568, a rectangle
    utilization  ok   42.08 % at the floorplan (434442 um2 of cells over 1032375 um2 of rows), target 41.5 to 42.5 %
    pins         ok   102 south, 101 west, 6 east, 0 north
    chains       ok   6715 of 6715 flops on a chain
    CHECK PASS floorplan

From the pin check on the two floorplans::

    outline  ok   east edge 76.56 um west of the base's, planned 76.55 um, south, west and north edges unchanged
    south    ok   102 of 102 pins with the base's shapes
    west     ok   101 of 101 pins with the base's shapes
    east     ok   6 of 6 pins on the new edge at the base's heights
    CHECK PASS narrow-pins

On its bad inputs it failed on ``stripe_tvalid`` (south) and on
``pt_line_start`` (east), as planned. The early sign-off passed placement
(taps), sdc, constrained and exceptions, with ``SIGNOFF PARTIAL``, in 30 s.

Tree and global route
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - trial at 29c0857 (release record)
     - this run
   * - setup after ``cts_repair.tcl`` (ns)
     - +0.005
     - -0.002
   * - hold after it (ns)
     - met
     - +0.041
   * - hold buffers
     - 549
     - 271
   * - global route usage, overflow
     - 42.16%, 0
     - 42.07%, 0
   * - largest move when legalizing after ``repair_design``
     - 245 um
     - 456.3 um
   * - incremental global route after it
     - GRT-0232
     - GRT-0232 after 30 minutes

The first global route had no overflow on any layer (met1 37.0%, met2 51.0%,
met3 40.3%, met4 38.3%). ``repair_design`` then fixed 97 slew and 20
capacitance misses with 59 buffers and 53 resized cells, and legalization
moved one cell 456.3 um. The incremental global route after it ran for
30 minutes of the stage's 42 and stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Its congestion report lists 91 gcells (84 vertical, 7 horizontal), each at
capacity 0 with one wire over it, all in the west read channel between
x = 420 and 518 um: at the south end of the north-row macros (y = 835 to
883 um, for example ``reg_rdata[22]``) and near their north end (y = 1421 to
1477 um). This is the same channel mouth as in the placement record, on the
side that the narrowing does not touch. We have not found which cell legalization
moved 456.3 um, nor whether its nets are among those over the channel. The
trial at 29c0857 stopped in the same way after a move of 245 um. The stage wrote no database, so no timing at
global route was measured.

Frozen start
------------

A trial of the frozen check, with the placed narrow database standing in for
the final one, passed the ports and the pin order and failed the logic on
6,723 registers (``its cell or an input differs``), beginning with
``sequencer.ready_queue[0]``. The chains are stitched by location after
global placement in each outline, so every flop's scan data input differs
from the base floorplan, which is the start. The frozen logic item will fail
in this way until the narrow outline keeps the base's chain order, with the
start moved to the base's placed database.

``make ci`` then ran in the same folder, with both outlines' synthesis and
floorplans and the narrow placement already built, and passed in 9 minutes
48 s. Of that, the base placement took 5 minutes 40 s, and the narrow
outline's early sign-off and checks 45 s. From a clean checkout the narrow
floorplan and placement add about 9 minutes on four threads (28 s and 8
minutes in this run).

Not run: detailed routing, GDS, the whole sign-off of the narrow outline and
``make ci`` from a clean checkout.
