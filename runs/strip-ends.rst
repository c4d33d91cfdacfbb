Strip ends held free at global placement, trial of both outlines
================================================================

Runs: commit 866b6d6 with the change of commit 68a16a2, ``make cts`` and a
global route of ``4_cts.odb`` with the project's settings, three threads, for
both outlines. The narrow outline's release placement was first rebuilt from
its ``3_4_place_resized.odb`` of release 1.3 through detailed placement and
the tree of commit 866b6d6, which gave 270 overflows at the same two mouths
(release 1.3 and 1.4 builds: 165).

Cause
-----

The west pins' buffers and the register port lie on the way from the west
pins to the spine, so the placer can put them anywhere along that way at
almost no cost in wire. Density spreading pushed them into the empty ends of
the west read-channel strips, between the macro ends and the first read
capture register. Each of their nets then passed the channel mouth twice.
We counted the nets whose guides cross a gcell row in each mouth of the west
upper channel (x 446.5 to 506.5 um), per layer as met1/met2/met3/met4:

.. list-table::
   :header-rows: 1

   * - mouth
     - narrow, all nets
     - narrow, register port
     - base, all nets
     - base, register port
   * - lower (y 842 um)
     - 13/91/21/47
     - 9/40/6/18
     - 4/84/4/33
     - 0/15/1/11
   * - upper (y 1490 um)
     - 18/93/8/47
     - 6/31/0/6
     - 13/74/3/25
     - 3/17/1/5

The 60 um mouth has 130 met2 tracks, 97 after the global-route adjustment of
0.25, and about 53 usable met4 tracks after the two power straps and the 0.1
adjustment (an estimate). On the narrow placement met2 stood at 91 to 93 and
met4 at 47, and the gcells beside the macro edges, which have fewer tracks,
overflowed (79 gcells, 66 of them on vertical layers). The strip ends held
82 register-port cells and pin buffers on the narrow outline and 21 on the
base.

Change
------

``read_capture.tcl`` puts a soft blockage over each strip from the macro end
to the first read capture register, after the registers are fixed. Global
placement keeps out of it, while legalization, the tree and the SRAM pin
drivers still use the rows. With the blockages alone the base stopped at
detailed placement::

    [ERROR DPL-0033] detailed placement checks failed.

because repair had upsized ``group[3].bank.read_data_q[0]`` to ``sdfxtp_2``
where it stood, onto a tap cell. Each fixed capture register now keeps room
for two sizes up (three sites). That hazard exists without the blockages too
and shows whenever repair upsizes one of these registers.

Result
------

.. list-table::
   :header-rows: 1

   * - outline
     - global-route overflow
     - placed WNS, TNS
     - after the tree: WNS, TNS
   * - narrow, before (rebuilt placement)
     - 270
     - -1.30 ns, -7.09 ns
     - -0.001 ns, -0.001 ns
   * - narrow, with the change
     - 0 (usage 39.79%)
     - -1.32 ns, -10.35 ns
     - -0.199 ns, -0.199 ns
   * - base, before (release 1.3 and 1.4)
     - 0
     - -1.73 ns, -29.75 ns
     - -0.096 ns, -0.224 ns
   * - base, with the change
     - 0 (usage 37.16%)
     - -2.38 ns, -28.20 ns
     - -0.364 ns, -0.434 ns

After the change the strip ends held 1 such cell, and the mouth counts
fell to 4/81/1/20 (lower) and 13/70/0/17 (upper) on the narrow outline.
The placement check of the CI floorplan script and the early sign-off
passed on both placed databases.

Setup after the tree got worse on both outlines. Whether the blockages, the
wider spacing of the capture registers or placement noise is the cause was
not read, and no detailed route, ECO or sign-off has run on this placement.
The address and write-mask drivers of the outer macros still stand at the
strip ends, and their nets cross the upper mouth twice (24 to 31 met2 nets
on either outline); they are the next candidate if the mouth fills again.
