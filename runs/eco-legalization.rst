ECO repair after legalization, trial on a routed database
=========================================================

Runs: the repair and legalization part of ``flow/eco.tcl`` (everything
ahead of the reroute) on the routed database of commit 213cb8e
(``5_2_route.odb`` of the base, built as release 1.0 except for the
port-register balance at the tree), one thread, about two minutes a run. The detailed route that
follows in the stage was not run, so the figures below use placement
parasitics and are not sign-off's.

Cause
-----

After the ECO of the third release build, sign-off found 435 slew misses at
ss. The worst were the ``din0`` pins of the SRAMs of groups 0, 3 and 7 (up
to 8.614 ns) and the outputs of ``wire113xx`` buffers (up to 6.45 ns). The
trial shows where they come from. The first repair round sees the nets it
creates through wire-load models::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

It put wire repeaters along the long write-data nets to the turned SRAMs,
many of them ``clkbuf_1``, at points over the macros. Legalization then
moved 62 of its 732 new or resized cells more than 50 um (up to 233 um).
With placement parasitics of the legalized cells, these repeaters drive
500 to 715 um of wire to a single SRAM data pin::

    TRIAL wire11381        sky130_fd_sc_hd__clkbuf_1    slew 3.573 fanout 1 hpwl 709
    TRIAL wire11363        sky130_fd_sc_hd__clkbuf_1    slew 3.619 fanout 1 hpwl 685

Nothing in the stage looked at them again before the reroute.

Fix
---

A second ``repair_design`` (the same margins) runs on placement parasitics
of the legalized database, and its own new and resized cells are legalized
in turn, with every other cell locked. Both rounds' cells count as changed
for the reroute.

.. list-table::
   :header-rows: 1

   * - after
     - cells new or resized
     - slew and capacitance misses at ss, placement parasitics
   * - first round and legalization
     - 732
     - 150 lines in the violator report, worst ``din0[28]`` of group 7 at
       4.83 ns
   * - second round and legalization
     - 760 (49 resized, 25 buffers added)
     - 1, ``scan_out[6]`` at 1.54 ns

The second round's buffers were legalized up to 247.6 um away as well, but
as ``buf_12`` to ``buf_16``. Whether the routed block meets the limits has
not been checked: that needs the stage's detailed route, and no build with
this change has been made yet.
