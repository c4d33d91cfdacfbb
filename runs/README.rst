Runs
====

One row for each run that decided something. Timing is at ss, 1.60 V,
100 C with 5% derates and 0.4 ns of setup uncertainty, hold at ff, 1.95 V,
-40 C, both from placement parasitics and ideal clocks unless the stage says
otherwise. Area is the standard-cell area, SRAMs taken out. Overflow is the
global-route overflow summed over met1 to met4. The record of each run is
named in brackets in the first column: *Synthesis count at both ends of the
crossbar reach* (synthesis count), *Placement and global route of both
outlines* (placement), *Clock tree of the base outline* (clock tree),
*Global and detailed routing of the base outline* (routing),
*Read-channel rows and global routing of the base outline* (read channel),
*Release build and full sign-off of the base outline* (release),
*Unturned SRAM floorplan of the base outline* (unturned), *Second
release build of the base outline* (second release), *Narrow outline
through the tree and global route* (narrow build), *ECO stage and clock-net
cuts, trials on the second release build* (ECO trials) and *Release build
of both outlines* (third release), *ECO repair after legalization, trial on
a routed database* (ECO legalization), *Release 1.0 build of both outlines*
(release 1.0), *Pin access of a turned SRAM, detailed-route trials on
one macro* (pin access), *Port-register clock groups, tree trials on the
release 1.0 placement* (port groups), *Release 1.1 build of both
outlines* (release 1.1) *Clock tree balance on the release 1.1
placement* (tree balance), *Release 1.2 build of both outlines*
(release 1.2), *Release 1.3 build* (release 1.3), *Release 1.4 build*
(release 1.4), *Strip ends held free at global placement, trial of
both outlines* (strip ends) and *Release 1.5 build* (release 1.5). Rows of the release records after global
routing give sign-off's figures from the routed database, with its own
extraction.
Rows after the tree use propagated clocks.

.. list-table::
   :header-rows: 1

   * - run (record)
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - reach 64 (synthesis count)
     - 3cae777
     - synthesis
     -
     -
     -
     -
     -
     - 374,883
   * - reach 32 (synthesis count)
     - 3cae777
     - synthesis
     -
     -
     -
     -
     -
     - 303,771
   * - abc area trial (placement)
     - 3cae777
     - placement
     - -0.55
     - -1.76
     -
     -
     -
     - 451,244
   * - density 0.50 trial (placement)
     - 3cae777
     - placement
     - -1.50
     -
     -
     -
     -
     -
   * - base (placement)
     - 3cae777
     - global route
     - -0.647
     - -1.95
     - +0.106
     - 0
     -
     - 434,051
   * - narrow (placement)
     - 3cae777
     - global route
     - -0.739
     - -1.89
     - +0.105
     - 139
     -
     - 434,051
   * - base, clock tree (clock tree)
     - flow files before aa2fca6
     - clock tree and repair
     - -0.067
     - -0.097
     - -0.046
     -
     -
     -
   * - base, global route at 0.2 (routing)
     - flow files before aa2fca6
     - global route
     -
     -
     -
     - 1,140
     -
     -
   * - base, global route at 0.1 (routing)
     - flow files before aa2fca6
     - global route
     - -1.872
     - -16.95
     - -1.348
     - 224
     -
     -
   * - base, larger clock gates, repaired (routing)
     - scratch
     - second global route
     - -2.644
     - -2.64
     - -0.128
     - 519
     -
     -
   * - base, detailed route with congestion allowed (routing)
     - flow files of ed5b322
     - detailed routing, not finished
     -
     -
     -
     - 224
     - 3,550 after iteration 6
     -
   * - fences for the port and outer write registers (read channel)
     - scratch
     - global placement, stopped (GPL-0304)
     -
     -
     -
     -
     -
     -
   * - port and outer write registers moved after placement (read channel)
     - scratch
     - global route
     -
     -
     -
     - 3,163
     -
     -
   * - 20 um read-channel strip, spine 610 um (read channel)
     - scratch
     - global route and repair
     - -0.167
     - -0.3
     -
     - 0
     -
     -
   * - narrow, 20 um strip, spine 648 um (read channel)
     - e8569d4
     - global route of the placed design
     - -1.251
     - -9.80
     -
     - 0
     -
     - 458,128
   * - release, first start (release)
     - 29c0857
     - detailed routing, stopped in pass 15
     - -0.213
     - -0.2
     - met
     - 0
     - 803 after pass 14
     -
   * - release (release)
     - 4cddf95
     - GDS and full sign-off
     - -1.034
     - -6.84
     - +0.029
     - 0
     - 808 router, 456 deck
     - 511,289
   * - side pins on met3 tracks (release)
     - scratch
     - detailed routing, stopped after pass 7
     - -0.053
     - -0.1
     - met
     - 0
     - 570 after pass 7
     -
   * - narrow through the tree (release)
     - 29c0857
     - global route, stopped by GRT-0232 after repair
     - +0.005
     - 0.0
     - met
     - 0
     -
     -
   * - unturned A, rows along every macro edge (unturned)
     - scratch
     - tree, stock tree
     - -1.544
     - -18.78
     - -0.136
     - 23,295
     -
     -
   * - unturned B, rows at pin groups and in the column channels (unturned)
     - scratch
     - global route trial
     - -1.431 (placed)
     - -8.13
     - +0.164
     - 28,498
     -
     -
   * - unturned C, upper channels soft-blocked (unturned)
     - scratch
     - tree, branches balanced
     - -0.054
     - -0.21
     - -0.010
     - 27,068
     -
     -
   * - unturned D, column channels soft-blocked, density 0.70 (unturned)
     - scratch
     - global route trial
     -
     -
     -
     - 38,320
     -
     -
   * - unturned E, crossbar fence (unturned)
     - 8c779e9
     - placement, stopped (GPL-0302, density -0.31)
     -
     -
     -
     -
     -
     -
   * - second release, repair after the diodes with full reroutes (second release)
     - 3aab195
     - global route, GRT-0116 after the first repair
     -
     -
     -
     - 351
     -
     -
   * - second release, repair with margins before the diodes (second release)
     - 2a8fb05
     - global route, GRT-0116 after the repair
     -
     -
     -
     - 379
     -
     -
   * - second release (second release)
     - 1eda7fd
     - GDS and full sign-off
     - -0.911
     - -11.66
     - +0.017
     - 0
     - 792 router, 449 deck
     - 510,911
   * - narrow through the tree, own configuration (narrow build)
     - cf64ad8
     - global route, GRT-0232 after repair
     - -0.002 (tree)
     - -0.002 (tree)
     - +0.041 (tree)
     - 0 before repair, 91 gcells at the stop
     -
     -
   * - clock-net cuts, first version (ECO trials)
     - c64701f
     - global route
     - -0.643
     -
     - -0.054
     - 0
     -
     -
   * - third release, stock repair at global route (third release)
     - c64701f
     - global route, GRT-0232 after the repair
     -
     -
     -
     - 0 before the repair
     -
     -
   * - third release, base (third release)
     - 420190c
     - GDS and full sign-off, after the ECO
     - -0.570
     - -3.572
     - -0.058
     - 0
     - 822 router and 2,142 met3 minimum area; 2,585 deck
     - 525,314
   * - third release, narrow with the base's chain order (third release)
     - 66d2d19
     - global route, GRT-0116
     -
     -
     -
     - 406
     -
     -
   * - third release, narrow, no ECO (third release)
     - 4069f1f
     - GDS and full sign-off
     - -1.699
     - -20.33
     - -0.018
     - 0
     - 797 router; 448 deck
     - 515,556
   * - ECO second round, repair and legalization only (ECO legalization)
     - 213cb8e
     - ECO repair, no route
     -
     -
     -
     -
     -
     -
   * - candidate, base (release 1.0)
     - 373b13b
     - GDS and full sign-off
     - -1.814
     - -5.59
     - -0.082
     - 0
     - 791 router; 446 deck
     - 527,740
   * - candidate, narrow (release 1.0)
     - 373b13b
     - GDS and full sign-off
     - -1.798
     - -5.99
     - +0.018
     - 0
     - 790 router; 442 deck
     - 520,515
   * - release 1.0, base (release 1.0)
     - 0afce0e
     - GDS and full sign-off
     - -0.556
     - -0.856
     - -0.067
     - 0
     - 803 router; 442 deck
     - 528,041
   * - release 1.0, narrow (release 1.0)
     - 0afce0e
     - GDS and full sign-off
     - -0.845
     - -1.138
     - +0.029
     - 0
     - 797 router; 446 deck
     - 521,310
   * - one SRAM cut, pins at 0.3 um, 10 passes (pin access)
     - 373b13b
     - detailed route of the cut
     -
     -
     -
     -
     - 71 router (107 with the kit's pins)
     -
   * - one SRAM cut, obstruction band from the GDS (pin access)
     - 4806bcb
     - detailed route of the cut
     -
     -
     -
     -
     - 0 router at pass 2 (107 with the kit's LEF)
     -
   * - port groups beside their leaf, release 1.0 placement (port groups)
     - 4806bcb
     - clock tree
     - -0.048
     - -0.155
     - +0.036
     -
     -
     -
   * - first candidate, base (release 1.1)
     - 4806bcb
     - global route, stopped
     -
     -
     -
     - 208
     -
     -
   * - capture registers fixed at their pins, base (release 1.1)
     - 6eb223f
     - global route
     - -0.287 after the tree, -1.231 after the diodes
     - -0.569, -40.66
     - +0.016, +0.012
     - 0
     -
     -
   * - release 1.1, base (release 1.1)
     - 47eb6d2
     - GDS and full sign-off
     - -0.159
     - -0.643
     - -0.038
     - 0
     - 0 router; 0 deck
     - 547,053
   * - release 1.1, narrow (release 1.1)
     - 47eb6d2
     - GDS and full sign-off
     - -0.153
     - -1.411
     - -0.014
     - 0
     - 0 router; 0 deck
     - 551,893
   * - tree balance, base (tree balance)
     - 26195ea
     - global route
     - -0.115 after the tree, -0.702 after the diodes
     - -0.185, -23.63
     - +0.041, -0.007
     - 0
     -
     -
   * - release 1.2 first run, both outlines (release 1.2)
     - 26195ea
     - ECO, stopped with GRT-0232
     - +0.005 (base) and +0.194 (narrow) after the ECO repair
     -
     - +0.150
     - 0
     -
     -
   * - release 1.2, base (release 1.2)
     - 57a4c0a
     - GDS and full sign-off
     - -0.291
     - -2.327
     - -0.045
     - 0
     - 1 router; 1 deck
     - 532,110
   * - release 1.2, narrow (release 1.2)
     - 57a4c0a
     - GDS and full sign-off
     - -0.043
     - -0.043
     - -0.083
     - 0
     - 40 router; 8 deck
     - 535,477
   * - router clean-up on the release 1.2 ECO databases (release 1.2)
     - 7c32f3a
     - GDS; sign-off's routing, drc, lvs and antenna only
     -
     -
     -
     - 0
     - 0 router; 0 deck; LVS clean (both outlines)
     -
   * - release 1.3, narrow (release 1.3)
     - 5124d05
     - global route, stopped with GRT-0116
     -
     -
     -
     - 165
     -
     -
   * - release 1.3 narrow placement, port cells moved into the spine (release 1.3)
     - 0feaaf6
     - global route, stopped with GRT-0116
     -
     -
     -
     - 1,717
     -
     -
   * - release 1.3 narrow placement, port cells and pin buffers moved before legalization (release 1.3)
     - 35ad612 and a script not committed
     - global route, stopped with GRT-0116
     -
     -
     -
     - 2,262
     -
     -
   * - release 1.3, base (release 1.3)
     - 35ad612
     - ECO, then the fill-cell step stopped with DPL-0033
     - -1.511 before the ECO, +0.019 after its repair (extracted, in the flow)
     - -7.859 before the ECO
     - +0.150 after the ECO repair
     - 0
     - 255 router violations at the end of the ECO
     -
   * - release 1.4, narrow (release 1.4)
     - 866b6d6
     - global route, stopped with GRT-0116
     -
     -
     -
     - 165
     -
     -
   * - release 1.4, base (release 1.4)
     - 866b6d6
     - ECO, second antenna round (still running when recorded)
     - -1.511 before the ECO, +0.019 after its repair (extracted, in the flow)
     - -7.859 before the ECO
     - +0.150 after the ECO repair
     - 0
     - 1,113 router violations in the second antenna round's ninth pass
     -
   * - narrow, strip ends soft-blocked, tree (strip ends)
     - 68a16a2
     - global route after the tree
     - -0.199 after the tree (propagated)
     - -0.199
     -
     - 0 (rebuilt placement without the change: 270)
     -
     -
   * - base, strip ends soft-blocked, tree (strip ends)
     - 68a16a2
     - global route after the tree
     - -0.364 after the tree (propagated)
     - -0.434
     -
     - 0
     -
     -
   * - release 1.5, base (release 1.5)
     - 889110d
     - GDS and full sign-off
     - +0.026
     - 0
     - -0.033
     - 0
     - 103 router; 16 deck
     - 546,950
   * - release 1.5, narrow (release 1.5)
     - 889110d
     - GDS and full sign-off
     - -0.033
     - -0.033
     - -0.005
     - 0
     - 208 router; 54 deck
     - 532,421
   * - base, repeaters on nets over 500 um and tree hold margin 0.15 ns (release 1.5)
     - 889110d and a local change
     - global route, stopped with GRT-0116
     - -0.046 after the tree (propagated)
     - -0.105
     - +0.094
     - 1,272
     -
     -
   * - base, repeaters on nets over 500 um (release 1.5)
     - 889110d and a local change
     - global route, stopped with GRT-0116
     - -0.055 after the tree (propagated)
     - -0.114
     - +0.040
     - 1,433
     -
     -
