Read-channel rows and global routing of the base outline
========================================================

Runs: the base outline from the tree-stage database of the routing record
(``build/flow-prev``), and three trials from the placed database of the
current flow files, each in its own work folder on four threads. Each trial
went through the clock tree to global routing with the flow's own settings
(layer adjustment 0.1, 30 congestion iterations).

Cause
-----

The congestion report of the routing record lists 122 overflowing gcells.
Almost all of them lie over the two west macros of the north row, at their
corners next to the read channel, where the gcells have no capacity at all::

    violation type: Horizontal congestion
        srcs: net:port.read_hold\[23\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (510.6000, 841.8000) - (517.5000, 848.7000) on Layer -

The router pushed these wires over the macros because the channel ends were
full. We counted what placement had put into the north half of the west read
channel (rows 40 um wide beside the macros):

.. list-table::
   :header-rows: 1

   * - cells in the north half of the west read channel
     - count
   * - register port flops (``port.*``)
     - 84
   * - write registers of the outer bank (``group[4].bank.write_*``)
     - 34
   * - repair and port buffers (``wire*``, ``place*``, ``input*``)
     - 254
   * - hold buffers
     - 35
   * - SRAM address drivers
     - 36
   * - other logic and scan-enable buffers
     - 98

Only the read capture and the SRAM drivers belong there. The outer macro takes
its write word from the die-edge side, so write registers placed in the read
channel make its 41 write nets cross the channel end twice. The register port
pulls its pin buffers and its wires in through the same ends. At 0.55 target
density the 27,300 um2 of rows in each half hold about 600 cells, whatever
they are.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - fences (exclusive regions) in the spine for the outer banks' write
       registers and the register port flops
     - global placement stopped. Each fence reported ``GPL-0302`` (target
       density too low for the free area, adjusted to 0) and the placer then
       diverged (``GPL-0304``).
   * - the same cells moved into the spine after global placement, before
       the chains are stitched
     - 3,163 overflowing edges (met1 2,041, met2 921), far worse. Not
       analysed further.
   * - read-channel rows narrowed to a 20 um strip in the middle of the
       channel, stopping 35 um short of each macro end
     - no overflow, after 39 s of global routing without extra iterations.
       After the incremental repair WNS -0.167 ns and TNS -0.3 ns at ss on
       3 endpoints, 22 hold buffers. Utilization rose to 44.6%.

The narrow strip was kept (``flow/channels.tcl``). It took 60,500 um2 of
rows away, so the spine was widened by 38 um to 648 um and the core by the
same amount, which brings utilization back to 42.1% at the floorplan. The
narrow outline is still 3% narrower than the base and its east edge channel
stays above 20 um.

.. list-table::
   :header-rows: 1

   * - global route of the base
     - overflow
     - met1 / met2 / met3 / met4 usage
   * - 40 um rows (routing record)
     - 224
     - 31.8 / 46.4 / 36.1 / 33.8%
   * - 20 um strip, spine 610 um (trial)
     - 0
     - 30.9 / 44.7 / 34.2 / 33.3%

The run of the kept floorplan stopped once in the clock-tree step: hold
repair failed with ``RSZ-3009`` (``insertBufferBeforeLoads: no loads
specified``) on a write address register whose only load was a held SRAM
feed inverter. The SRAM drivers now hold only their nets, not their cells.
Antenna repair after global routing also stopped (``ODB-0373``, a diode on a
held SRAM address net), so ``route.tcl`` ends the hold on those nets first.
