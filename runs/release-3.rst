Release build of both outlines
==============================

Runs:

- Base: ``make signoff THREADS=12`` in a checkout whose ``build/`` was
  empty, started at commit c64701f. Global routing stopped in the stock
  repair (below), and the build went on from the tree database at commit
  533a1d2 and from the routed database at five later commits that change
  only ``flow/eco.tcl``. The start at commit 420190c ran through the ECO,
  GDS, sign-off, the project's final checks and ``make views``. This is the
  build that the figures below come from (*third release*).
- Narrow: ``make signoff-revision REVISION=narrow THREADS=6`` in a build
  folder of its own, with the narrow plumbing of commit 4069f1f, from the
  base netlist synthesized there. The ECO stage was left out of this run
  (``PRE_FILLCELL_TCL=`` on the command line) so that it finished within
  the working day. Its figures are therefore before the ECO.

What changed since the second release
-------------------------------------

- Long clock nets are cut at the tree into groups of at most 200 um (record
  *ECO stage and clock-net cuts, trials on the second release build*).
- The stock repair after global routing is left out, and the ECO stage
  repairs on the routed database with the kit's extraction rules, then
  routes the block again.
- The narrow outline has its own sign-off configuration and pin check.

Global route
------------

With the 448 clock buffers of the cuts in place, the stock repair after
global routing resized 57 cells and added 53 buffers, legalization moved one
cell 301.6 um, and the incremental route stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The narrow outline stopped in the same way, after a move of 456.3 um
(record *Narrow outline through the tree and global route*). Commit 533a1d2
leaves that repair out. The stage then gave no overflow (40.16% of the
tracks), 393 diodes in its last antenna round, and WNS -1.072 ns, TNS
-32.74 ns, hold +0.014 ns from global-route parasitics.

ECO stage
---------

Four starts of the ECO stopped before detailed routing, each on a fault of
the script:

.. list-table::
   :header-rows: 1

   * - commit
     - stop
     - cause
   * - c64701f
     - ``GRT-0265``, net6320 not a line or via
     - buffers taken out after far moves left merged incremental routes
   * - 2243693 (full global route)
     - ``GRT-0029`` on ``wire11357/X``
     - the resizer chose ``probe_p_8``, whose output has no shape on a
       routing layer (found at the last stop)
   * - 83d3c87
     - stopped by hand at the start
     - superseded by the next commit
   * - f6f59f8 (sizing alone)
     - ``GRT-0029`` on ``place8617/X``
     - the same; the buffers were not held out either, as 170 were added
   * - f51ecae (incremental route again)
     - ``GRT-0029`` on ``wire11357/X``
     - the same

At commit 420190c, with the platform's dont-use cells held out, the stage
ran through. From the kit's max and min extraction of the routed database::

    ECO before
    worst slack max -1.652
    tns max -32.545
    worst slack min -0.001

``repair_design`` found 419 slew and 141 capacitance misses, resized 203
cells and added 170 buffers; ``repair_timing`` resized 123 cells for 113
setup endpoints and added 8 hold buffers (-0.903 ns and +0.031 ns on the
estimates). The detailed router then ran over the whole block again:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - route stage
     - 46,508
     - 24,500
     - 23,969
     - 5,315
     - 1,666
     - 985
     - 908
     - 849
     - 825
     - 823
     - 813
     - 811
   * - ECO
     - 53,126
     - 30,838
     - 29,546
     - 8,384
     - 3,668
     - 1,937
     - 1,473
     - 1,256
     - 1,167
     - 1,027
     - 854
     - 822

The ECO then extracted the routed database once more for its own report,
which dropped the router's patch wires. Sign-off and the kit's deck found
2,142 met3 minimum-area violations from it, which the first two release
builds did not have. Commit 213cb8e removes that extraction and raises the
ECO's hold margin to 0.08 ns (hold missed by 0.058 ns at ff after the
reroute). The ECO stage was started again at that commit; see the end of
this record.

Sign-off of the base
--------------------

``SIGNOFF OPEN``, 22 checks pass. By class, against the second release:

.. list-table::
   :header-rows: 1

   * - class
     - second release
     - third release
   * - routing
     - 792 (met4 spacing 513, non-sufficient metal 175, shorts 80)
     - 2,142 met3 minimum area, met4 spacing 512, met4 non-sufficient metal
       169, shorts 85, met3 spacing 32, 6 more on met1 and met2
   * - drc
     - m4.1 324, m4.2 121, m3.2 4
     - m3.6 2,142, m4.1 310, m4.2 125, m3.2 2, m2.2 3, m1.1 2, m1.2 1
   * - lvs
     - 4 shorts
     - 7 shorts
   * - antenna
     - 184 nets
     - 264 nets, worst net8318 on met3 at ``_31493_/A1`` (ratio 1,354)
   * - setup at ss
     - -0.911 ns, 31 endpoints
     - -0.570 ns, 13 endpoints, TNS -3.572 ns, SRAM ``dout1[11]`` to
       ``group[7].bank.dose[3]``
   * - hold
     - +0.017 ns
     - -0.058 ns at ff, 2 endpoints (``warp.phase[18]`` to a scan input)
   * - clock slew at tt
     - 356.7 ps, 124 pins
     - passes
   * - port skew at ss
     - 0.432 ns
     - 0.586 ns, 26 of 183 port registers over
   * - slew at ss
     - 2,106 pins, worst 4.056 ns
     - 435 pins, worst ``group[7]...din0[27]`` 8.614 ns
   * - capacitance at ss
     - 123 pins
     - 62 pins, worst ``wire11381/X`` 352.8 fF
   * - IR drop
     - 0.75%
     - 0.76% (13.6 mV)
   * - power
     - 135.11 mW
     - 136.09 mW
   * - cell area
     - 510,911 um2
     - 525,314 um2

The project's checks: four-state and scan-shift simulations of the final
netlist pass (the bad chain fails as planned), the floorplan check passes,
and the SRAM pin report fails at every corner (140 of 144 untied pins over
the kit's 0.04 ns at ss, worst 0.484 ns, 171 drivers more than 20 um away).
``make clocks`` gives ``core_clk`` 5.410 to 6.401 ns at ss (spread 0.991
ns), 3.068 to 3.674 ns at tt and 2.090 to 2.521 ns at ff. ``make views``
wrote every view.

The clock-net cuts cleared the clock slew and cost the port skew: the free
tree's mean at ss rose from 5.087 to 5.822 ns, and the cuts add a buffer
level to some port registers' branches and not to others. The tree step
needed 907 hold buffers, against 326 in the second release.


Narrow outline
--------------

Its chains were first kept in the base's order (commit 66d2d19, reverted in
4069f1f), so that its netlist would differ from the base's only by repair.
They then ran across the narrow placement: the first global route used
52.44% of the tracks and overflowed on 406 edges (42.07% and no overflow
with its own chains), and the stage stopped with GRT-0116. With the chains
stitched by location again, global routing had no overflow (42.36%), and
setup after the diodes was -0.866 ns from global-route parasitics. The
detailed router's passes: 42,768, 22,294, 20,993, 4,205, 1,093, 901, 868,
858, 843, 829, 814, 813.

Sign-off with ``signoff/zokor_bss_narrow.toml``, before the ECO:

.. list-table::
   :header-rows: 1

   * - class
     - narrow outline
   * - routing
     - met4 spacing 505, met4 non-sufficient metal 173, met4 shorts 82, met3
       spacing 32, met3 shorts 4, one met1 short to VSS
   * - drc
     - m4.1 318, m4.2 126, m3.2 4
   * - lvs
     - 7 shorts
   * - antenna
     - 192 nets
   * - setup at ss
     - -1.699 ns, 65 endpoints, SRAM ``dout1[23]`` to ``group[5].bank.dose[3]``
   * - hold at ff
     - -0.018 ns, 7 endpoints
   * - clocks
     - pass: port skew 0.226 ns at ss, clock slew met at tt
   * - slew and capacitance at ss
     - 2,141 and 153 pins
   * - frozen
     - ports and pin order pass; logic finds 6,723 changes, every flop's
       scan input, since the chains are stitched by location
   * - IR drop, power, cell area
     - 0.70% (12.7 mV), 134.77 mW, 515,556 um2

The first sign-off of the narrow outline listed ``zokor_bss_narrow:clocks``
as open, and sign-off failed the run on that row, since nothing failed
under it. The row was taken out and sign-off ran again on the same
database (``signoff run signoff/zokor_bss_narrow.toml -D build=build -j 6
--record``)::

    SIGNOFF OPEN zokor_bss_narrow (not signed off): 22 passed; open: frozen, routing, antenna, drc, lvs, slack, electrical

The project's checks on the narrow final database: the four-state and
scan-shift simulations pass (the bad chain fails as planned), and the SRAM
pin report fails at every corner (all 144 untied pins over the kit's 0.04 ns
at ss, worst 0.499 ns, 173 drivers more than 20 um away). ``make views
REVISION=narrow`` wrote every view. The narrow pin check passed on the narrow final database against the base
floorplan of the same build folder (``make check-narrow-pins`` with
``BASE_PINS_ODB`` and ``NARROW_PINS_ODB`` set), since the base's final
database was being rebuilt at the time::

    east     ok   6 of 6 pins on the new edge at the base's heights
    CHECK PASS narrow-pins

Not done
--------

- ``signoff run --release`` on either configuration.
- One ``make signoff`` of both outlines from an empty ``build/`` on one
  commit.
- The base ECO at commit 213cb8e (no extraction after routing, hold margin
  0.08 ns) was started again on the routed database and had not finished
  when this record was written.
