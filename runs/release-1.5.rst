Release 1.5 build
=================

Run: ``make signoff THREADS=15`` from an empty ``build/``, both outlines side
by side on eight threads each, started in a checkout of commit 0b4db4d. The
checkout was moved to commit 0bd93aa before the ECO stage began (``eco.tcl``
and the ECO's antenna round count in ``config.mk``), and to commits 8174e91
and 889110d before sign-off (the shift-mode bound on ``scan_en`` and the
reset crossing's shift entry). No input of an earlier stage changed with
those moves, so the build equals one of commit 889110d. The base's sign-off
in the build ran before the crossing entry was changed and failed
``crossings`` on it, so it was run again at 889110d by hand (``signoff run
signoff/zokor_bss.toml -D build=build -j 6 --record``). Nothing else shared
the machine, and the stages ran about twice as fast as in release 1.4.
``make scan-enable`` was run by hand on each outline after the build, since
the build's own list of final targets was read before that target existed.

What changed since release 1.4
------------------------------

- Narrow outline (commit 0b4db4d): the die is at most 97% of the base die
  width, with the core snapped down to whole sites, so the east edge lies at
  2494.80 um, 77.20 um west of the base's against the 77.16 um that 3% of
  the die width asks for. Before, 3% of the core width gave 76.56 um. The
  narrow pin check now holds the move to 3% of the base die width.
- Constraints (commits 0b4db4d, 8174e91): the shift mode leaves ``scan_en``
  free of case analysis, so sign-off times it to every SCE pin against both
  clocks at its 16 ns budget. The same edge taken against the other clock's
  registers is bounded by one test period. The flow's own SDC times
  ``scan_en`` against ``reg_clk`` as well.
- Placement (commit 0b4db4d): the strip-end blockages and the room beside
  each capture register apply to the narrow outline only.
- ECO (commit 0bd93aa): a diode beside each gate pin of a rerouted net whose
  pins span more than 100 um per gate, placed before the reroute, and one
  ``repair_antennas`` round after it in place of three.

The narrow pin check
--------------------

The check was run on the base floorplan of this build against a narrow
floorplan built at commit ddb9da3, whose outline followed the core width::

    outline  FAIL east edge 76.56 um west of the base's, at least 77.16 um and less than one site more, ...
    CHECK FAIL narrow-pins: outline

and against this build's narrow floorplan::

    outline  ok   east edge 77.20 um west of the base's, at least 77.16 um and less than one site more, ...
    CHECK PASS narrow-pins

The south, west and east pin groups passed in both runs (102, 101 and 6
pins). The narrow floorplan check gives 42.1% of the placeable area, the same
as before, and the east edge channel is now 20.18 um wide (61% of its
tracks for 40 nets).

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - narrow
   * - tree: setup, total, hold (propagated, placement parasitics)
     - -0.096 ns, -0.224 ns, +0.039 ns
     - +0.005 ns, 0, +0.035 ns
   * - global route: overflow
     - 0
     - 0
   * - global route: diodes in five iterations, antenna nets left
     - 12,010, 23
     - 8,754, 19
   * - global route: setup after the diodes
     - -1.190 ns, -19.90 ns in all
     - -0.870 ns, -16.25 ns in all
   * - detailed route: violations, minutes
     - 0, 29
     - 0, 35
   * - ECO before repair (extracted)
     - -1.568 ns, -7.48 ns in all, hold -0.006 ns
     - -2.245 ns, -8.76 ns in all, hold -0.005 ns
   * - ECO after repair
     - +0.214 ns, hold +0.150 ns, 1,186 hold buffers
     - +0.204 ns, hold +0.150 ns, 1,485 hold buffers
   * - ECO diodes before the reroute
     - 429 on 332 nets
     - 344 on 280 nets
   * - ECO reroute: first pass, last pass
     - 54,139, 12
     - 55,010, 174
   * - antenna nets after the reroute
     - 275
     - 193
   * - antenna round: diodes, router violations at its last pass
     - 2,125, 175
     - 1,206, 764
   * - clean-up route
     - 287, stopped
     - 986, stopped
   * - ECO stage, minutes
     - 115
     - 194

The diodes before the reroute did not change the antenna count much (275
nets against 300 in release 1.4), because the reroute's first pass starts
from about 54,000 violations and moves far more nets than the 3,488 whose
wires it lost.

Narrow outline
--------------

The strip-end blockages kept global placement out of the read-channel
ends (8 blockages) and global routing found no overflow, where releases 1.3
and 1.4 stopped at 165. The detailed route of the block reached 0
violations. The ECO's antenna round and clean-up route ended at 764 and then
986 router violations, and 85 antenna nets were left.

Sign-off gave ``SIGNOFF OPEN``: 22 checks pass, and frozen, routing,
antenna, drc, lvs, slack, clocks and electrical are open, each under a row
of ``signoff/pending``. Setup misses by 0.033 ns at ss in func on one
endpoint (``warp.curvature[224]`` to ``warp.rate_carry[7]``) and hold by
0.005 ns at ff on one chain path. The router left 208 rule markers and 65
shorts, all of them at x 1,096 to 1,254 um, y 99 to 339 um, where 715 of the
1,972 cells are antenna diodes, which gave 54 deck markers and 23 LVS
shorts. Port skew passes (0.294 ns at ss), clock slew at tt is 425.7 ps on
91 pins, power 130.7 mW and IR drop 0.70%. The project's checks: four-state
and scan shift pass, the floorplan check passes, the SRAM pin report fails
(138 pins over at ss, worst 0.538 ns), and the pin check on both final
databases passes (east edge 77.20 um west, 6 of 6 east pins at the base's
heights) and fails on both of its bad inputs.

The paths from ``scan_en`` on the narrow outline: setup +15.109 ns
(``core_clk``) and +14.292 ns (``reg_clk``) at ss, hold +0.592 ns and
+0.635 ns at ff.

Base sign-off
-------------

``SIGNOFF FAIL`` (22 checks pass, ``lvs`` fails, six checks open). Setup
passes in both modes at every corner (+0.026 ns at ss).

.. list-table::
   :header-rows: 1

   * - check
     - item
     - figure
   * - slack
     - hold at ff, func and shift
     - -0.033 ns, 2 endpoints, ``group[3].bank.write_word_q[15]`` to a scan input
   * - clocks
     - slew at tt
     - 796.0 ps, 159 of 7,015 pins
   * - electrical
     - slew and capacitance at ss
     - 312 and 16 pins, worst ``din0[21]`` 2.217 ns
   * - electrical
     - slew at tt and ff
     - 16 ``wmask0`` pins, 0.283 and 0.195 ns
   * - antenna
     - nets
     - 159
   * - routing
     - rules and shorts
     - 103 markers, 50 shorts
   * - drc
     - rules
     - 16 markers
   * - lvs
     - shorts
     - 6

Port skew passes (0.394 ns on ``core_clk`` at ss). Power is 131.3 mW. The
project's checks on the final database: four-state and scan shift pass (the
shift check fails on its cut chain as it must), the floorplan check passes,
and the SRAM pin report fails (137 of 144 pins over at ss, worst 0.572 ns).

Paths from ``scan_en`` in the shift mode (``make scan-enable``, on the
parasitics that ``make views`` extracts with the kit's rules, not on
sign-off's own):

.. list-table::
   :header-rows: 1

   * - corner
     - setup, core_clk
     - setup, reg_clk
     - hold, core_clk
     - hold, reg_clk
   * - ss
     - +15.855 ns
     - +14.070 ns
     - +1.239 ns
     - +1.842 ns
   * - ff
     - +21.146 ns
     - +20.481 ns
     - +0.465 ns
     - +0.677 ns

Each row covers 6,987 SCE pins on ``core_clk`` and 83 on ``reg_clk``. The
worst hold path ends at ``group[5].bank.read_data_q[23]``. Sign-off times
these paths too. Its two hold misses in the shift mode are chain paths
between flops (-0.033 and -0.027 ns), and none of its misses starts at
``scan_en``.

Where the router violations come from
-------------------------------------

102 of the 103 rule markers lie at x 1,236 to 1,375 um, y 216 to 243 um, at
the south end of the crossbar. That box of 160 x 60 um holds 711 cells, and
464 of them are antenna diodes, on 87 nets. The worst nets are the inputs of
the active select registers, such as ``net5109``: a ``buf_4`` at y 887 um
drives ``crossbar.select_active[173]`` at y 224 um, 663 um away, with no
other load, and 33 diodes stand on it. The diodes come from the global
route's repair (``repair_antennas -iterations 5``), which put 5,737, 3,067,
1,735, 948 and 523 diodes in its five iterations and added diodes to the
same nets in each. On the routed wires that net's met2 ratio is 141 against
a limit of 8,338 with its diodes, so most of them are not needed. The
detailed route of the block reached 0 violations with these diodes in place,
but the ECO's antenna round added 2,125 more, and the router could not clear
the box after that.

Repeaters on long nets, a trial at global route
-----------------------------------------------

On this build's base placement the resize step was run again with a second
``repair_design -max_wire_length 500`` after the stock one (not committed),
so that nets such as the select inputs above get a repeater before any
diode. It put 1,174 buffers on 1,034 nets. With the tree's hold margin
raised to 0.15 ns as well (1,915 hold buffers in place of 763), global
routing stopped with GRT-0116 on 1,272 edges. With the hold margin left at
0.05 ns (766 hold buffers) it stopped on 1,433 edges (met1 474, met2 643,
met3 153, met4 163). The repeaters crowd the tracks that the diodes left
free, so neither change was adopted. Where the overflow lies was not read.

What follows
------------

- The global route's antenna repair must stop piling diodes on one net, and
  the long single-load select inputs want a repeater before any diode. Both
  change the placement, so the next release starts from synthesis.
- The ECO's antenna round costs a reroute of most of the block, so the
  antenna nets that the ECO's reroute leaves (275) need a cure before the
  ECO, not after it.

Not run: ``signoff run --release``. CI (``.ci/run``) runs on the landing
commit.
