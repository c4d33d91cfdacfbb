Design review
=============

The plan was reviewed before any design work, against the requirements, by
working concrete cases through it. Each finding below was shown with a
failing case. The fixes are in the specification and the interface note, and
the last column names the test or run that covers each one. Severity is
*serious* where the case breaks function or sign-off, *minor* otherwise.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A registered ``beat_tready``: the sink drops ready at one edge of a
       full-rate line, the block still sees 1, loads beat 3 over beat 2 and
       then sends beat 3 twice, with no flag.
     - serious
     - ``beat_tready`` goes straight into the beat buffer's load enables. The
       stripe input keeps a registered ready, lowered one beat ahead so that
       its pin register always drains.
     - bench run with ``beat_tready`` stalls of 1, 3 and 8 cycles
   * - O2, L1
     - A two-entry beat buffer: triggers 12 or 24 cycles apart and ready low
       for three cycles inside a line. The read pipeline cannot stall, beat 4
       finds the buffer full and is lost, and no overrun is seen.
     - serious
     - The beat buffer holds one whole line. A line is delivered whole or not
       at all: if the previous line has not left when the new first beat is
       due, the new line is dropped and overrun is raised.
     - bench run with stalls at 8- and 12-cycle trigger spacing
   * - O3
     - Selects and delays committed together act on different lines, and a
       crossbar that swaps selects between its mux levels can mix old and new
       bits (old 5, new 60 gives 61).
     - serious
     - New selects apply to lines written from the commit's slot on, new
       delays to reads from that slot on. Selects change only at a slot start,
       and the crossbar pipeline is shorter than a slot. The model keeps the
       select history.
     - bench run with commits in mid-stream
   * - O4
     - A double buffer that exchanges shadow and active brings back stale
       selects after a partial update.
     - serious
     - A commit copies shadow into active and leaves the shadow as it was,
       for selects, delays and warp alike.
     - the same run, with a partial update
   * - O5, L5
     - ``rst_n`` falls before an edge, the registered reset clears the logic
       one edge later, but the ready flop was loaded with 1, so a beat is taken
       and lost. ``beat_tvalid`` stays high for that cycle too.
     - serious
     - The port handshake flops take the raw ``rst_n`` as well as the
       registered one, so they fall first and rise last.
     - bench run with ``rst_n`` in mid-line and ``stripe_tvalid`` held high
   * - O6
     - A beam delay that resets to 0 with zero warp lies below the one-line
       floor and raises clamp faults from reset on.
     - minor
     - Every beam's delay resets to one line (16).
     - register run (reset values), workload run (no fault)
   * - L2
     - One line ends one cycle after its trigger. Zeros are written, the late
       line is written at the next trigger, and every later line is one line
       pitch late for good.
     - serious
     - Each trigger takes the line of its own index. A late line is
       discarded when it ends. A flush empties the input between stripes.
     - bench run with one late line
   * - L3
     - ``rst_n`` in mid-line: the rest of the line arrives with ``tlast`` at count
       4, and from then on no line is ever complete.
     - serious
     - Framing follows ``tlast``. A line is kept only if ``tlast`` comes on its
       eighth beat. Otherwise the beats up to ``tlast`` are dropped and the
       framing fault is raised.
     - bench run with ``rst_n`` in mid-line, then full lines
   * - L4
     - The register crossing under one reset: (a) ``rst_n`` in the
       return-to-zero phase clears the core's request-seen state and a
       write-1-to-clear runs twice; (b) ``rst_n`` just after a served read
       returns read data 0; (c) a short ``reg_rst_n`` and an immediate new
       request see the old acknowledge and complete early.
     - serious
     - The core half of the crossing is reset only by ``reg_rst_n``, through a
       synchronizer. A request that meets ``rst_n`` is served after it. After
       ``reg_rst_n`` the front end starts a request only once it sees the
       synchronized acknowledge low.
     - bench runs for cases (a) and (c), with an access in the first cycle
       after each reset
   * - L6, B6
     - Eight chains within one flop in ten cannot hold with one chain for
       the register-port domain (about 80 flops against about 4,300).
     - minor
     - Chains 0 to 6 are balanced on the core domain, chain 7 holds the
       register port.
     - scan chain check in the flow
   * - L7
     - The lines-written count changes inside a read slot, so beams 4 to 7
       of the first slot compare against a count that includes the line just
       written.
     - minor
     - Judge every read of a slot against state that is fixed for the slot.
       The write pointer and the ring-filled flag change only at a slot
       start, and a read is of a never-written line when the address
       subtraction borrows before the ring has been filled.
     - bench runs with a trigger before the first line and after reset
   * - B1
     - A shared vertical channel priced on met2, met3 and met4 together is
       121% full at its planned width, and the horizontal gaps hold 196 met3
       tracks against about 290 west-side nets.
     - serious
     - Capacity is counted by routing direction, met1 only inside hard
       channels free of rows, and channels are sized for about 60% use. Reads
       are captured beside each macro, so only 14 read nets cross per macro.
     - global route of both outlines, overflow per layer and congestion map
   * - B2
     - About 0.38 mm2 of logic in half of the spine gives 69 to 87% density
       against the 42% start.
     - serious
     - The logic fills the whole spine height at 60% local density at most.
     - placement density map and the utilization check at floorplan
   * - B3
     - Taking the narrow outline's width out of the placeable area raises
       utilization to 47.4%.
     - serious
     - The narrow outline takes its width out of hard routing channels.
     - the utilization check and global route on both outlines
   * - B4
     - The turned SRAMs' supply bars run parallel to met5, so a stock strap
       pitch lands on one bar in about 37.
     - serious
     - Each turned macro gets its own met5 straps centred on its bars,
       placed relative to the instance.
     - the grid check that every supply pin reaches the grid, and IR drop
   * - B5
     - The SRAM's 0.04 ns address slew limit can be met (inv_12 and inv_16
       drive 9 to 10 fF at 0.034 to 0.037 ns).
     - serious
     - The kit's limit stays. A strong inverter sits near each address pin.
       A pin is listed as unmet only if a run shows it.
     - the electrical check at every corner
   * - B7
     - Reach 64 to 32 removes only 2,500 to 8,000 cells.
     - minor
     - If the count is far from 35,000 across the range, the planned size is
       corrected, not padded or cut.
     - synthesis counts in the run records
   * - B8
     - The SRAM's read address sits on three edges, so the worst dose return
       is about 2.35 mm.
     - minor
     - The pin description in the plan was corrected. About 8 ns remain.
     - placed timing

Second review
-------------

A second reading of the plan against the requirements worked six more cases
through it. Each held for the plan as it stood, and each fix is now in the
interface note.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A malformed line (``tlast`` on beat 7) was dropped without keeping its
       index. With the input ahead, the next line was printed in its place
       and every later line one line early. With the input just in time, the
       trigger underran and each later line was discarded as the owed one, to
       the end of the stripe.
     - serious
     - A malformed line keeps its index as a line of zero doses with the
       framing fault. If its trigger has already underrun, it settles that
       owed line.
     - ``late_lines`` run (both cases)
   * - R2
     - Triggers while a stripe drains (511 lines at the longest delay) each
       underran and left an owed line. The flush only emptied the line
       buffers, so the first 511 lines of the next stripe were discarded.
     - serious
     - A flush also clears the owed count and a partly assembled line.
     - ``late_lines`` run (1,030 underruns, flush, second stripe)
   * - R3
     - With one cycle of encoder jitter (triggers at 0, 8, 15, 24), a
       dropped early trigger left the ring pointer, the warp and the line
       pairing one step behind for the rest of the stripe.
     - serious
     - An early trigger waits for the running slot and loses only its beats.
       Its line, write, pointer and warp step are kept.
     - ``early`` run
   * - R4
     - The narrow outline removes 75 um of width, more than channels sized
       for 60% use can give, and taking it from the spine raises
       utilization to 47.4%.
     - serious
     - The narrow outline was floorplanned first, at 42% with routable
       channels. The base adds the 3% as a hard channel along the east edge.
     - global route of both outlines (floorplan note, section Narrow outline)
   * - R5
     - It was open whether a commit reloads the warp accumulators (every beam
       jumps by the accumulated offset) or not (nothing returns them to their
       start for the next stripe), and whether a loaded slot steps.
     - serious
     - A separate warp load sets offset, rate and curvature at the next slot
       start, and that slot uses the loaded offset unstepped. A commit leaves
       the accumulators running.
     - ``commits`` run
   * - R6
     - ``pt_line_start`` had no defined cycle, nor a rule for dropped lines, so
       the pulse-timing block could fire a line without doses or pair a
       strobe with the wrong line.
     - serious
     - ``pt_line_start`` is a one-cycle pulse with the first beat of each
       delivered line, exactly ``L`` cycles after its trigger, and absent for
       dropped and early lines.
     - every run (checked at each edge), ``overrun`` run for dropped lines

Review of the floorplan change
------------------------------

After the first full pass the plan's floorplan was changed to unturned
SRAMs, and one reviewer read the change against the requirements. The
cases below were worked through it. The last column says which run or
check covers each one and what it gave. The change did not route globally
(run record *Unturned SRAM floorplan of the base outline*), so the flow
still builds the turned arrangement and the first two fixes stand open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Turned, the SRAM's met4 data pins and met3 address pins point across
       their own layer's direction. The routed base kept 808 router
       violations after 11 passes, all but eight within 3 um of such pins,
       and moving the macros onto met3 tracks left 570 after 7 passes.
     - serious
     - No macro is turned: a 3 x 3 grid with the logic in the south-centre
       position and read edges facing channels with rows.
     - global route of the unturned grid, run: it overflowed on 23,295 to
       38,320 edges in four versions, so the detailed-route trial of the
       macro pins was not reached. The router violations themselves came
       from the kit's LEF, whose obstruction covers the empty band beside
       every pin. With that band taken from the GDS the turned macros route
       clean: 0 router violations, 0 deck markers and LVS clean on both
       outlines in release 1.1. The turn stays, so the driver distance of
       F2 stays open
   * - F1
     - The crossbar's multiplexers and the scan flops of the line, beat and
       select registers take about 0.195 mm2 before buffering, 69% of one
       macro position at placement and about 80% after the tree.
     - serious
     - A logic region sized from the unit areas to at most 60% local
       density, with the column channels beside it, or the crossbar split by
       group beside each bank's write edge.
     - placement density and congestion maps of the unturned grid, run: the
       crossbar spread into the column channels and overflowed them; the
       per-group split is not built; open
   * - F2
     - One inverter near an address pin gives 0.045 to 0.049 ns at ss
       behind a buf_8, over the kit's 0.04 ns, and eleven address and
       control pins sit on the long edges in met4.
     - serious
     - Two strong cells at each address pin, within 20 um, with rows facing
       all three edges that carry such pins. A clkinv_16 feeding a clkinv_16
       keeps the address's polarity and gives 0.034 ns into 12 fF at ss,
       against 0.038 ns for a buf_16 into an inv_16.
     - the SRAM pin report (``make sram-pins``) at every corner and
       sign-off's electrical check, run on the release build (see the
       release record)

Review of the read-data register
--------------------------------

Registering the SRAM read word before the nibble multiplexer changes the
pipeline and ``L``, so the change was reviewed against the requirements,
the specification, the interface note and the RTL by a reviewer who had no
part in it. The first beat and beat ``k``, the overrun decision at
``T + L - 1``, early triggers, ``rst_n`` in mid-line, never-written lines,
the write before the next slot's first read, scan and the timing of the new
paths were worked through and found sound. Three faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The change adds 300 scan flops. The floorplan check measured 42.84%
       of the placeable rows (442,225 um2 over 1,032,375 um2) against the
       41.5 to 42.5% target, on both outlines. Widening the spine by the
       13 um needed would take the die to 4.113 mm2, over the 4.10 mm2
       limit.
     - serious
     - The read-channel strips widen from 20 to 28.5 um, inside the same
       channels, which adds about 20,700 um2 of rows beside the read edges.
     - ``make check-floorplan``, run on the base floorplan: 42.05%
       (442,791 um2 over 1,053,115 um2)
   * - R2
     - Nothing held the capture registers at the macro. On a placed copy
       115 of the 256 stood more than 200 um from their ``dout1`` pin, up
       to 983 um, so 32 read nets a macro crossed the channels whose
       budget counts 4 dose nets. The release build of commit 4806bcb
       overflowed global routing on 208 edges at the ends of the west
       read channel for that reason.
     - minor
     - ``flow/read_capture.tcl`` fixes each capture register at the free
       site nearest its pin before global placement, so the multiplexer
       follows them into the channel.
     - global route of the base: no overflow on the placement of commit
       6eb223f (all 256 within 28.5 um of their pins); the release build
       of commit 47eb6d2
   * - R3
     - Text left stale by the change: the model's comment on when beat
       ``k`` is due, the open item on setup, and the README's latency of
       8 cycles.
     - minor
     - Updated with the change, the README and the open items with the
       release build.
     - reading of the three places

Review of the register write strobe
-----------------------------------

The register write strobe no longer waits for the ``rst_n`` pin, only for
the registered core reset, while the acknowledgement still waits for both.
The change was reviewed against the specification's reset table and the
RTL of every consumer of the register file, by cycle-by-cycle cases and a
directed simulation of 96 writes and 24 reads at the edge that first
samples ``rst_n`` low, compared edge by edge with the earlier RTL. The ports
and every register matched from the next edge on. No fault was shown. Two
findings were listed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The bench had no case in which a captured request meets the first
       edge that samples ``rst_n`` low: over all runs ``captured`` was 0 at
       each of the 18 such edges, and the model accepted either value for a
       write across a core reset.
     - minor
     - The port reset run sweeps the reset start one edge at a time across
       the serving edge of three writes, and the model expects the exact
       result.
     - bench, ``port_reset`` run; it fails on a design whose
       acknowledgement ignores the pin
   * - W2
     - The core reset term of the strobe is redundant for function, since
       every edge that it blocks resets all consumers. A mutant that drops it
       survives the bench.
     - note
     - None. The term keeps the strobe low while the core is in reset, and
       costs no setup, since it comes from a register.
     - sign-off's mutant run (the term was not drawn in the runs of this
       change)
