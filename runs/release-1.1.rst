Release 1.1 build of both outlines
==================================

Runs: ``make signoff THREADS=15`` from an empty ``build/``, both outlines
side by side on eight threads each, in a checkout of each commit below.

- First candidate, commit 4806bcb. Stopped after the base's global route
  failed.
- Second candidate, commit 6eb223f. Stopped after 15 minutes, when review
  showed that the floorplan check would fail on utilization.
- Release 1.1, commit 47eb6d2.

What changed since release 1.0
------------------------------

- RTL: the SRAM read word is registered beside the macro and the nibble
  selected a cycle later, so ``L`` is 9 (commit 8990d20, reviewed as R1 to
  R3 in *Zokor-BSS design review*).
- The run-time SRAM LEF takes its met3 and met4 obstruction along the macro
  edges from the kit's GDS (``flow/sram_lef.py``, record *Pin access of a
  turned SRAM*).
- A long clock net's group that reaches a ``core_clk`` port register is
  fed beside its leaf (record *Port-register clock groups*).
- The ECO repairs hold with a margin of 0.15 ns and repairs antennas on the
  routed wires after its detailed route.
- The read capture registers are fixed at their pins before global
  placement, and the read-channel strips are 28.5 um wide.

First candidate
---------------

Global routing of the base stopped with overflow after its 30 extra
rounds::

    met2            372290        171516           46.07%             0 /  1 /  5
    met3            321625        118843           36.95%             2 /  1 / 139
    met4            209142         71461           34.17%             1 /  2 / 64
    [ERROR GRT-0116] Global routing finished with congestion.

The congested edges lay at both ends of the west read channel (x 448 to
510 um, y 117 to 131 um and 710 to 724 um), and their nets included
``group[0].bank.read_data_q`` and ``group[1].bank.read_data_q``. The placer
had put the capture registers of group 1 at x 937 to 1,102 um, in the
spine, and group 0's dose registers at x 1,047 um: it pulled them after the
nibble multiplexer toward the beat assembler, so 32 read nets a macro ran
round the macro ends. The narrow outline routed globally, and its detailed
route of that run went from 43,335 violations in the first pass to 169
in the seventh, where release 1.0 had stood at 831 after eight. It was
stopped there.

``flow/read_capture.tcl`` now fixes each capture register at the free site
nearest its ``dout1`` pin before global placement. On the first candidate's
floorplan all 256 stood within 28.5 um of their pins, and the tree and
global route of that placement (a trial at six threads) had no overflow.

Second candidate
----------------

Review of the read-register change (R1) found the floorplan check at
42.84% of the rows, over its 41.5 to 42.5% target, from the 300 new scan
flops. The read-channel strips were widened to 28.5 um (42.05%), and the
run was stopped and started again from that commit.

Release 1.1
-----------

The route stage took 24 minutes on each outline, against about 50 in
release 1.0, and ended at 1 router violation (base) and 0 (narrow); release
1.0 had stood at 806. The ECO's repair on extracted parasitics reported::

    ECO before      worst slack max -0.585   tns max -13.237   worst slack min -0.186
    ECO repaired    worst slack max  0.052   tns max   0.000   worst slack min  0.150
    [INFO RSZ-0032] Inserted 1395 hold buffers.

Its reroute ended at 3 violations, and the three antenna rounds on the
routed wires went::

    [INFO ANT-0002] Found 206 net violations.    [INFO GRT-0015] Inserted 965 diodes.
    [INFO ANT-0002] Found 74 net violations.     [INFO GRT-0015] Inserted 436 diodes.
    [INFO ANT-0002] Found 33 net violations.     [INFO GRT-0015] Inserted 257 diodes.
    [INFO ANT-0002] Found 19 net violations.

Each round's incremental global route dropped every routed wire, so each
detailed route started again from about 9,000 (base) and 27,000 (narrow)
violations and took about 20 minutes. The narrow outline went from 154 to
31 nets.

Sign-off of the build stopped every check that reads the netlist (gate
simulation, equivalence, structure, crossings, power, IR, parasitics)::

    ERROR: Cannot add cell `\clock_split_127' because a signal with the same name was already created

The port-register groups of ``cts_repair.tcl`` named their buffer and their
net alike. ``flow/rename_clock_nets.tcl`` renamed the 53 (base) and 59
(narrow) nets on copies of the final databases, with their DEF and netlist
written again, and sign-off and the final checks were run again on them.
The flow names the nets apart from commit 08ccb73, which has not been built.

.. list-table:: Sign-off, release 1.0 and release 1.1
   :header-rows: 1

   * - class
     - base 1.0
     - base 1.1
     - narrow 1.0
     - narrow 1.1
   * - verdict
     - OPEN, 22 pass
     - OPEN, 24 pass
     - OPEN, 23 pass
     - OPEN, 24 pass
   * - setup at ss
     - -0.556 ns, SRAM read
     - -0.159 ns, warp adder
     - -0.845 ns, SRAM read
     - -0.153 ns, ``rst_n``
   * - hold
     - -0.067 ns at ff
     - -0.038 ns at ff
     - +0.029 ns
     - -0.014 ns at ff
   * - port skew at ss
     - 0.602 ns, 26 late
     - 0.941 ns, 180 early
     - 0.499 ns
     - 1.000 ns, 183 early
   * - clock slew at tt
     - 139.2 ps
     - 423.1 ps, 52 pins
     - 140.4 ps
     - 376.9 ps, 34 pins
   * - router violations
     - 803
     - 0
     - 797
     - 0
   * - deck markers
     - 442
     - 0
     - 446
     - 0
   * - LVS
     - 7 shorts
     - clean
     - 7 shorts
     - clean
   * - antenna nets
     - 264
     - 19
     - 235
     - 31
   * - slew / capacitance misses at ss
     - 291 / 18
     - 276 / 19
     - 225 / 16
     - 399 / 20
   * - IR drop
     - 0.76%
     - 0.75%
     - 0.70%
     - 0.71%
   * - power
     - 136.22 mW
     - 133.05 mW
     - 134.94 mW
     - 133.41 mW
   * - cell area
     - 528,041 um2
     - 547,053 um2
     - 521,310 um2
     - 551,893 um2

The project's final checks on the renamed netlists: four-state and
scan-shift simulations pass on both, and each bad input fails. The floorplan
check passes on both (42.05% on the base). The SRAM pin report still fails
(141 of 144 pins over the kit's 0.04 ns at ss), as the macros are turned.
The narrow pin check passes on both final databases. Its bad input, with
``pt_line_start`` moved one met3 pitch (y 41.14 um against the base's
40.46 um), fails as it should. The first version of this record took that
failure for the check's own.

Clock slew now misses at the read capture registers, which stand fixed in
the read channels, and every port register comes early against the mean,
where the tree trial on the release 1.0 placement had them within -0.186 to
+0.103 ns. We have not traced why: the capture registers, the hold buffers
of the 0.15 ns margin and the four reroutes of the clock nets all changed
since that trial.

``make views`` was run again on both renamed databases and wrote every
view. Not run: ``signoff run --release`` on release 1.1, and ``make
pin-table`` and ``make clocks`` for the integration notes.
