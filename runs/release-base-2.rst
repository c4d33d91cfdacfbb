Second release build of the base outline
========================================

Runs: ``make signoff THREADS=14`` in a checkout whose ``build/`` was empty,
started at commit 3aab195 and started again at four later commits that
change only the global-route stage (``flow/route.tcl``,
``flow/global_route.tcl`` and the global-route settings of
``flow/config.mk``), so synthesis, floorplan, placement and the tree were
reused from the first start. The last start, at commit 1eda7fd, ran to GDS,
sign-off and the project's final checks. Beside it, a scratch build of the
same arrangement on seven and four threads tried the global-route stage
first.

What changed since the first full pass
--------------------------------------

- The tree hook balances every clock-gate branch against the free tree: a
  branch whose mean arrival at ss lies more than 0.15 ns before the free
  tree's mean gets delay buffers ahead of its gate, one a round.
- Each SRAM address and mask pin is driven by a clkinv_16 pair placed at the
  nearest row, each tied mask pin by a tie cell of its own, and each chip
  select and write enable by a buf_6.
- Each scan chain starts behind a buffer at its input pin.
- The antenna rounds are followed by an estimate from placement and one from
  global routing, which leaves the parasitics consistent (EST-0104).
- Sign-off feeds the IR run at both ends of every met5 strap.

Tree
----

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass
     - this run
   * - setup after ``cts_repair.tcl`` (ns)
     - +0.005
     - -0.019
   * - hold after it (ns)
     - met
     - +0.040
   * - hold buffers
     - 590
     - 326
   * - branch delay buffers
     -
     - 32

Global-route stage
------------------

The stage was meant to repair the design after the antenna diodes, which
loaded the repaired nets in the first full pass. Four orders were tried and
each stopped:

.. list-table::
   :header-rows: 1

   * - commit
     - order
     - result
   * - 3aab195
     - stock repair skipped; diodes, then repair_design with margins of 20%,
       legalization and a full global route
     - ``[ERROR GRT-0116] Global routing finished with congestion``, 351
       edges (met1 7, met2 97, met3 124, met4 123)
   * - fa8940f
     - as above, with incremental routes around each legalization
     - ``global_route -end_incremental`` after the first repair still ran
       after 13 minutes (maze routing of the dirty nets), stopped
   * - ad5e6e2
     - stock repair before the diodes with slew and capacitance margins of
       50% and 30% (2,161 slew misses found, 779 buffers, 1,748 resized)
     - its incremental route still ran after 10 minutes, stopped
   * - 2a8fb05
     - the same repair in ``route.tcl``, legalization and a full route
     - GRT-0116, 379 edges
   * - 1eda7fd
     - stock repair (no margins), then the antenna rounds and the two-step
       estimate
     - routed, 0 overflow

The scratch build had shown the same stall earlier: with repair margins of
20% from placement on, its incremental route after the stock repair ran for
over 30 minutes. The first pass's incremental route took 16 s after a repair
of 55 buffers. The stall grows with the number of cells that legalization
moves, so a repair after the diodes needs an ECO on the routed database
instead (resize in place, reroute only the touched nets).

At the end of the stage (commit 1eda7fd): setup -0.267 ns, hold +0.025 ns,
TNS -1.423 ns. Five antenna rounds inserted 4,528, 1,934, 817, 451 and 239
diodes and left 15 nets over the margin. The worst slew was 4.27 ns at
``ANTENNA_1433/DIODE`` and the worst capacitance 0.56 pF at ``place8618/X``
(limit 0.20), both on nets that the diodes loaded after the repair.

Detailed route and finish
-------------------------

The router's counts after each of its 12 passes (37 minutes on 14
threads)::

    45348 25068 23328 5357 1663 1083 942 881 814 812 807 804

as in the first full pass (808 after 11), since the turned macros and their
side-edge pins are unchanged.

Sign-off first stopped reading the final netlist::

    yosys exited with 1: .../layout/final.v:138711: ERROR: Failed to detect width for identifier \

which put rtl, structure, crossings, equiv, power and ir in error. The SRAM
pin drivers of commit fd257ab named each output net as its cell
(``sram_address_0_driver`` was both), and Verilog readers refuse that. The
fix in ``sram_drivers.tcl`` (commit b2b5a5e) names the nets with an ``_out``
suffix. For this run the same names were given to the 344 nets in
``6_1_fill.odb`` by a short OpenROAD script, and the finish stage (final
report, extraction and GDS) ran again on it::

    foreach net [$block getNets] {
      set name [$net getName]
      if { [string match sram_* $name] && [$block findInst $name] ne "NULL" } {
        $net rename ${name}_out
      }
    }

A build from commit b2b5a5e gives these names at the tree stage; it has not
been run.

Sign-off
--------

``make signoff`` then ran ``signoff run signoff/zokor_bss.toml -j 14
--record`` and the project's final checks. Verdict ``SIGNOFF OPEN``: 22
checks pass, and routing, antenna, drc, lvs, slack, clocks and electrical
are open. ``runs/signoff.csv`` holds the figures.

.. list-table::
   :header-rows: 1

   * - class
     - first full pass (4cddf95)
     - this run (1eda7fd)
   * - router violations (sign-off's checker)
     - 808
     - 792
   * - deck violations
     - 456
     - 449
   * - LVS shorts
     - 3
     - 4
   * - antenna nets
     - 182
     - 184
   * - setup at ss (ns)
     - -1.034, 21 endpoints
     - -0.911, 31 endpoints
   * - hold at ff (ns)
     - +0.029
     - +0.017
   * - port skew of ``core_clk`` at ss (ns)
     - 0.536, open
     - 0.432, pass
   * - clock slew at tt (ps)
     - 382.6 on 101 pins
     - 356.7 on 124 pins
   * - slew misses at ss
     - 1,968
     - 2,106
   * - capacitance misses at ss
     - 117
     - 123
   * - static IR drop
     - 0.03%, fed along every met5 strap
     - 0.75% (13.6 mV), fed at both ends of every met5 strap
   * - power (mW)
     - 135.18
     - 135.11
   * - standard-cell area (um2)
     - 511,289
     - 510,911

The worst setup path still starts at ``dout1`` of an SRAM, launched on the
falling edge, and ends at ``bank.dose``: 1.58 ns of it is ``_40863_``
(``nor2b_4``) driving 201 fF, with 23 loads that are mostly antenna diodes.
The slew and capacitance misses are on nets that the diodes loaded after the
last repair.

Project checks on the final database: the four-state simulation passes; the
scan-shift simulation flushes all eight chains (948, 948, 948, 947, 947,
947, 947 and 83 flops) with no wrong bit, and fails on chain 3 when that
chain is cut; the floorplan check passes. ``make clocks`` gives the
``core_clk`` flops an insertion of 4.801 to 5.734 ns at ss (spread 0.932
ns, against 1.68 ns in the first pass), 2.758 to 3.340 ns at tt and 1.899
to 2.322 ns at ff. ``make sram-pins`` fails: every untied address and mask
pin is over the kit's 0.04 ns at ss (worst 0.507 ns), and 171 of the 200
address, mask and control pins have their driver more than 20 um away
(farthest 447.6 um), because the turned macros' pins face row-free
channels.

A sizing trial on the final database, in a scratch session that read
``6_final.odb`` and its SPEF and wrote nothing back, took each driver of a
net over its slew or capacitance limit at ss (142 drivers) to the next
stronger size of its own function where one exists (126 cells). With the
wires unchanged, the flow's timer then counted 344 slew and 22 capacitance
misses at ss, against 1,495 and 109 before, and the worst slew fell from
4.06 to 2.50 ns. Setup did not move (-0.673 ns in the flow's timer, -0.911
ns in sign-off's). So sizing in place clears most of the diode-loaded nets,
and an ECO stage that sizes, legalizes with the other cells locked and
reroutes only the touched nets is the next step for the electrical class.

``doc/images/congestion_routed_base.png`` is the congestion map of this
build at global route (``make route-image``).

Not done in this run: the ECO stage and the narrow outline.
