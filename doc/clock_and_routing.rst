Zokor-BSS clock tree and routing
================================

The block has two clocks. ``core_clk`` (75 MHz) clocks about 6,700 flops,
55 ``sdlclkp`` clock gates and both clock pins (``clk0``, ``clk1``) of the
eight SRAMs. ``reg_clk`` (25 MHz) clocks the 83 flops of the register port.
Both enter at the west edge, in the middle channel. The tree, the SRAM pin
drivers and the scan-enable tree are built by hooks in ``flow/``, which find
the SRAMs, the clock ports and the scan-enable loads by query.

Clock tree
----------

The tree builder sorts the sinks of ``core_clk`` into a macro tree (the SRAMs
and the clock gates) and a register tree, and balances the two only coarsely.
We take the SRAM clock pins off the net before the tree is built
(``cts.tcl``) and give them back afterwards (``cts_repair.tcl``):

- Each SRAM clock pin gets a ``clkbuf_16`` of its own at the row site
  nearest to the pin.
- That buffer is fed from the net that feeds the nearest leaf buffer of the
  ungated register tree, so it sits at the same depth as that leaf.
- Branches behind a clock gate are never used, since the SRAMs run on the
  free clock.

The root buffers of both trees sit at the middle of their sinks, about
1.5 mm from the west pins. The port's driver (``buf_2`` in the constraints)
cannot drive that wire, so ``cts_repair.tcl`` puts a ``clkbuf_16`` at the row
site nearest to each clock pin. The nearest rows are about 470 um away,
because the middle channel and the west edge channel hold no rows.

The wrappers instantiate ``sdlclkp_2`` clock gates. A gate that stands far
from the branch it drives has to drive the wire to that branch's root buffer
itself, which took 2.15 ns at the slow corner with routed wires and broke
hold by 1.35 ns. ``cts_repair.tcl`` sizes every gate up to ``sdlclkp_4``
after the tree.

Clock nets are routed on met3 and met4 without non-default rules. With the
rules, global routing spent whole rounds of its overflow iterations taking
them off again, one net at a time.

The tree builder also balances each gated branch against the free tree from
its own estimates, and the result can be far off. On a trial placement the
branch means at ss lay from 1.7 ns before the free tree's mean to 0.6 ns
after it, and setup between the free ``warp.rate_carry`` registers and the
gated ``warp.rate`` registers failed by 1.54 ns. ``cts_repair.tcl`` therefore
measures each branch's mean arrival (the flops behind each ``GCLK``) against
the mean of the free registers, and puts a delay buffer between the tree and
the gate of every branch that is more than 0.15 ns early
(``clkdlybuf4s25_2`` for gaps over 0.5 ns, ``clkbuf_2`` below), one a round,
until none is. Late branches are left as they are. On the base design this
took four rounds and 32 buffers.

Small gated branches get only a few leaves from the tree builder, and where
their registers spread along a channel a single clock net spanned up to
850 um. Routed, such nets reached 357 ps of slew at tt against the 150 ps
limit. Before the branches are balanced, ``cts_repair.tcl`` cuts every leaf
net (one that drives no buffer) whose sinks span more than 350 um
(half-perimeter) into groups of at most 200 um, halving the longer side each
time, and puts a ``clkbuf_8`` at the row nearest each group's centre. A group
that holds a port register gets its buffer beside the leaf buffer instead, on
the leaf's input net, so that it keeps the leaf's depth.

Up to release 1.1 the trunk nets were cut as well. That put a buffer in
front of each trunk branch, so the branches ended at different depths. On
placement parasitics at ss the register arrivals then spread from 4.4 to
6.8 ns, and the port registers came up to 0.9 ns before the mean (0.941 ns
in sign-off). The cuts are now limited to leaf nets.

The tree builder left some leaf buffers far from their registers. The leaf
buffers of the read capture registers, which are fixed in the read
channels, stood in the spine 460 um away, and their clock pins saw 423 ps of
slew at tt in release 1.1. Every clock buffer more than 100 um from the
middle of its sinks is therefore moved to the free site nearest that middle,
so the feed wire takes the distance and the leaf wire stays short.

Sign-off holds each port register within 0.5 ns of the mean arrival of all
registers, and the port budgets count from that mean. After the branches are
balanced, every leaf whose port registers are more than 0.2 ns early against
that mean gets a delay buffer in front of its leaf buffer (``clkbuf_2``, or
``clkdlybuf4s25_2`` for gaps over 0.5 ns), one a round. The delay drives only
the leaf buffer's input, so the leaf wire keeps its strong driver. An earlier
balance put ``clkbuf_2`` cells on the leaf nets themselves and broke the
clock slew limit (record *Release 1.0 build of both outlines*).

On the placement of release 1.1 these steps gave register arrivals of 5.6 to
6.6 ns at ss and port leaves within 0.33 ns of the mean, with 138 buffers
moved and 4 port delays (record *Clock tree balance on the release 1.1
placement*).

In release 1.2 port skew passed on both outlines (0.480 ns and 0.492 ns at
ss), but clock slew at tt rose to 464 ps (record *Release 1.2 build of both
outlines*). The move had also taken drivers of nets that feed both buffers
and registers, such as ``clknet_2_2_0_crossbar.word_clk`` (278 um), and it
left the tree builder's dummy loads (``clkload*``) where they were, up to
450 um from a moved leaf buffer. A driver whose net feeds another clock
buffer is now left in place, and the dummy loads are left out of the middle
and moved with their driver.

After the tree, ``cts_repair.tcl`` sets ``::clock_tree_built``, reads the
functional constraints again so that the port delays follow the tree, and
repairs setup and hold (with a hold margin of 0.05 ns) before legalizing.

Scan enable
-----------

``scan_en`` reaches every flop once the chains are stitched. Repair buffers
such a net as one chain of buffers (28 in a row, 11 ns at the slow corner),
so ``scan_enable_tree.tcl`` runs before resizing. It removes the buffers that
placement put on the net and builds a tree by location. Loads are grouped in
80 um squares (``buf_12``), those in 320 um squares (``buf_16``) and those in
1280 um squares (``buf_16``). The resizer then mends slew and capacitance on
the new nets.

SRAM address pins
-----------------

The kit's Liberty limits the slew at ``addr0``, ``addr1`` and ``wmask0`` to
0.04 ns, the edge of the range its tables are characterized over. The flow
reads a copy without that limit, and the functional constraints set a
design limit of 1.5 ns on every net. ``sram_drivers.tcl`` gives each SRAM
input a cell of its own at the row site nearest to the pin:

- each address and untied mask pin a ``clkinv_16`` fed by a second
  ``clkinv_16``, which keeps the polarity and gives 0.034 ns into 12 fF at ss
  (a ``buf_16`` into an ``inv_16`` gives 0.038 ns and inverts);
- each tied mask pin a ``conb_1``;
- each chip select and write enable a ``buf_6``.

The nets between these cells and the pins are held dont_touch, except
during antenna repair. ``report_sram_pins.tcl`` (``make sram-pins``) reports
every address, mask and control pin at ss, tt and ff, with its driver's
distance, and fails a pin over the kit's slew limit or with its driver more
than 20 um away. In the turned arrangement most pins face row-free channels
and their drivers stand up to 445 um away, so the pins stay under the
sign-off configuration's macro-pin entry with that reason. The macro's
tables end at 0.04 ns of input slew, so its setup and hold times at these
pins are extrapolated.

Global routing
--------------

``global_route.tcl`` sets the layer adjustments after placement, because
the placer reads the value too: 0.3 on met1, 0.25 on met2 and 0.1 on met3
and met4. At 0.1 on every layer global routing found no overflow, but the
detailed router met 22,550 met1 and 6,492 met2 shorts in its third pass,
since the guides had filled the two lower layers beyond what the cell pins
and rails leave. With 0.45 on met1 and 0.35 on met2 global routing
overflowed on 296 edges.

The read channels keep a 20 um strip of rows beside each macro's read edge
and stop 35 um short of each macro end (``channels.tcl``), so that the
channel mouths stay free for the wires that cross them. The record
*Read-channel rows and global routing of the base outline* gives the cause
and the trials.

``doc/images/congestion_routed_base.png`` is the routing congestion map of
the base design at global route, after the tree, the timing repair and the
antenna diodes (``make route-image``, which routes ``5_1_grt.odb`` globally
again with the same adjustments). The macros show as full, since they leave
no tracks on met1 to met4.

Antennas are repaired after global routing with a ratio margin of 30
(``route.tcl``), in five rounds of jumpers and diodes, after the stock
repair of the stage. On the base design of release 1.5 they inserted 12,010
diodes and left 23 nets over the margin. Each round adds diodes to nets that
still break the margin, so a long net into a single gate collects many (33
on the input of ``crossbar.select_active[173]``, 663 um from its driver),
and 464 diodes stand among 711 cells at the south end of the crossbar, where
the router's last violations are. The diodes then load nets that no repair
sees again. Repairing after them was tried in four orders, and each either
overflowed a full global route or stalled in the incremental one (record
*Second release build of the base outline*). The two estimates that follow
the diodes, from placement and then from global routing, clear the
estimator's list of invalidated nets, without which the next repair stops
with EST-0104. The stock repair
after detailed routing is skipped, since each of its rounds runs the
detailed router again over the regions at the SRAM pins where it is stuck.

The stock repair after global routing is left out
(``SKIP_INCREMENTAL_REPAIR``): with the clock buffers of the cuts in place,
its legalization moved a buffer 302 um and the incremental route stopped
with GRT-0232, as the narrow outline's did after a move of 456 um.

Detailed routing stops after 11 passes (``DETAILED_ROUTE_END_ITERATION``).
On the base design the violations fell to 808 by then, nearly all of them
on met4 and met3 at the data and address pins of the macros' side edges;
four more passes took nearly two hours and reached 803. The record *Release
build and full sign-off of the base outline* gives the breakdown.

ECO on the routed database
--------------------------

``eco.tcl`` runs in the fill-cell step, on the routed database before the
fill cells:

- Parasitics are extracted with the kit's OpenRCX rules, max for the slow
  corner and min for the fast one, with the cut resistances of the kit's
  technology LEF, which the platform's copy lacks.
- ``repair_design`` (slew and capacitance margins of 10%) and
  ``repair_timing`` (setup margin 0.25 ns, hold margin 0.15 ns) run with the
  sequential cells and the platform's dont-use cells held out, so registers
  and clock wires stay as routed. A second ``repair_design`` on placement
  parasitics sizes the buffers that legalization moved. The cells that the
  repair leaves alone are locked through legalization.
- Each gate pin of a net that the repair touched gets a diode beside it
  when the net's pins span more than 100 um per gate and none of the net's
  diodes stands within 20 um.
- The nets of new and resized cells lose their wires, the detailed router's
  pin access is run for the new cells, those nets are routed globally again,
  incrementally, and the detailed router runs.
- Antennas are repaired on the routed wires by ``repair_antennas`` with a
  ratio margin of 30%, in ``ECO_ANTENNA_ROUNDS`` rounds (one), each followed
  by the detailed router.
- While the router's report lists violations, the detailed router runs
  again on the routed wires, at most four times, and stops early once a
  route leaves no fewer violations than the one before.
- ``check_placement`` runs last, which also makes the detailed placer read
  the database again before the fill cells go in.

The margins cover what the reroute and the diodes take afterwards: release
1.1 repaired to +0.052 ns here with margins of 0.05 ns and 10%, and sign-off
then read -0.159 ns and 276 pins over the slew limit at ss. No extraction
follows the last detailed route, since the extraction drops the router's
patch wires. The detailed route after the repair starts from about 54,000
violations and moves far more nets than those that lost their wires, so it
leaves nets over an antenna limit that the diodes placed before it did not
foresee (release 1.5: 275 on the base). Each ``repair_antennas`` round is
followed by another such route of the whole block, about 30 minutes on
eight threads, hence the single round (record *Release 1.5 build*).

The record *ECO stage and clock-net cuts, trials on the second release
build* gives the faults met on the way.

Running the flow
----------------

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make cts``
     - clock tree, SRAM clock and address drivers, timing repair
   * - ``make route``
     - global and detailed routing, antenna repair, the ECO and fill cells
   * - ``make gds``
     - ``6_final.odb``, ``6_final.v``, ``6_final.gds`` and ``6_final.spef``
   * - ``make clocks``
     - insertion delay and skew of both clocks at ss, tt and ff, with each
       SRAM clock pin against the flop mean
   * - ``make sram-pins``
     - slew at every SRAM address and write mask pin at ss, tt and ff
       against the kit's limit, and each SRAM input's driver distance
   * - ``make layout-image``
     - ``doc/images/routed_base.png`` from the final database
   * - ``make route-image``
     - ``doc/images/congestion_routed_base.png``, the congestion map at
       global route
   * - ``make signoff``
     - the whole build, then ``signoff run`` and the project's final checks

The reports read the final database and its SPEF once they exist, and the
tree stage's database with placement parasitics before that. The SPEF is the
flow's single extraction, so the corner reports differ in their cells only.
