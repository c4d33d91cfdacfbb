Zokor-BSS floorplan
===================

The block is one flat level. Its eight SRAMs are turned by 90 degrees and
stand in two rows of four, two columns on each side of a logic spine that runs
from the south edge to the north edge. The stripe and beat pins sit under the
spine, so the line enters and the beats leave where the logic is. Each bank
slice captures its read beside its macro, and only the read address and the
selected dose cross between a macro and the spine.

The floorplan is built by four scripts in ``flow/``, which find the SRAMs by
their master and the pins by port name. ``floorplan.tcl`` places the macros
and pins, ``channels.tcl`` derives the halos, hard channels and rows from the
placed macros, ``pdn.tcl`` builds the grid, and ``report_floorplan.tcl``
checks the result (utilization, scan flops, SRAM orientation, SRAM supplies,
pin sides) and fails the build on a miss. ``scan.tcl`` swaps the flops for
scan flops at the floorplan, and ``padding.tcl`` keeps tie cells apart before
legalization. ``congestion.tcl`` and ``report_timing.tcl`` report the global
route and the timing of the placed design. The core width is the one input
that differs between the two outlines.

Outline
-------

We designed the narrow outline first and derived the base from it (see
`Narrow outline`_). The two differ only in the width of the east edge channel.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - narrow
   * - core width
     - 2551.62 um
     - 2474.34 um
   * - core height
     - 1569.44 um
     - 1569.44 um
   * - die (core with a 10 um margin)
     - 2572.00 x 1591.00 um
     - 2494.80 x 1591.00 um
   * - core aspect ratio
     - 1.63
     - 1.58
   * - east edge channel
     - 97.46 um
     - 20.18 um

The core is snapped to the site grid (0.46 um by 2.72 um). The narrow die is
at most 97% of the base die's width (2494.84 um), and its core is that width
less the two 10 um margins, snapped down to whole sites, which gives a die of
2494.80 um.

Widths, west to east:

.. list-table::
   :header-rows: 1

   * - part
     - width
   * - west edge channel (hard, no rows)
     - 20.00 um
   * - outer SRAM column
     - 416.54 um
   * - read channel (15.75 um halo, 28.5 um strip of rows, 15.75 um halo)
     - 60.00 um
   * - inner SRAM column
     - 416.54 um
   * - spine (10 um halo, 628 um of rows, 10 um halo)
     - 648.00 um
   * - inner column, read channel and outer column of the east side
     - 893.08 um
   * - east edge channel (hard, no rows)
     - the rest of the core width

Heights, south to north:

.. list-table::
   :header-rows: 1

   * - part
     - height
   * - south channel (hard, no rows, except under the spine)
     - 65.82 um
   * - south SRAM row
     - 683.10 um
   * - middle channel
     - 69.00 um
   * - north SRAM row
     - 683.10 um
   * - north channel
     - 68.42 um

Every SRAM edge has pins, so no macro abuts the core edge or another macro.
The SRAM rows start at 76.7 um and 828.8 um, so each macro's top and bottom
edges lie 0.8 um above a multiple of 6.9 um, an offset at which the kit's
SRAM is known to route. Both rows are more than 60 um apart.

SRAM arrangement
----------------

In the macro's own frame the write port (``din0``, ``addr0[1:0]``,
``wmask0``) is on the bottom edge, the write control (``addr0[8:2]``,
``csb0``, ``web0``, ``clk0``) on the left edge, and the read data with
``addr1[1:0]`` and ``clk1`` on the top edge. Turned, the bottom and top edges
run south to north.

- The inner macros face their write edge to the spine, where the crossbar
  drives the write words.
- Inner and outer macros face their read edges to the read channel that they
  share, where the bank slices capture the reads and select the nibble.
- The outer macros face their write edges to the die edge. Their write words
  cross the inner column and the read channel in the horizontal channels,
  then run along the edge channel to the pins.
- The write control end of each macro faces the outer horizontal channel of
  its row (south for the south row, north for the north row), so the write
  words of both outer macros of a side use different channels and the read
  address ends of all macros face the middle channel.

``floorplan.tcl`` picks each orientation by trying the four turned ones and
querying where ``din0[0]`` and ``csb0`` land. ``report_floorplan.tcl``
checks the result again from the pins of the placed macros.

.. list-table::
   :header-rows: 1

   * - position
     - orientation
     - write edge
     - read edge
   * - west outer, south row
     - MXR90
     - W
     - E
   * - west inner, south row
     - R90
     - E
     - W
   * - east inner, south row
     - MXR90
     - W
     - E
   * - east outer, south row
     - R90
     - E
     - W
   * - west outer, north row
     - R270
     - W
     - E
   * - west inner, north row
     - MYR90
     - E
     - W
   * - east inner, north row
     - R270
     - W
     - E
   * - east outer, north row
     - MYR90
     - E
     - W

Channels
--------

Channel capacity is counted by routing direction. A vertical cut crosses met2
and met4 (2.17 and 1.09 tracks per um). A horizontal cut crosses met3 (1.47
per um) and, only in a hard channel free of rows, met1 (2.94 per um). The hard
channels carry no rows, so they have no met1 rails and their met1 tracks
count. Channels are sized for about 60% of their tracks.

The signal nets below are counted for one side at the worst cut, which is
where a horizontal channel crosses the inner SRAM column. Clock nets are left
out.

- South channel. The write word and write control of the outer south macro
  (32 data, 9 address, ``csb0``, ``web0``), the write control of the inner
  south macro (9 nets), the west pins ``reg_ack``, ``reg_rdata`` and
  ``line_trig`` (34), 86 in all.
- Middle channel. Each of the four macros of a side has a 9-bit read address
  with ``csb1`` going out and a 4-bit dose coming back, 56 nets. With the west
  pins for clocks, resets, scan and the register request and address (35),
  91 in all.
- North channel. As the south channel, with the 32 ``reg_wdata`` pins, 84 in
  all.
- Edge channel. The outer macro's write pins (``din0``, ``addr0[1:0]``,
  ``wmask0``) and ``addr1[8:7]``, which also sit on the write edge, are at most
  40 nets across any horizontal cut, since the two macros of a column take
  their words from different horizontal channels.
- Read channel. Its own traffic is local (capture registers beside the
  ``dout1`` pins and short hops to the horizontal channels). Its width is set
  by the 60 um that the SRAMs need between them. It holds a strip of rows
  28.5 um wide in its middle, which stops 35 um short of each macro end. The
  read capture registers are fixed at the free site nearest their pin
  before global placement (``flow/read_capture.tcl``), so that only the
  4-bit dose and the read address leave the channel. With rows across
  its whole width, placement filled it with the register port, the outer
  banks' write registers and their buffers, and its ends overflowed at global
  routing (run record *Read-channel rows and global routing of the base
  outline*). The ends now carry only wires.

.. list-table::
   :header-rows: 1

   * - channel
     - nets
     - tracks per um
     - width at 60%
     - width
     - use
   * - south (row-free, horizontal)
     - 86
     - 4.41
     - 33 um
     - 65.82 um
     - 30%
   * - middle (row-free, horizontal)
     - 91
     - 4.41
     - 34 um
     - 69.00 um
     - 30%
   * - north (row-free, horizontal)
     - 84
     - 4.41
     - 32 um
     - 68.42 um
     - 28%
   * - edge, narrow (vertical)
     - 40
     - 3.26
     - 20.4 um
     - 20.18 um
     - 61%
   * - edge, base east (vertical)
     - 40
     - 3.26
     - 20.4 um
     - 97.46 um
     - 13%

The horizontal channels are wider than their nets need, for two reasons. The
west pins sit two met3 tracks apart inside the channels, which takes 46 um for
the 34 pins of the south channel. And the aspect ratio of 1.6 fixes the core
height once the spine width is set by utilization, so the channels take the
height that is left.

The met4 straps leave one strap in the west edge channel and two in the
narrow east one. Each takes about 3 tracks, which brings the narrow east
channel to 65% of what remains.

Halos are 10 um on every side of every macro. They keep the cells clear of the
macro pins, whose met4 stubs need a via to met3 just outside the macro.

Spine and utilization
---------------------

Utilization is the standard-cell area (logic, flops, clock gates and taps,
with no fill or decap) over the placeable area, which is the area of the rows.
The rows cover the spine and the four read-channel strips beside the macros,
so the placeable area is the core less the macros, their halos and the hard
channels. The target is 42% at the floorplan, with the synthesized netlist
after scan replacement, the floorplan's own resizing and the taps.

The derivation, from a first floorplan of the synthesized netlist:

- Cells at the floorplan came to 417,600 um2 without taps, and the taps take
  1.6% of the placeable area, so the placeable area is
  417,600 / (0.42 - 0.016) = 1,033,700 um2.
- The read-channel rows give 107,600 um2, which leaves 926,100 um2 for the
  spine.
- The narrow core width is 1846.16 um of fixed parts plus the spine rows, and
  the base is 3% wider. With a base aspect ratio of 1.6 and the spine over the
  full core height ``H``, ``1.552 H^2 - 1846.16 H - 926,100 = 0``, so
  ``H = 1570`` um and the spine rows are 590 um wide.
- The floorplan takes 577 rows (1569.44 um) and a spine of 610 um between the
  inner macros, which leaves 590 um of rows after the halos.
- The read channels were later cut to 20 um strips that stop short of the
  macro ends, which give 48,600 um2 instead of 107,600 um2. The height stays
  at 1569.44 um, so the spine takes the difference: 985,100 um2 of rows, or
  628 um, in a spine of 648 um. The base aspect ratio becomes 1.63.
- The read capture registers (commit 8990d20) added 300 scan flops. The
  strips were widened to 28.5 um, which adds 20,740 um2 of rows, so the die
  stays within its 4.10 mm2 limit and the start stays at 42%.

.. list-table::
   :header-rows: 1

   * - figure at the floorplan
     - base
     - narrow
   * - standard cells (with taps)
     - 442,791 um2
     - 442,791 um2
   * - placeable area
     - 1,053,115 um2
     - 1,053,115 um2
   * - utilization, project definition
     - 42.05%
     - 42.05%
   * - cells over core less macros (netlist of commit 3cae777)
     - 25.1%
     - 27.0%
   * - cells and macros over core, ORFS and sign-off (netlist of commit
       3cae777)
     - 67.7%
     - 69.8%

The outline follows the netlist, so it is computed again when the RTL
changes the cell area, and at RTL freeze.

The spine holds almost all of the logic. Global placement runs at a target
density of 0.55, below the 60% local limit, and the logic spreads over the
whole spine height. Measured in 20 um bins on the placed base of the first
floorplan (spine 610 um), the spine
averages 48%. But 17% of the bins lie above 60% (the highest at 80%), a third
of them in the southern 200 um next to the pins and most of the rest north of
800 um, so the 60% limit holds on average and not in every bin.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - position
   * - south
     - met2
     - ``stripe_tdata[0]`` to ``[31]``, ``stripe_tvalid``, ``stripe_tlast``,
       ``stripe_tready``, ``beat_tdata[0]`` to ``[63]``, ``beat_tvalid``,
       ``beat_tlast``, ``beat_tready``, west to east
     - evenly over the spine rows, 5.52 um apart
   * - west, south channel
     - met3
     - ``reg_ack``, ``reg_rdata[0]`` to ``[31]``, ``line_trig``
     - 1.36 um apart, centred in the channel
   * - west, middle channel
     - met3
     - ``core_clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, ``scan_en``,
       ``scan_in``, ``scan_out``, ``reg_req``, ``reg_we``, ``reg_addr``
     - 1.36 um apart, centred in the channel
   * - west, north channel
     - met3
     - ``reg_wdata[0]`` to ``[31]``
     - 1.36 um apart, centred in the channel
   * - east, south channel
     - met3
     - ``pt_line_start``, ``pt_fault[0]`` to ``[4]``
     - 1.36 um apart, centred in the channel

West pins run south to north within each group. The north edge has no pins.
South and west pins have the same coordinates in both outlines, and east pins
the same heights.

Power grid
----------

- met1 rails follow the rows, so the hard channels have none.
- met4 straps 1.6 um wide run vertically at a 27.14 um pitch in the spine and
  the channels. The macros block them.
- met5 straps 1.6 um wide run horizontally at a 27.2 um pitch over everything,
  including the macros. They are the block's supply pins.
- A turned SRAM has its ``vccd1`` and ``vssd1`` bars on met4 along its short
  edges, which now run east to west, parallel to met5. A regular met5 pitch
  would land on them only by chance. ``pdn.tcl`` reads the bar positions from
  the macro's pins and puts a pair of met5 straps centred on each pair of bars
  (``vssd1`` 2.23 um and ``vccd1`` 5.63 um inside the edge). These straps run
  across the core, so they also meet the met4 straps in the spine and the read
  channels beside the macro. The regular met5 straps keep 12 um clear of the
  bars.
- The cells' ``VPWR`` and ``VGND`` and the SRAMs' ``vccd1`` and ``vssd1`` are
  on the nets ``VDD`` and ``VSS``.

``report_floorplan.tcl`` checks that each supply pin of each SRAM has vias to
met5. Each has two (one array on each bar).

Sign-off feeds the grid where a chip's ring would: at both ends of every met5
strap, 1 um inside the core's west and east edges. ``make power-sources``
reads the straps from the floorplan database and writes these points to
``signoff/zokor_bss.sources.toml``, which the sign-off configuration
includes. The first full pass fed every strap along its whole length, which
no chip does, so its drop figure was too low.

Unturned arrangement
--------------------

Turned, every signal pin of the SRAM points across its layer's direction,
and the first full pass left 800 of its 808 router violations within 3 um
of such pins. We tried the macros unturned, in three columns and three rows
with the south-centre position kept for the logic (run record *Unturned
SRAM floorplan of the base outline*). That arrangement leaves about 0.7
mm2 of rows near the logic, and the crossbar's trees spread from there into
the column channels, which are also the only way north for six banks' write
words and read addresses. Global routing overflowed on 23,295 to 38,320
edges in the four versions tried, so the build keeps the turned
arrangement. The next attempt is to split the crossbar by group beside each
bank's write edge, or to fence its cone into the logic region.

Narrow outline
--------------

The narrow outline moves the east edge west by 3% of the base die width
(77.16 um), with the height unchanged. The die edge moves by 77.20 um and the
core edge, which is snapped to the site grid, by 77.28 um. The south and west
pins keep their coordinates and the east pins their heights.

We could not take that width out of a base sized for 60% use.

- The edge channels are 20 um wide at 59% use. Together they could give at
  most 15 um (to full use, which does not route).
- The read channels are set by the 60 um that the SRAMs need between them.
- The spine holds the logic. Taking 77.3 um from it removes 121,300 um2 of
  rows and raises utilization from 42.1% to 47.6%.
- The south pins lie under the spine and must keep their coordinates, so the
  spine cannot move either.

So the narrow outline is the designed one, with routable channels at 42%. The
base adds the 3% of width as a hard channel along the east edge. Macros,
channels, rows and pins are the same in both, the placeable area is the same,
and both start at the same utilization. The base's east edge channel is
97.46 um, of which 77.28 um are reserved for the revision.

``make check-narrow-pins`` reads the databases of both outlines and fails
unless every south, west and north pin has the base's shapes exactly and
every east pin keeps its layer, height and size with its outer edge on the
new east edge. It also holds the die edges other than the east one in place.
CI runs it on the floorplans and ``make signoff`` on the final databases.
It is seen to fail on a copy of the narrow floorplan with ``stripe_tvalid``
moved one met2 track east, and on one with ``pt_line_start`` moved one met3
track north.

The narrow outline is signed off with its own configuration, which shares
the locked limits and the base's modes, macro, crossing and scan entries.
Its frozen start is the base floorplan, the first database with the scan
flops, and it keeps the ports, the logic and the edge and order of the pins.
Note that the chains are stitched by location after global placement in each
outline, so every flop's scan data input differs from that start, and the
frozen logic item fails on them until the narrow outline keeps the base's
chain order or the start moves past stitching.

Arrangement choice
------------------

Global route of the placed design, with the platform's layer adjustment of
0.2 on every layer, gave the following usage and overflow. These runs had
40 um of rows across each read channel and a 610 um spine.

.. list-table::
   :header-rows: 1

   * - layer
     - base usage
     - base overflow
     - narrow usage
     - narrow overflow
   * - met1
     - 32.4%
     - 0
     - 38.3%
     - 27
   * - met2
     - 45.1%
     - 0
     - 53.3%
     - 104
   * - met3
     - 33.3%
     - 0
     - 38.3%
     - 3
   * - met4
     - 30.6%
     - 0
     - 33.2%
     - 5
   * - total wire length
     - 4.01 m
     -
     - 4.29 m
     -

.. image:: images/placement_base.png
   :width: 100%

.. image:: images/congestion_base.png
   :width: 100%

.. image:: images/placement_narrow.png
   :width: 100%

.. image:: images/congestion_narrow.png
   :width: 100%

The base routes without overflow. The narrow outline has the same macros,
channels and rows, yet its placement came out with 7% more wire, and all of
its 139 overflows lie in the west read channel where it meets the middle
channel (800 to 900 um north) and near its north end (1400 to 1500 um). The
nets there are mostly the register port's (``reg_wdata``, ``reg_addr`` and
the front end's own registers). The placer put part of the register port's
front end into the read-channel rows, which lie between the west pins and
the spine, and its wires then cross the read channel vertically. On the first
outline (spine 6 um wider) the two revisions had swapped roles, with 3
overflows in the base at the same mouth and none in the narrow outline. So
this mouth is the weak point of the floorplan, and placement noise decides
which revision overflows.

Three cures were tried and dropped.

- A partial blockage (30% maximum density) over the read channels was
  honoured by global placement on the narrow outline, but detailed placement
  then treated it as blocked and failed on 693 cells.
- A placement region that holds the register port's flops in the spine is
  taken by global placement as exclusive for every other cell, which then no
  longer fits (GPL-0301, on the base).
- Rows in the read channels only beside the read data pins (424 of the 683
  um, with the spine widened to 630 um to keep 42%) gave the base 7% less
  wire and no overflow. But the narrow outline still overflowed (the run was
  stopped at the 15th of 30 extra iterations), and placed WNS fell to
  -0.96 ns on the base and -1.00 ns on the narrow outline.

The spine itself is close to full at gcell level. On the narrow outline of
the first floorplan, the gcells of the spine between 200 um and 800 um north
of the core edge, where the crossbar sits, averaged 90 to 93% of their
capacity, with two thirds of them above 90%, mostly on met1, met2 and met4.
North of 800 um the spine averaged 74%. The cell density of that band is only
35 to 40%, so the crossbar's wiring sets it. With the stricter adjustments
that help detailed routing on sky130hd (0.6, 0.45, 0.2 and 0.15 on met1 to
met4) the first base overflowed on 20,361 edges, so the design routes only at
the stock adjustment.

We keep the first arrangement. The channels have margin, the base routes,
and the narrow outline's overflow is local to one channel mouth. That mouth
was later cleared by the 20 um strip of rows described under Channels. With
it, global routing of the placed narrow outline and of the base after the
clock tree found no overflow (run record *Read-channel rows and global
routing of the base outline*). The fallback
keeps only the middle of the bottom row and part of the centre column for the
logic. One macro slot is 0.285 mm2, against 0.434 mm2 of cells at the
floorplan, so the fallback would start its logic well above 60% density and
put the crossbar's wiring into a smaller region than the spine. It was not
built.

In release 1.3 the mouth overflowed again. The register write strobe change
of that release gave a new netlist, and its narrow placement put 81 register
port cells and the west pins' buffers in the strips, with 26 of them at the
lower mouth of the upper channel. Global routing ended with 165 overflows
there and at the upper mouth. The base of the same netlist routed without
overflow, with 21 port cells in the strips. Four more runs on that narrow
placement all overflowed (record *Release 1.3 build*):

- 100 congestion iterations in place of 30 stopped at 255;
- the tree script of release 1.2 gave 217, so the tree change was not the
  cause;
- moving the register port's cells from outside the spine rows into the
  spine after global placement gave 1,717, because the pin buffers stayed in
  the strips and every port net then crossed the channel twice;
- moving the port's cells and its pin buffers into the spine before
  legalization gave 2,262, spread over the middle channel and the west
  read channels.

So the placer's choice was the better one. We take the limit to be the track
count through the two mouths of the west upper channel, which carry the
write data, read data and addresses of two turned macros and whatever logic
the strip holds. A wider west channel or unturned macros would address it.
Neither was tried in release 1.3, so its narrow outline stops at global
routing.

Release 1.4 placed the narrow outline exactly as release 1.3 did and stopped
with the same 165 overflows. Counting the nets through each mouth then
showed the cause. The strip ends between the macro ends and the first read
capture register held 82 register-port cells and pin buffers on the narrow
outline and 21 on the base, and each of their nets passed the mouth twice,
which took met2 to 91 to 93 of its 97 tracks there. The strip ends now carry
soft blockages (commit 68a16a2), which keep global placement out but leave
the rows to legalization, the tree and the SRAM pin drivers, and each read
capture register keeps room to be upsized. In a trial through the tree,
both outlines routed globally without overflow, with setup after the tree
0.1 to 0.3 ns worse (record *Strip ends held free at global placement,
trial of both outlines*).

Synthesis and timing at placement
---------------------------------

We kept the stock synthesis (``ADDER_MAP_FILE`` as the platform sets it and
the ABC speed script). The alternative of an empty ``ADDER_MAP_FILE``,
``ABC_AREA = 1`` and ``SYNTH_ARGS = -noabc`` was built once on the same RTL
and placed on a first outline (6 um wider and 5 um taller than the present
one). It gained only 0.11 ns for twice the cells, and its 60,358 cells would
sit near the specification's ceiling of 70,000.

.. list-table::
   :header-rows: 1

   * - synthesis, on the first outline
     - synth cells
     - cell area at synthesis
     - cells at floorplan
     - placed WNS
     - placed TNS
   * - stock (kept)
     - 29,309
     - 374,887 um2
     - 434,467 um2
     - -0.655 ns
     - -2.37 ns
   * - empty adder map, ABC area script, ``-noabc``
     - 60,358
     - 391,668 um2
     - 451,244 um2
     - -0.55 ns
     - -1.76 ns

The synth cells exclude the eight SRAMs. At 29,309 they are below the planned
35,000 with ``XBAR_REACH`` already at its upper end of 64.

Timing is at ss, 1.60 V, 100 C with the slow corner's Liberty, placement
parasitics, ideal clocks, scan flops, clock gates, 5% derates and 0.4 ns of
uncertainty, from the functional constraints.

.. list-table::
   :header-rows: 1

   * - figure after detailed placement
     - base
     - narrow
   * - WNS, slow corner
     - -0.647 ns
     - -0.739 ns
   * - TNS, slow corner
     - -1.95 ns
     - -1.89 ns
   * - failing endpoints
     - 5
     - 8
   * - worst hold, fast corner, ideal clocks
     - +0.106 ns
     - +0.105 ns

Every failing endpoint is in the core clock domain and ends one of two long
adders.

.. list-table::
   :header-rows: 1

   * - endpoint (base)
     - slack
     - path
   * - ``warp.rate[143]``
     - -0.65 ns
     - from ``warp.curvature[128]`` through a ripple carry of eight ``fa_1``
       cells (1.0 ns each) and then a half-adder chain
   * - ``sequencer.trigger_count[29]``
     - -0.54 ns
     - from ``trigger_count[0]``, the 32-bit trigger counter as one half-adder
       ripple chain
   * - ``sequencer.trigger_count[30]``
     - -0.50 ns
     - the same counter
   * - ``warp.rate_carry[0]``
     - -0.15 ns
     - the carry out of the rate accumulator's lower section
   * - ``sequencer.trigger_count[28]``
     - -0.11 ns
     - the same counter

The narrow outline fails on the same two adders and on three bits of
``warp.warp_now`` (down to -0.26 ns), the sum that carries the warp into the
read address. No path through the crossbar, the SRAM read, the dose return or
the ports fails on either outline. Placement runs no setup repair, so these
figures come before the flow's timing repair. The RTL can remove the limits
by giving the rate accumulator and the trigger counter a further
carry-registered section. The base meets the -0.67 ns goal for placement and
the narrow outline misses it by 0.07 ns on the same paths.

We tried a global placement density of 0.50 once, on the first outline. The
spine's density did not fall (the share of 20 um bins above 60% rose from 16%
to 19%, since buffering after global placement fills the bins again) and WNS
fell from -0.66 to -1.50 ns, so the density stays at 0.55.

Running the flow
----------------

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make synth``
     - synthesized netlist of the base
   * - ``make floorplan``
     - floorplan with macros, pins, channels, taps and grid, and its check
   * - ``make place``
     - global and detailed placement
   * - ``make timing``
     - setup and hold reports of the placed design
   * - ``make grt``
     - global route and congestion report of the placed design
   * - ``make images``
     - global route, and the placement density and congestion pictures
   * - ``REVISION=narrow``
     - the same targets on the narrow outline, from the base netlist
   * - ``make check-narrow-pins``
     - the narrow outline's pins against the base's
   * - ``make orfs-TARGET``
     - any other ORFS target with the project's settings

``THREADS`` sets the thread count (4 by default, as for every figure here),
and ``WORK`` the build folder (``build/flow`` by default). Each revision
keeps its own folder below it, and every stage keeps its database.
