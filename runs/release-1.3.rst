Release 1.3 build
=================

Run: ``make signoff THREADS=15`` from an empty ``build/`` in a checkout of
commit 5124d05, both outlines side by side on eight threads each. The ECO
script was changed twice while the base was routed (commits 679f47b and
c0c34ab, the antenna rounds), before its ECO stage began, and the checkout
was moved with each change. No input of an earlier stage changed, so the
base build equals one of commit 35ad612, whose flow files are the same. The
narrow outline stopped at global routing.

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

The base routed with no global-route overflow and reached the ECO stage. The
ECO's first antenna round found 300 nets and placed 822 diodes, its second
137 nets and 448 diodes. The build had not finished when this record was
written.
