Global and detailed routing of the base outline
===============================================

Runs: ``make gds`` on the base in ``build/flow``, eight threads, after the
tree of the clock tree record. Global-route trials ran on the same tree-stage
database in a scratch folder.

Cause of the overflow
---------------------

At the platform's layer adjustment (0.2 on met1 to met4) the tree-stage
database overflowed on 1,140 edges after ten iterations. The usage rose over
the placement run by the tree, the scan chains (156 mm), the scan-enable tree
and about 820 hold buffers (4.27 m of wire against 4.01 m)::

    met1   439049   139411   31.75%   4 / 1 / 137
    met2   382326   177225   46.35%   0 / 4 / 471
    met3   275214    99258   36.07%   3 / 1 / 204
    met4   172619    58345   33.80%   1 / 3 / 328
    Total 1269208   474239   37.36%   8 / 9 / 1140

Sorted by region, 437 of the congested gcells lie in the spine's south half
(the crossbar), 124 in the west read channel and 25 in the east one, and
the rest at macro edges, most of them beside the west read channel. At the stock
setting global routing also spent whole rounds of its overflow iterations
taking the tree's non-default rules off, one net a round.

At 0.1 the spine is clean and what is left sits at both ends of the north
half of the west read channel (830 to 880 um and 1,460 to 1,500 um from the
core's south edge). The nets there are mostly the register port's
(``reg_wdata``, ``port.wdata``, ``reg_rdata``, ``port.read_hold``) and the
write words of the west macros (``crossbar.group_word``). Of the 166 cells of
the register port, 127 are placed in the west read-channel rows (84 in the
north half) and 39 in the spine. Their wires run from the west pins through
the horizontal channels into the read channel and out of it again towards
the spine, across the same channel ends that carry the SRAMs' own traffic.

Trials
------

.. list-table::
   :header-rows: 1

   * - global route of the tree-stage database
     - overflow
     - where
   * - adjustment 0.2, tree rules on, 10 iterations
     - 1,140
     - spine south half, read channels
   * - adjustment 0.1, rules off, 10 iterations
     - 187
     - west read channel ends, spine (11 gcells)
   * - adjustment 0.1, rules off, 30 iterations (kept)
     - 224
     - west read channel ends
   * - adjustment 0.05, rules off, 30 iterations
     - 85
     - west read channel ends
   * - 0.1, and 0.0 over the west read channel
     - 236
     - the region setting was not applied as expected (the reported
       resources grew 37 times)
   * - 0.1, register port moved to the spine's west edge before the tree
     - 1,745
     - across the west macros, whose edges the port's wires then cross

The adjustment of 0.1 is kept (``global_route.tcl``) and the tree is built
without non-default rules. Moving the register port made it worse and was
dropped. The remaining overflow belongs to the floorplan's weak point at the
west read channel, where the placement puts the register port.

Run to GDS
----------

The overflow could not be removed at global routing within the time given,
so this run went on to detailed routing with ``-allow_congestion``, without
the incremental repair after global routing (``SKIP_INCREMENTAL_REPAIR=1``)
and without the antenna repair of ``route.tcl``, all on the command line.
The incremental global route after the repair had not ended after 11 minutes
with the overflow present. These settings are not in ``flow/config.mk``.
The remaining overflow also costs timing. Global-route parasitics of that
run, before any repair, read (slow corner for setup, both corners for
hold)::

    worst slack max -1.872
    worst slack min -1.348
    tns max -16.946

The hold miss is ``crossbar.group_word[136]`` into
``group[4].bank.write_word_q[8]``. The capture clock passes the bank's write
gate, an ``sdlclkp_2`` that drives 2.15 ns into the wire to its branch's
root buffer. Sizing the gates to ``sdlclkp_4`` after the tree
(``cts_repair.tcl``) brought the same figure to -0.365 ns on the scratch
copy, but the run in ``build/flow`` was built before that change.

On the scratch copy with the larger gates, repair after a first global
route (``repair_design``, then ``repair_timing``) met setup at +0.012 ns and
hold at the 0.05 ns margin. Detailed placement and a second full global
route, with the overflow still present, then left 519 overflowing edges and
one endpoint at -2.644 ns (TNS equal to it), a path whose route is pushed
around the congested channel end.

.. list-table::
   :header-rows: 1

   * - global-route parasitics
     - WNS
     - TNS
     - hold
     - overflow
   * - ``build/flow``, no repair after global routing
     - -1.872 ns
     - -16.95 ns
     - -1.348 ns
     - 224
   * - scratch, larger gates, no repair
     - -2.922 ns
     - -16.86 ns
     - -0.365 ns
     - 245
   * - scratch, larger gates, repaired and routed again
     - -2.644 ns
     - -2.64 ns
     - -0.128 ns
     - 519

Not done: a global route without overflow. The register port has to leave
the west read channel or the channel's ends need more tracks, both of which
are floorplan or placement changes.

Detailed routing of ``build/flow`` (eight threads), violations after each
iteration::

    iteration 0   58145
    iteration 1   35455
    iteration 2   33378
    iteration 3   12743
    iteration 4    6392
    iteration 5    4082
    iteration 6    3550

Of the 4,082 markers after iteration 5, 2,991 lie in the spine's south half
(the crossbar band, which the adjustment of 0.1 lets global routing fill),
and the rest are spread along the macro edges. Most are shorts and spacing on
met1 and met2::

    Viol/Layer        met1    via   met2   met3   met4
    Metal Spacing      299      0    373    103    698
    NS Metal             0      0      0      0    136
    Short             1192      1   1040    113    126

Not done at the time of this record: the rest of detailed routing, the
antenna repair after it, fill, the GDS and the sign-off run. Routed timing,
DRC, LVS, antennas and IR drop are therefore unmeasured. The SRAM pin slew
was measured at the tree stage only (``make sram-pins``, placement
parasitics): 144 address pins checked and 32 tied, over the limit on all
144 at ss (best 0.045 ns), 112 at tt (best 0.030 ns) and 93 at ff. The 32
pins that pass at tt are those with a row within 30 um.

Routing on the read-channel strip
---------------------------------

After the read-channel change (record *Read-channel rows and global routing
of the base outline*) global routing after the tree found no overflow at 0.1
on every layer, with WNS -0.01 ns and hold met after the incremental repair.
The detailed router then ran on eight threads without a pass limit. Its
violation count after each pass::

    62477 41522 38683 10788 4345 2707 2150 1782 1459 1267 929 870 826 815

Pass 2 was mostly shorts on the lower layers (met1 22,550, met2 6,492), a
sign that the guides had filled met1 and met2. By pass 12 what was left sat
on met4 (489 spacing, 166 minimum-step and 86 short of 826), and the report
of pass 10 places them in clusters along the write edges of the turned
SRAMs (x near 30, 923, 1571 and 2464 um), at the ``din0`` and ``dout0``
pins::

    violation type: Metal Spacing
        srcs: inst:group\[1\].bank.ram.memory net:net10123
        bbox =  922.5800  266.5000  -  922.6100  266.7500  on Layer met4

Those pins are met4 stubs 1.06 um long that, with the macro turned, point
across met4's routing direction, next to the macro's own met4 obstruction.
The late passes took about 11 minutes each and gained little, so the run
was stopped in pass 15 and no database was written.

For the next run the layer adjustment became 0.3 on met1 and 0.25 on met2
(0.1 above), which still routes globally without overflow (0.45 and 0.35
overflowed on 296 edges), and detailed routing stops after 16 passes
(``DETAILED_ROUTE_END_ITERATION``).
