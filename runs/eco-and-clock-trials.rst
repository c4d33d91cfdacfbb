ECO stage and clock-net cuts, trials on the second release build
================================================================

Runs: scratch copies of the second release build's databases, six threads
for the ECO trials (``5_2_route.odb``, ORFS step ``do-5_3_fillcell`` with
``flow/eco.tcl`` as ``PRE_FILLCELL_TCL``) and five for the tree trials
(``3_place.odb``, steps ``do-4_1_cts`` to ``do-5_1_grt``). The scripts were
those of the working tree before commit c64701f, which took them in. None
of these trials reached a final database.

ECO on the routed database
--------------------------

The repair after the antenna diodes had failed at global route in four
orders (record *Second release build of the base outline*), so the repair
moved onto the routed database, with parasitics extracted from its wires.
With the platform's single RCX model the database read::

    ECO before
    worst slack max -0.673
    tns max -8.952
    worst slack min 0.007

against -0.911 ns from sign-off's own extraction of the same layout. The
ECO therefore uses the kit's OpenRCX rules at max for the slow corner and
at min for the fast one, with the cut resistances of the kit's technology
LEF.

``repair_design`` found 270 slew and 45 capacitance misses, resized 161
cells and added 62 buffers. ``repair_timing`` then reached -0.017 ns and
added 13 hold buffers. Both work from wire-load estimates on the nets they
change (EST-0027), so these figures are optimistic. Each fault met on the
way and its fix:

.. list-table::
   :header-rows: 1

   * - seen
     - cause
     - fix in ``flow/eco.tcl``
   * - legalization moved buffers up to 950 um
     - long-wire buffers placed over the SRAMs, far from any free row
     - ``-max_wire_length 5000``, and new buffers moved over 50 um are
       taken out again
   * - ``RSZ-3006`` with every register dont_touch
     - a dont_touch load pin cannot be buffered
     - the sequential cells are set dont_use instead, so registers keep
       their size and place and the clock wires stay as routed
   * - ``GRT-0029``, pin ``wire9143/X`` has no shapes on a routing layer
     - new and moved cells had no access points
     - ``pin_access`` before global routing
   * - detailed routing stopped in ``GuideProcessor::genGuides`` (signal 6)
     - guides of nets at cells without access points
     - the same ``pin_access``; the trial then ran into detailed routing

The detailed router does not keep the routed wires: its first pass met
48,779 violations after 8.5 minutes on six threads, as many as in the route
stage, so each ECO round costs about as much as the route stage. The ECO
therefore routes once, and antenna repair is not repeated after it.

Long clock nets
---------------

Sign-off found 124 clock pins over 150 ps of slew at tt. Their nets were
read from the routed database with sign-off's tt parasitics: 17 nets of
clkbuf_16 drivers with 3 to 16 sinks each, whose pins spanned 385 to 849 um
(half-perimeter), most of them the small gated branches of the write words
and the register-file groups and the ``reg_clk`` tree. A clock net whose
sinks span more than 350 um is now cut into groups of at most 200 um, each
behind a clkbuf_8 at the row nearest its centre (``flow/cts_repair.tcl``,
section LONG CLOCK NETS).

The same count with global-route parasitics, which gave exactly sign-off's
124 on the second release build, was used to judge the change:

.. list-table::
   :header-rows: 1

   * - figure
     - second release
     - first trial (groups of 4 sinks or more)
   * - clock buffers added
     - 0
     - 330
   * - free tree mean at ss after the tree (ns)
     - 5.087
     - 5.377
   * - clock pins over 150 ps at tt, global-route parasitics
     - 124
     - 7
   * - setup at global route (ns)
     - -0.267
     - -0.643
   * - hold at global route (ns)
     - +0.025
     - -0.054
   * - global route overflow
     - 0
     - 0

The seven left were groups of two or three far-apart sinks, so the release
version cuts groups down to single sinks and also takes nets of two or more
sinks. The setup and hold lost at global route are left to the ECO.
