Release 1.0 build of both outlines
==================================

Runs:

- Candidate: ``make signoff THREADS=14`` at commit 373b13b in a checkout
  whose ``build/`` was empty, both outlines side by side on seven threads
  each. Sign-off read the open items of commit a1fe828, which differs from
  373b13b in ``signoff/pending`` alone. About 2 h 20 min.
- Release 1.0: ``make signoff THREADS=15`` at commit 0afce0e, again from an
  empty ``build/``, both outlines on eight threads each.

What changed since the third release
------------------------------------

- The ECO stage no longer extracts the routed database after its detailed
  route, and repairs hold with a margin of 0.08 ns (commit 213cb8e).
- The narrow outline goes through the ECO stage as well.
- ``make signoff`` synthesizes once and then builds and signs off both
  outlines at the same time, on half the threads each.
- Candidate only: the port registers were balanced after the clock-net
  cuts (commit 373b13b, taken out again in 0afce0e).
- Release 1.0 only: the ECO repairs slew and capacitance a second time
  after legalization (commit 30baa48, record *ECO repair after
  legalization, trial on a routed database*).

Candidate build
---------------

The port-register balance delayed every ``core_clk`` port register that lay
more than 0.25 ns before the latest one, using arrivals from placement
parasitics at the tree step. On the placed database it took the 183 port
registers from 5.467 to 6.260 ns to 6.028 to 6.271 ns in four rounds and 67
``clkbuf_2``, with the tree step's setup and hold unchanged. Sign-off then
failed the run on the clocks check, for which the open items had no row::

    SIGNOFF FAIL zokor_bss (not signed off): 22 passed; failed: clocks; open: routing, antenna, drc, lvs, slack, electrical

    port_skew/func/ss_100C_1v60/core_clk  0.68565 ns (at most 0.5), stripe.beat_data[13]$_DFF_P_/CLK at 6.326, mean 5.64; 44 of 183 port registers over
    slew/func/tt_025C_1v80                235.21 ps (at most 150), registers.fault[0]$_SDFF_PN0_/CLK; 71 of 6715 pins over

The balance was aimed at the wrong reference. Sign-off measures each port
register against the mean arrival over all registers of the clock, not over
the port registers, and the registers that miss are the late ones behind
the clock-net cuts. Delaying the early ones moved them away from that mean
as well. The ``clkbuf_2`` on leaf nets of up to a dozen flops also broke the
clock slew at tt, in the narrow outline too (229.8 ps, 49 pins), whose port
skew passed (0.337 ns). Commit 0afce0e takes the balance out, and the base
clocks row is back in the open items.

The ECO's detailed route took 57 min (base) and 50 min (narrow) on seven
threads, as long as the route stage itself (52 min), and ended at 812 and
811 violations. The worst setup path of the base came out at -1.814 ns at
ss, from ``dout1[14]`` of the SRAM of group 7 through ``_40855_``
(``nor2b_2``), which drove 175 fF at 2.98 ns of slew to a ``clkbuf_16``
that the ECO's legalization had moved 24 um. The first repair round had
reported ``RSZ-0075 makeBufferedNet failed`` on the same cone. The second
repair round of release 1.0 sees such nets on placement parasitics.

.. list-table:: Candidate build, sign-off figures
   :header-rows: 1

   * - class
     - base
     - narrow
   * - verdict
     - FAIL (clocks), 22 pass
     - FAIL (clocks), 22 pass
   * - setup at ss
     - -1.814 ns, 12 endpoints
     - -1.798 ns, 12 endpoints
   * - hold
     - -0.082 ns at ff (``warp.phase[18]`` to a scan input)
     - +0.018 ns
   * - port skew at ss
     - 0.686 ns, 44 of 183 over
     - 0.337 ns
   * - clock slew at tt
     - 235.2 ps, 71 pins
     - 229.8 ps, 49 pins
   * - slew and capacitance at ss
     - 330 and 57 pins
     - 258 and 61 pins
   * - routing
     - 791 (met4 spacing 513, non-sufficient metal 168, shorts 81)
     - 790 (met4 spacing 482, non-sufficient metal 178, shorts 98)
   * - drc
     - m4.1 314, m4.2 132
     - m4.1 324, m4.2 118
   * - lvs
     - 3 shorts
     - 4 shorts
   * - antenna
     - 251 nets
     - 235 nets
   * - IR drop, power
     - 0.76%, 136.60 mW
     - 0.70%, 135.00 mW

The met3 minimum-area violations of the third release are gone, since the
ECO no longer extracts after its route. The project's checks: four-state
and scan-shift simulations pass on both final netlists (the bad chain fails
as planned), the floorplan check passes, the narrow pin check passes against
the base's final database, and the SRAM pin report fails on both, as
before. ``make views`` wrote every view of both outlines.

Routed wires lost in the ECO
----------------------------

The ECO's detailed route starts from about 54,000 violations, as a route
from scratch does, and reads guides for every net. Counting the nets with
wires at each step of the stage on the routed database of commit 213cb8e
(one thread, the stage's own commands) shows where the wires go::

    TRIAL8 legalized: 33971 nets with wires
    TRIAL8 destroyed: 32784 nets with wires
    TRIAL8 pin_access: 32784 nets with wires
    TRIAL8 end_incremental: 0 nets with wires

``global_route -end_incremental`` leaves no net with its wires once the
netlist has changed. Without a change, ``-start_incremental`` and
``-end_incremental`` kept all 33,971. Two ways around it were tried, and
neither worked:

- Detaching the wires of the untouched nets before ``-end_incremental`` and
  attaching them again after it: the incremental route then took every
  detached net as unrouted and stopped with ``GRT-0232``.
- Writing the database before ``-end_incremental``, then reading it in a
  new session with the guides that ``-end_incremental`` wrote: the detailed
  router again assigned tracks for every net (207,712 vertical wires, as in
  a route from scratch) and stopped at once with ``DRT-1010``
  (non-orthogonal wire) on kept met4 wires at the SRAM pins.

So every ECO pass costs a full detailed route (about 55 min on seven or
eight threads), and a round of antenna repair after it would cost another.

Release 1.0
-----------

With the balance taken out and the second ECO repair round in, both
outlines ended ``SIGNOFF OPEN``::

    SIGNOFF OPEN zokor_bss (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical
    SIGNOFF OPEN zokor_bss_narrow (not signed off): 23 passed; open: frozen, routing, antenna, drc, lvs, slack, electrical

.. list-table:: Sign-off figures, third release against release 1.0
   :header-rows: 1

   * - class
     - base, third release
     - base, release 1.0
     - narrow, third release (no ECO)
     - narrow, release 1.0
   * - setup at ss
     - -0.570 ns, 13 endpoints
     - -0.556 ns, 4 endpoints, TNS -0.856 ns
     - -1.699 ns, 65 endpoints
     - -0.845 ns, 4 endpoints, TNS -1.138 ns
   * - hold
     - -0.058 ns at ff
     - -0.067 ns at ff, 2 endpoints (``warp.phase[18]`` to a scan input)
     - -0.018 ns at ff
     - +0.029 ns, met
   * - port skew at ss
     - 0.586 ns, 26 over
     - 0.602 ns, 26 over
     - 0.226 ns
     - 0.499 ns, met
   * - clock slew at tt
     - met
     - met (139.2 ps)
     - met
     - met (140.4 ps)
   * - slew misses at ss
     - 435, worst 8.614 ns
     - 291, worst 2.86 ns (``din0[21]`` of group 0)
     - 2,141
     - 225, worst 2.476 ns (``scan_out[6]``)
   * - capacitance misses at ss
     - 62, worst 352.8 fF
     - 18, worst 293.3 fF
     - 153
     - 16, worst 303.5 fF
   * - routing
     - 822 + 2,142 met3 minimum area
     - 803 (met4 spacing 504, non-sufficient metal 172, shorts 94)
     - 797
     - 797 (met4 spacing 515, non-sufficient metal 178, shorts 75)
   * - drc
     - 2,585
     - 442 (m4.1 316, m4.2 121, m3.2 4, m1.2 1)
     - 448
     - 446 (m4.1 326, m4.2 118, m3.2 2)
   * - lvs
     - 7 shorts
     - 7 shorts
     - 7 shorts
     - 7 shorts
   * - antenna
     - 264 nets
     - 264 nets
     - 192 nets
     - 235 nets
   * - IR drop, power
     - 0.76%, 136.09 mW
     - 0.76%, 136.22 mW
     - 0.70%, 134.77 mW
     - 0.70%, 134.94 mW
   * - cell area
     - 525,314 um2
     - 528,041 um2
     - 515,556 um2
     - 521,310 um2

The second repair round took the worst slew at ss from 8.6 ns to 2.9 ns and
the capacitance misses from 62 to 18. It also took the worst setup path of
the candidate (-1.814 ns) back to the SRAM read path's -0.556 ns, and the
narrow outline's from -1.798 to -0.845 ns. What is left at ss is mostly
diode pins and the write-data nets of the turned SRAMs; at tt and ff the
slew misses are ``wmask0`` pins against the kit's 0.04 ns. The routing,
deck and LVS items are where they were, at the side-edge pins of the turned
SRAMs (record *Pin access of a turned SRAM, detailed-route trials on one
macro*), plus three met1 shorts among crossbar nets near x 1130 to 1200 um
in the base. The one hold miss is the same scan path as before, which the
ECO's hold repair at 0.08 ns of margin does not reach.

The project's checks on both final databases: four-state and scan-shift
simulations pass (the bad chain fails as planned), the floorplan check
passes, the narrow pin check passes against the base's final database (the
bad inputs fail as planned), and the SRAM pin report fails at every corner
(base: 141 of 144 untied pins over the kit's 0.04 ns at ss, worst 0.511 ns,
171 drivers over 20 um; narrow: 141, 0.508 ns, 173). ``make views`` wrote
every view of both outlines. ``make signoff`` exits with an error, since
those two checks fail.

Release bars
------------

``signoff run signoff/NAME.toml --release -D build=build -j 7`` on each
configuration, each with its own ``--out``, on the release 1.0 databases.
It read the open items before their rows were brought to these figures, and
nothing may be open under it, so both fail::

    SIGNOFF FAIL zokor_bss (not signed off): 23 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL zokor_bss_narrow (not signed off): 24 passed; failed: frozen, routing, antenna, drc, lvs, slack, electrical; not applicable: rebuilt, levels, faults

Not done
--------

- The integration notes keep the second release build's figures; the
  views they describe now exist for both outlines from this build.
- The layout picture is still that of the third release build.
- A full route with the cut-back SRAM pins, the unturned arrangement
  again, a port-skew fix aimed at the late port registers, and the RTL
  read-data register.
