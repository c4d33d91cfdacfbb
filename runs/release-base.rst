Release build and full sign-off of the base outline
===================================================

Runs: ``make signoff THREADS=14`` in a checkout whose ``build/`` was empty,
first at commit 29c0857 (stopped in detailed routing, see below), then again
at commit 4cddf95, which changes only the detailed-routing settings, so that
synthesis, floorplan, placement, the tree and global routing were reused
from the first start. Beside it, two trials in scratch work trees on eight
and four threads.

Build to global route
---------------------

Synthesis to the tree took 8 minutes and global routing with its repair and
antenna rounds 8 more (commit 29c0857, 14 threads).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - hold (ns)
     - figures
   * - tree, after ``cts_repair.tcl``
     - +0.005
     - met (margin 0.05)
     - 590 hold buffers; 492,699 um2 of standard cells
   * - global route, after repair
     - -0.213
     - met (margin 0.05)
     - 111 more hold buffers; 0 overflow; 507,263 um2 before diodes

Global routing found no overflow on any layer (usage met1 34.95%, met2
48.01%, met3 38.55%, met4 36.92%). The worst setup path at global route ends
at ``warp.warp_now[95]``, one of the warp accumulator bits.

Antenna repair ran five rounds at a ratio margin of 30::

    violations  1480  488  201   89   61
    jumpers      607  128   36    7    8
    diodes      4665 1983  841  517  338

which left 19 nets (20 pins) over the margin, 8,344 diodes in all.

Detailed route
--------------

The first start let the router run 16 passes. Its counts after each pass::

    46881 25295 23904 5326 1951 1205 967 855 848 842 808 807 805 803 803

Passes 0 to 10 took about 35 minutes; passes 11 to 14 nearly two hours,
each stuck for 15 to 25 minutes on one thread. The run was stopped in pass
15, and the stock antenna repair after detailed routing, which would have
run the router again after each round of diodes, was still to come. Commit
4cddf95 stops the router after 11 passes and skips that repair.

After pass 10 the 808 violations were on met4 (508 spacing, 176
non-sufficient metal, 76 shorts) and met3 (37 spacing, 15 shorts). All but
eight lie within 3 um of a macro pin on a side edge of a turned macro, the
edges at x = 30, 446/507, 923, 1571, 1988/2048 and 2464 um. By pin family,
after pass 5:

.. list-table::
   :header-rows: 1

   * - pins
     - with a violation
   * - ``din0``
     - 205 of 256
   * - ``dout1``
     - 190 of 256
   * - ``wmask0``
     - 26 of 32
   * - ``addr1``, ``addr0``
     - 28 and 17 of 72
   * - ``dout0``
     - 27 of 256
   * - ``clk1``
     - 6 of 8
   * - ``csb0``, ``csb1``, ``web0``, ``clk0`` (top and bottom edges)
     - none

Turned, these pins are met4 stubs 1.06 um long and 0.38 um wide that point
across met4's direction, with the macro's met4 obstructions 0.6 um to either
side from 0.62 um inside its edge, and a met3 obstruction along the whole
edge at the same depth. Pins on the top and bottom edges run along met4 and
route clean.

Trial: side pins on met3 tracks
-------------------------------

The side pins' centres lay 0.29 um (south row) and 0.27 um (north row) off
the met3 tracks, close to half a pitch. The trial moved each macro up by
that amount in ``floorplan.tcl`` and ran the flow on eight threads. Its
antenna repair had to be cut to one round: with three and with two rounds
the incremental global route after the last diodes stopped with GRT-0232
(congestion too high), which the release run's five rounds did not meet.
Timing at global route was -0.053 ns after 13 hold buffers.

Its detailed router stood at 656 violations after pass 5 (release run:
1,205), 600 of them at macro side pins (release run: 849), and 570 after
pass 7 (release run: 855). By pin: ``din0`` 178 of 256, ``dout1`` 154 of
256. The pins on tracks lower the count but do not remove it, so the cause
lies in how the router reaches a pin between the obstructions, not in the
track phase alone. The trial was stopped after pass 7, and the change was
not taken into the flow.

Trial: narrow outline through the tree
--------------------------------------

The narrow outline (core 2475.26 um wide) from the flow files of commit
29c0857 on four threads: after the tree and repair WNS +0.005 ns and hold
met, with 549 hold buffers, and global routing without overflow (usage
42.16%). After ``repair_design`` at global route, legalization moved one
cell 245 um, and the incremental global route stopped with GRT-0232
(congestion too high). The narrow outline has not been routed.

Final database
--------------

``6_final.odb`` of the second start (commit 4cddf95): 8,344 antenna diodes,
511,290 um2 of standard cells by sign-off's count (``cell_area_um2``),
3,720,222 um of wire. The project's own reports on it, with the flow's
SPEF:

- ``make clocks``: ``core_clk`` reaches its 6,648 flop clock pins in 3.716
  to 5.307 ns at ss (spread 1.592 ns), 2.125 to 3.072 ns at tt and 1.463 to
  2.131 ns at ff; ``reg_clk`` its 83 in 2.944 to 3.245 ns at ss.
- ``make sram-pins``: 144 address pins checked and 32 write-mask pins tied;
  over 0.2 ns on 64 at ss (worst 0.6193 ns), 32 at tt (0.4110 ns) and 25 at
  ff (0.3162 ns). At the tree stage none was over 0.2 ns. The antenna repair
  after global routing put 1,311 of its diodes on the 144 address nets, up
  to 55 on one net, once their dont_touch was lifted.
- ``make layout-image``: ``doc/images/routed_base.png``.

Full sign-off
-------------

``signoff run signoff/zokor_bss.toml -j 14``, whole, as the last step of
``make signoff``, in both modes and at ss, tt and ff. It took about 12
minutes; drc (606 s) and lvs (421 s) were the longest. Verdict ``SIGNOFF
FAIL``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, coverage, mutants, constrained,
       exceptions, sdc, goals
     - pass
   * - gatesim, equiv, rtl, structure, placement, macros, grid, power, ir,
       corners, parasitics
     - pass; each failed only because ``signoff/pending`` still held a row
       for it, and those rows are removed
   * - crossings
     - failed on the entry for ``port.ack_sync.reset_n`` in the shift mode,
       which sign-off does not search; the entry is removed, and
       ``--only crossings`` then passed
   * - routing
     - 808 violations (met4 spacing 508, non-sufficient metal 179, shorts
       71; met3 spacing 27, shorts 8), 3 shorts between nets
   * - drc
     - m4.1 330, m4.2 123, m3.2 3; density not checked
   * - lvs
     - 3 shorts, the router's
   * - antenna
     - 182 nets, worst ratio 2121.6 at ``group[1]`` ``csb0`` on met3
   * - slack
     - setup in func at ss -1.0343 ns (SRAM ``dout1`` to ``bank.dose``),
       21 of 14,076 endpoints; hold +0.029 ns; shift mode met. The kit's
       Liberty launches ``dout1`` on the falling edge, so the path has half
       a period, and 2.44 ns of it is ``_44214_`` (``nor2b_4``) driving
       348.7 fF at 3.34 ns of slew, a net that the antenna diodes loaded
       after the last ``repair_design``
   * - clocks
     - port skew of ``core_clk`` 0.536 ns at ss; clock slew 382.6 ps at tt
       on 101 pins
   * - electrical
     - slew over 1.5 ns on 1,968 pins at ss (diode-loaded nets), 117
       capacitance misses, SRAM ``wmask0`` slew, two scan inputs without a
       buffer
   * - record
     - no row in ``runs/signoff.csv`` yet

Its figures: 29,309 synthesized cells, die 4.0921 mm2, core 4.0046 mm2,
power 135.18 mW at the signed-off period, setup slack -1.0343 ns, hold slack
+0.0293 ns, 600.02 Mdot/s. Static IR drop, with each SRAM at 10 mW, was
0.03% on VDD and 0.02% on VSS (limit 3%), but fed as ideal supplies at all
54 met5 pin shapes of each net: no bump or pad positions are given as
sources, so the figure understates the drop of a real feed. Grid found every
supply pin on a supply net that can be fed from outside, the SRAMs' among
them.

The project's final checks then ran on ``6_final.v``: the four-state
simulation passed (no control output unknown after reset, 508 core_clk
cycles), the scan-shift simulation flushed 256 bits through each of the
eight chains (948, 948, 948, 947, 947, 947, 947 and 83 flops) with none
wrong, and the same simulation failed on chain 3 once that chain was broken.
``make signoff`` exits 1, since the sign-off verdict is not a pass.

With the rows for the passing checks removed from ``signoff/pending``, the
crossing entry dropped and every failing item given its figure, the whole
run was made again on the same database with ``--record``
(``signoff run signoff/zokor_bss.toml -j 14 --record``), which wrote
``runs/signoff.csv``. Verdict ``SIGNOFF OPEN``: 22 checks passed, and
routing, antenna, drc, lvs, slack, clocks and electrical are open, each
with its row in ``signoff/pending``; record was not compared on that run.

Trial: repair after the diodes
------------------------------

A trial in a scratch work tree (eight threads) ran the global-route stage
again from the release run's ``4_cts.odb``, with ``repair_design`` added at
the end of ``route.tcl``, after the antenna repair, to mend the nets that
the diodes load. It stopped twice with EST-0104 (inconsistent parasitics
state), once at ``global_route -start_incremental`` and once at
``estimate_parasitics -global_routing`` placed before it, so it gave no
figure. How to repair timing and slew after the diodes stays open.
