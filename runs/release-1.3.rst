Release 1.3 build
=================

Run: ``make signoff THREADS=15`` from an empty ``build/`` in a checkout of
commit 5124d05, both outlines side by side on eight threads each. The ECO
script was changed once while the base was routed (commit c0c34ab, the
reading of the antenna report), before its ECO stage began, and the checkout
was moved with the change. No input of an earlier stage changed, so the base
build equals one of commit 35ad612, whose flow files for the base are the
same. The base stopped at the fill-cell step after the ECO, and the narrow
outline at global routing. Other runs (trials and a CI run) shared the
machine during the build, so its stage times are longer than release 1.2's.

What changed since release 1.2
------------------------------

- RTL (commit 5124d05): the register write strobe leaves the ``rst_n`` pin
  out and waits only for the registered core reset, so the pin no longer
  reaches the register file's clock-gate enables. Release 1.2 missed setup
  there by 0.291 ns on the base. The acknowledgement still waits for both,
  so a write at the first edge that samples ``rst_n`` low is cleared by the
  core reset at the next edge and served again after it. The bench gained a
  sweep of the reset start across the serving edge (commit 5d8c3aa), and
  the design review a section on the change.
- Clock tree (commit 5799a32): a clock buffer whose net also feeds clock
  buffers is no longer moved to its registers, and the tree builder's dummy
  loads move with their driver.
- ECO (commits 5c1b8b5, 679f47b, c0c34ab): the antenna rounds place diodes
  by script beside each pin that ``check_antennas`` lists and route only
  those nets on their existing guides, in place of ``repair_antennas``,
  whose incremental global route dropped every routed wire. The router
  clean-up loop of commit 7c32f3a runs in a full build for the first time.

Narrow outline: global routing
------------------------------

The new netlist's narrow placement put 81 register port cells and the west
pins' buffers in the west read-channel strips, 26 of them at the lower mouth
of the upper channel (the base placement of the same netlist left 21 there).
Global routing stopped::

    Total          1191502        467591           39.24%             4 /  3 / 165
    [ERROR GRT-0116] Global routing finished with congestion.

with 74 congested gcells at x 400 to 545 um, y 869 to 998 um and near the
upper mouth (y 1450 to 1500 um). The nets there run from the spine to cells
in the strip, for example ``warp.read_address[42]`` at (462.8, 935.7) um
fed from (1151.4, 943.8) um, and cross the macro edges where the router has
no tracks. Four runs on the same placement followed:

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - where
   * - as built, 30 congestion iterations
     - 165
     - both mouths of the west upper channel
   * - 100 congestion iterations
     - 255 (stopped at the 67th)
     - the same
   * - tree script of release 1.2 (commit 57a4c0a)
     - 217
     - the same
   * - register port cells outside the spine rows moved into the spine after
       global placement (82 cells, commit 0feaaf6, reverted in 35ad612)
     - 1,717 (met1 1,261)
     - the west upper channel, x 0 to 500 um, y 1,100 to 1,300 um
   * - port cells and the ``reg_*`` pin buffers moved into the spine before
       legalization (123 cells, not committed)
     - 2,262
     - the middle channel and both west read channels

The tree change is not the cause, more iterations do not converge, and
moving the port out of the strips makes it worse, because the pin buffers
and the strip's other cells then reach the spine through the same mouths.
The floorplan notes (section *Narrow outline*) describe this mouth and the
earlier cures. The narrow
outline of release 1.3 therefore has no routed database, sign-off or views;
release 1.2 remains its last routed build.

Base outline
------------

The base routed with no global-route overflow and went through the ECO
stage, but the fill-cell step that follows it stopped::

    [INFO DPL-0001] Placed 85218 filler instances.
    [WARNING DPL-0005] Overlap check failed (1956).
    [ERROR DPL-0033] detailed placement checks failed.

1,956 is exactly the number of diodes that the ECO's antenna rounds placed
(822, 448, 372 and 314), so the scripted diodes are taken as overlapping. On
the base global route the same step placed 78 diodes and ``check_placement``
passed, so the fault shows only with the fill cells or after the reroutes.
Its cause was not found. Afterwards 217 diodes were placed the same way on a
copy of the routed base database (one beside every 150th cell, by the
ECO's site search), with and without a ``detailed_placement`` before them,
and ``check_placement`` passed before and after ``filler_placement``. The
ECO's own first round was then run on that copy without its detailed route:
203 nets, 589 diodes, and ``check_placement`` failed on 4 padding misses,
diodes beside a ``conb_1``, whose one free site on each side the site search
did not keep. Commit b31d822 counts that site as taken, and with it the same
round passed the check before and after the fill cells. The overlap of all
1,956 diodes did not reproduce there, because that test ran
``check_placement`` between the diodes and the fill cells. Run again on the
same copy without that check, the first round failed after
``filler_placement`` with every one of its 589 diodes under a fill cell::

    eco_diode_98 (sky130_fd_sc_hd__diode_2) overlaps FILLER_84_4393 (sky130_fd_sc_hd__fill_2)
    [ERROR DPL-0033] detailed placement checks failed.

``filler_placement`` reuses the cell list that the detailed placer read at
its last call, and ``check_placement`` reads the database again. The ECO
called ``detailed_placement`` for its repair, then added the diodes, and
the fill-cell step placed its fillers over them. Commit 866b6d6 runs
``check_placement`` at the end of the ECO. The base of release 1.3 therefore has
no final database, no sign-off and no views, and the figures below, from the
build's logs, are its only ones.

Flow figures of the base (logs of the build):

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.2
     - release 1.3
   * - tree: cut buffers, moved buffers (dummy loads moved)
     - 25, 138
     - 5, 52 (27)
   * - tree: setup, total, hold
     - -0.115 ns, -0.185 ns, +0.041 ns
     - -0.096 ns, -0.224 ns, +0.039 ns
   * - global route: overflow, antenna nets left
     - 0, 12
     - 0, 23
   * - global route: setup after the diodes
     - -0.702 ns
     - -1.190 ns, -19.90 ns in all
   * - detailed route: violations at its last pass, minutes
     - 6, 29
     - 0, 51 (with other runs on the machine)
   * - ECO on extracted parasitics, before
     - -0.954 ns, hold +0.011 ns
     - -1.511 ns, -7.86 ns in all, hold +0.004 ns
   * - ECO repaired
     - +0.125 ns, hold +0.150 ns
     - +0.019 ns, hold +0.150 ns, 1,196 hold buffers, 1,690 cells new or resized
   * - ECO reroute: router violations at its last pass
     - not recorded
     - 26 (from 50,241)
   * - ECO antenna rounds (nets, diodes)
     - 198, 97, 47, then 34 nets (``repair_antennas``)
     - 300 (822), 137 (448), 114 (372), 97 (314)
   * - ECO detailed route after each antenna round, last pass
     - 20 after the last round
     - 84, 115, 125, 179
   * - ECO stage, minutes
     - 74
     - 198 (four antenna rounds and four clean-up routes)
   * - ECO clean-up routes on the routed wires
     - not in that build
     - 179, 198, 217, 236, then 255 violations; 92 antenna nets at the end

The antenna rounds cost much less than before: each detailed route started
from 1,800 to 7,700 violations, against 9,000 to 15,000, and took about 12
minutes. But they converge slowly. Each round's diodes fixed about half of
its nets, and the reroute of those nets broke the rule on others, so four
rounds ended at 97 nets, against 34 in release 1.2. The router did not get
the rerouted nets clean either: each round's route stopped after its eleven
passes with 84 to 179 violations, and the clean-up routes on the routed wires
went up, not down (179 to 255), and 92 nets still broke an antenna rule at
the end of the stage. In release 1.2 the same clean-up took 45
violations to 0 on a copy of the ECO database, where the violations sat among
the crossbar's column nets in the spine. Here they follow the rerouted
antenna nets. Where they lie was not read before this record was written.


What follows
------------

- The ECO goes back to ``repair_antennas`` (ratio margin 30%), since the
  scripted rounds converged worse, and its router clean-up stops once a
  route no longer reduces its violations (commit 866b6d6).
- The setup repair in the ECO reached only +0.019 ns against its 0.25 ns
  margin (-1.511 ns before it), and what sign-off would read was not
  measured.
- The narrow outline needs a floorplan change at the west upper channel.

Not run: sign-off, the project's final checks and the views of either
outline, and ``signoff run --release``. CI (``.ci/run``) was run once on a
clean checkout of commit f2a4bae and passed (bench, coverage, mutants, the
early sign-off and floorplan checks of both outlines, the four-state checks
and the narrow pin check).
