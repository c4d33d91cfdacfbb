Release 1.2 build of both outlines
==================================

Runs: ``make signoff THREADS=15`` from an empty ``build/``, both outlines
side by side on eight threads each, in a checkout of commit 26195ea. Both
outlines stopped in the ECO stage. Commit 57a4c0a changed ``flow/eco.tcl``
only, and ``make signoff THREADS=15`` was run again in the same checkout,
moved to that commit, and the same ``build/``: it went on from the routed
databases, since no input of the earlier stages had changed. Every figure
below comes from that build, and sign-off compared the lock.

What changed since release 1.1
------------------------------

- The clock tree (record *Clock tree balance on the release 1.1
  placement*): only leaf nets are cut, clock buffers far from their sinks
  move to them, and early port-register leaves get delay buffers.
- The ECO repairs setup with a margin of 0.25 ns.
- The first run also raised the ECO's slew and capacitance margins to 40%
  and 20%. That repair found 1,653 slew misses (332 at 10%), touched about
  4,000 cells, and the incremental global route that follows stopped on
  both outlines::

      [INFO RSZ-0034] Found 1653 slew violations.
      [INFO RSZ-0038] Inserted 619 buffers in 759 nets.
      [INFO RSZ-0032] Inserted 1239 hold buffers.
      [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

  Commit 57a4c0a set both margins back to 10%.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - narrow
   * - tree: cut buffers, moved buffers, port delays
     - 25, 138, 4
     - 32, 123, 16
   * - tree: setup, total, hold
     - -0.115 ns, -0.185 ns, +0.041 ns
     - -0.022 ns, -0.044 ns, -0.039 ns
   * - global route: overflow, antenna nets left
     - 0, 12
     - 0, 16
   * - global route: setup after the diodes
     - -0.702 ns, -23.63 ns in all
     - -0.909 ns, -23.04 ns in all
   * - detailed route: violations at its last pass, minutes
     - 6, 29
     - 1, 30
   * - ECO on extracted parasitics, before
     - -0.954 ns, -12.41 ns in all, hold +0.011 ns
     - -0.818 ns, -12.91 ns in all, hold -0.060 ns
   * - ECO repaired
     - +0.125 ns, hold +0.150 ns, 1,231 hold buffers
     - +0.251 ns, hold +0.150 ns, 1,380 hold buffers
   * - ECO antenna rounds
     - 198, 97, 47, then 34 nets
     - 221, 87, 48, then 33 nets
   * - ECO last detailed route
     - 20 violations
     - 47 violations
   * - ECO stage, minutes
     - 74
     - 89

Each antenna round's detailed route started again from 9,000 to 15,000
violations and stopped after its set passes (``DETAILED_ROUTE_END_ITERATION``).
In release 1.1 the last round ended at 1 and 0. Here it ended at 20 and 47,
and those markers reached sign-off.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - class
     - base 1.1
     - base 1.2
     - narrow 1.1
     - narrow 1.2
   * - verdict
     - OPEN, 24 pass
     - FAIL (routing, drc not listed)
     - OPEN, 24 pass
     - FAIL (routing, drc, lvs not listed)
   * - setup at ss
     - -0.159 ns, warp adder
     - -0.291 ns, ``rst_n`` to a gate enable
     - -0.153 ns, ``rst_n``
     - -0.043 ns, warp
   * - hold at ff
     - -0.038 ns
     - -0.045 ns
     - -0.014 ns
     - -0.083 ns
   * - port skew at ss
     - 0.941 ns, 180 early
     - 0.480 ns, pass
     - 1.000 ns
     - 0.492 ns, pass
   * - clock slew at tt
     - 423.1 ps, 52 pins
     - 464.2 ps, 162 pins
     - 376.9 ps, 34 pins
     - 398.6 ps, 185 pins
   * - router violations
     - 0
     - 1
     - 0
     - 40
   * - deck markers
     - 0
     - 1
     - 0
     - 8
   * - LVS
     - clean
     - clean
     - clean
     - 3 shorts
   * - antenna nets
     - 19
     - 34
     - 31
     - 33
   * - slew misses at ss
     - 276
     - 388
     - 399
     - 773
   * - IR drop
     - 0.75%
     - 0.74%
     - 0.71%
     - 0.70%
   * - power
     - 133.05 mW
     - 130.81 mW
     - 133.41 mW
     - 131.09 mW
   * - cell area
     - 547,053 um2
     - 532,110 um2
     - 551,893 um2
     - 535,477 um2

Sign-off's lines for the new misses::

    routing rules/Metal_Spacing/met1 fail 1: crossbar.select_active[278] at 1124.622 721.967 um
    lvs shorts fail 3 shorts: crossbar.column[6] [...] with crossbar.column[229] [...] with net6350 [...]
    setup/func/ss_100C_1v60 fail -0.29087 ns (at least 0), rst_n to registers.warp_kind[2].gate.gating_cell/GATE;
      16 of 14676 endpoints miss, by 2.327 ns in all
    slew/func/tt_025C_1v80 fail 464.16 ps (at most 150), crossbar.group_word[159]$_DFF_P_/CLK; 162 of 7015 pins over

Diagnosis
---------

- Port skew passes on both outlines, as the tree trial predicted: the
  port registers now lie within 0.5 ns of the mean at every corner.
- Clock slew got worse. The worst net, ``clknet_2_2_0_crossbar.word_clk``,
  drives both buffers and registers, so it was not cut, and the move to its
  sinks took its driver 278 um. The leaf buffers of the read capture
  registers moved to their registers, but their nets also hold a dummy load
  of the tree builder (``clkload25``) that stayed in the spine, 450 um away.
  The SRAM clock nets of the outer macros run about 450 um from the nearest
  row to a pin in a row-free channel and carry antenna diodes (``sram_clock_0``
  at 0.35 ns). The next tree should move or drop the dummy loads with their
  buffer and leave nets that drive buffers in place.
- The base's worst setup path is ``rst_n`` into the enables of the clock
  gates near the root. The gates are clocked 2.3 ns before the register
  mean from which the 5.3 ns input delay counts, and the reset reaches
  them through five cells. In release 1.1 the same paths were hidden behind
  later gates. The cause is in the RTL, which takes the raw reset into the
  enables.
- Routing, the deck and LVS regressed only because the ECO's last detailed
  route stopped unconverged. The ECO needs a final detailed route that
  runs until the router is clean, or a stop to the antenna rounds once a
  round no longer converges.

Project checks on the final databases: four-state and scan-shift
simulations pass on both outlines (each bad input fails), the floorplan
check passes on both, the narrow pin check passes, and the SRAM pin report
fails (142 of 144 pins over the kit's 0.04 ns at ss on the base, drivers up
to 438.6 um away). ``make views`` wrote every view of both outlines.

Router clean-up on the ECO databases
------------------------------------

A plain ``detailed_route`` on the routed wires, with the route stage's
guides, starts from the remaining violations only (narrow: 45 in its first
pass, 6 after six passes, 0 after a second call of twelve passes, 14
minutes on eight threads; base: 0 after one call). Commit 7c32f3a adds that
loop to the end of the ECO (at most four calls while violations are left).
It was run by hand on copies of both ECO databases of release 1.2, and the
final stages and sign-off's routing, drc, lvs and antenna checks were run
on the result::

    PASS  routing      6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    OPEN  antenna      0 of 1 items passed (base 34 nets, narrow 33 nets)

on both outlines. The other checks were not run on these copies, so their
timing and electrical figures after the extra routes are not measured. The
first merge of the copied build lost every standard cell from the GDS,
because the copied ``klayout.lyt`` found its LEFs relative to the old build
folder. It was written again before the merge that sign-off read.

Not run: ``signoff run --release`` on release 1.2, and a ``make signoff``
of commit 7c32f3a.
