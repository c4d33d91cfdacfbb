Zokor-BSS interface
===================

Zokor-BSS is the shot scheduler of one optical head. It takes stripe data as
32-bit AXI4-Stream lines, stores each line in eight delay banks and, for every
encoder line trigger, sends the delayed doses of all 64 beams with their
firing phases as eight 64-bit beats. This note gives what is seen at the
ports and registers, fully enough to verify the block from it.

Every number that verification needs is given here once. The plan
(*Zokor-BSS specification*) derives the pipeline, floorplan and budgets.

Conventions
-----------

- Edges are rising edges of ``core_clk`` unless ``reg_clk`` is named.
- A signal is *sampled* at an edge when its value just before that edge is
  the one used. A register output *changes at* an edge and is seen from the
  next edge on.
- A transfer on a valid/ready port takes place at an edge that samples both
  valid and ready high.
- ``T`` is the edge at which ``line_trig`` is sampled high.
- The fixed trigger-to-beat latency is ``L = 9`` core cycles. The first beat
  of a delivered line is sampled valid for the first time at edge ``T + L``.

Ports
-----

Every port is registered at its pin except ``beat_tready`` and the clocks.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 75 MHz (13.333 ns)
   * - ``reg_clk``
     - in
     - 1
     -
     - register-port clock, any frequency up to 25 MHz (40 ns), at any phase
       to ``core_clk``
   * - ``rst_n``
     - in
     - 1
     - core_clk
     - core reset, active low, synchronous
   * - ``reg_rst_n``
     - in
     - 1
     - reg_clk
     - register-port reset, active low, synchronous
   * - ``line_trig``
     - in
     - 1
     - core_clk
     - encoder line trigger, one cycle high per line
   * - ``stripe_tdata``
     - in
     - 32
     - core_clk
     - stripe beat, eight columns of 4-bit dose
   * - ``stripe_tvalid``
     - in
     - 1
     - core_clk
     - stripe beat valid
   * - ``stripe_tlast``
     - in
     - 1
     - core_clk
     - last beat of a stripe line
   * - ``stripe_tready``
     - out
     - 1
     - core_clk
     - stripe beat ready
   * - ``beat_tdata``
     - out
     - 64
     - core_clk
     - eight dose-and-phase bytes
   * - ``beat_tvalid``
     - out
     - 1
     - core_clk
     - beat valid
   * - ``beat_tlast``
     - out
     - 1
     - core_clk
     - last beat (beat 7) of a line
   * - ``beat_tready``
     - in
     - 1
     - core_clk
     - beat ready, used in the same cycle
   * - ``pt_line_start``
     - out
     - 1
     - core_clk
     - one-cycle strobe with the first beat of each delivered line
   * - ``pt_fault``
     - out
     - 5
     - core_clk
     - fault pulses (see Faults)
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - register request, four-phase
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - reg_clk
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - register acknowledge, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - both
     - scan chain outputs

Pins are placed as follows. South, west to east: ``stripe_tdata[0]`` to
``[31]``, ``stripe_tvalid``, ``stripe_tlast``, ``stripe_tready``,
``beat_tdata[0]`` to ``[63]``, ``beat_tvalid``, ``beat_tlast``,
``beat_tready``. West: clocks, resets, scan, the register port and
``line_trig``. East: ``pt_line_start`` and ``pt_fault``. The north edge has no
pins.

Stripe input
------------

A stripe line is 256 bits sent as eight beats in column order. Column ``c``
(0 to 63) is ``stripe_tdata[4*(c%8)+3 : 4*(c%8)]`` of beat ``c/8``. The last
beat of a line carries ``stripe_tlast``.

- A line is *well formed* when ``stripe_tlast`` comes on exactly its eighth
  beat. Beats are counted from the previous ``stripe_tlast``, a reset or a
  flush.
- Any other group of beats that ends with ``stripe_tlast`` is a *malformed*
  line. Its data are dropped, the framing fault is raised, and it still takes
  one line index, as a line of zero doses. So later lines keep their
  positions.
- ``stripe_tready`` comes from a register. The block holds up to two complete
  lines ahead of their triggers. While both line buffers are in use and the
  next beat would start a new line, ``stripe_tready`` is low, until a trigger
  takes a line. Otherwise it is high out of reset, except that it is sampled
  low at the one edge after the transfer of the last beat of a line that is
  discarded as owed while another line is held or reserved.
- The input can accept one beat every cycle indefinitely when triggers come
  every eight cycles.

Lines and triggers
------------------

Lines and triggers are paired by index. After a reset or a flush, the first
trigger takes the first line that ends (well formed or not), the second
trigger the second line, and so on.

- A line is *ready* for its trigger if its last beat was transferred at an
  edge before ``T`` (at ``T - 1`` or earlier).
- If the line is not ready, the trigger writes a line of zero doses in its
  place and raises the underrun fault. The block then owes one line: when
  that line ends later, it is discarded (and a malformed one raises its
  framing fault too). The count of owed lines is 16 bits and saturates.
- Triggers keep running while no line arrives, for example while the last
  lines of a stripe drain out of the delay banks. Each raises underrun and
  adds to the owed count. A flush clears the count.

Slots and early triggers
------------------------

Each trigger starts a *slot* of eight cycles, which begins at edge
``S = T + 1``. In its slot the trigger takes its line, steps the warp
accumulators, applies a pending commit or warp load, writes one line into
every delay bank and reads one delayed line for each beam.

- A trigger is *early* when its slot cannot start at ``T + 1``, because a
  slot started less than eight edges before ``T + 1`` or earlier triggers are
  still waiting. It raises the early-trigger fault, and its slot starts as
  soon as the slots ahead of it have run, each eight edges after the one
  before.
- An early trigger loses only its beats. Its line, its write into the banks,
  the ring pointer and the warp step are kept, so later lines stay in place.
  Up to three early triggers can wait. A trigger that finds three still
  waiting, after any slot that starts at its own edge ``T + 1`` has left the
  queue, is lost (it takes no line and starts no slot) and raises the
  early-trigger fault.
- Readiness is judged for every trigger at its own edge ``T``, early or not.
  A ready line is then reserved for that trigger until its slot starts, and
  the underrun of a trigger whose line is not ready is raised at its slot
  start. Lines held for waiting triggers count as held for the input, so
  ``stripe_tready`` can stay low until those slots have started.
- A deferred slot reads as any other slot, so it can raise the clamp fault.
- ``line_trig`` is sampled every cycle. A trigger held high for several
  cycles counts once per cycle, each one early.

Beams, groups and the crossbar
------------------------------

There are 64 beams (slots) in eight groups. Beam ``b`` is beam ``k = b%8`` of
group ``g = b/8``. Group ``g`` has its own delay bank.

- Beam ``b`` takes one column of the stripe line:
  ``column = (b + SELECT[b] - XBAR_REACH/2) mod 64``. ``SELECT[b]`` ranges
  from 0 to ``XBAR_REACH - 1``, so the window holds ``XBAR_REACH`` columns
  around column ``b``. The reset value ``XBAR_REACH/2`` gives column ``b``.
- ``XBAR_REACH`` is 32 or 64. It sets the width of ``SELECT`` and is read back
  in ``ID``.

Delays, warp and phase
----------------------

Each beam has a delay ``DELAY[b]`` in 1/16 line (13 bits, 0 to 8191). Each
group has a second-order warp: an offset, a rate and a curvature, all signed
32-bit numbers in units of 2^-16 line, with two's-complement wrap.

- At every slot start, unless a warp load is applied, each group steps:
  the offset becomes offset + rate, then the rate becomes rate + curvature.
  The slot uses the stepped offset.
- A warp load, applied at a slot start, sets offset, rate and curvature to
  the values of ``WARP_OFFSET``, ``WARP_RATE`` and ``WARP_CURVATURE``. That slot
  uses the loaded offset, unstepped. The next slot starts stepping from it.
- The total delay of beam ``b`` in a slot, in 1/16 line, is
  ``t = DELAY[b] + floor(offset / 4096)``, with the active delay and its
  group's offset. It is clamped to 16 to 8191 (1 line to 511 15/16 lines),
  and a clamp raises the clamp fault.
- The integer part ``d = t / 16`` (1 to 511) is the beam's delay in lines,
  and the fraction ``t % 16`` is its firing phase.

Delay banks and reads
---------------------

Slots are numbered ``n = 0, 1, 2, ...`` from the last reset. Slot ``n`` writes
its line (or zeros) to ring address ``n mod 512`` in every bank, and beam
``b`` fires line ``n - d`` of its own column.

- The dose of beam ``b`` in slot ``n`` is column ``column(b)`` of the line
  written by slot ``n - d``, taken with the selects that were active in slot
  ``n - d``.
- If ``n - d`` is negative, the line was never written since reset and the
  dose is 0.
- The phase is reported whether or not the line was written.

Beats
-----

Slot ``n`` of a delivered line produces eight beats. Beat ``k`` (0 to 7)
carries beam ``k`` of every group: byte ``g`` of ``beat_tdata``
(``beat_tdata[8*g+7 : 8*g]``) is ``{dose, phase}`` of beam ``8*g + k``, with the
dose in the upper nibble. ``beat_tlast`` is high on beat 7.

- The first beat of a delivered line is sampled valid for the first time
  at edge ``T + L``. At that edge ``pt_line_start`` is sampled high, for
  exactly one cycle. Beat ``k`` is sampled valid from edge ``T + L + k``, or
  from the edge after beat ``k - 1`` is transferred if that is later, until
  it is transferred. Without stalls, beat ``k`` is transferred at
  ``T + L + k``.
- ``beat_tdata`` is undefined while ``beat_tvalid`` is low. ``beat_tlast`` keeps
  the value of the last beat, and is 0 after a reset until the first beat.
- Beats follow the AXI4-Stream rules. A valid beat is held until it is
  transferred, and the block never withdraws it.
- The block buffers one whole line. A line is delivered whole or not at
  all: if any beat of the previous line has not been transferred by edge
  ``T + L - 1`` (the edge at which the new first beat is loaded), the new
  line is dropped whole and the overrun fault is raised. A dropped line gives
  no beats and no ``pt_line_start``.
- Lines of early triggers give no beats, no ``pt_line_start`` and no overrun.

At full rate (triggers every eight cycles, ``beat_tready`` high) a line leaves
every eight cycles, which is 64 doses per 8 cycles or 600 Mdot/s at 75 MHz.

Faults
------

Each fault has a bit in ``pt_fault`` and in the sticky ``FAULT`` register.

.. list-table::
   :header-rows: 1

   * - bit
     - fault
     - raised by
     - ``pt_fault`` high within
   * - 0
     - underrun
     - a trigger whose line is not ready
     - edges ``S + 1`` to ``S + L``
   * - 1
     - overrun
     - a line dropped because the previous one had not left
     - edges ``T + L`` to ``T + L + 1``
   * - 2
     - early trigger
     - a trigger that arrives during a slot, or is lost
     - edges ``T + 1`` to ``T + L``
   * - 3
     - delay clamp
     - a beam whose total delay was clamped
     - edges ``S + 1`` to ``S + L + 2``
   * - 4
     - framing
     - a malformed stripe line
     - 1 to 4 edges after the transfer of its ``stripe_tlast``

A ``pt_fault`` bit is high for one cycle for each event. Events in
consecutive cycles may give one longer pulse. In a slot, the clamp bit is
high for one cycle for each ``k`` (0 to 7) at which beam ``k`` of one or more
groups is clamped. The ``FAULT`` bit is set in the
same cycle as the pulse and stays set until written with 1.

Registers
---------

The register port uses word addresses. An unmapped address reads 0 and
ignores writes. Every register is reset by ``rst_n``. Selects, delays and warp
coefficients are shadow registers: writing them changes nothing in the
datapath until a commit or a warp load applies them at a slot start.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x000
     - ``ID``
     - RO
     - 0x5A4B0140 for ``XBAR_REACH`` 64, 0x5A4B0120 for 32
     - block identifier, with ``XBAR_REACH`` in bits 7:0
   * - 0x001
     - ``CONTROL``
     - W1S
     - 0
     - bit 0 ``COMMIT``, bit 1 ``WARP_LOAD``, bit 2 ``FLUSH``
   * - 0x002
     - ``FAULT``
     - W1C
     - 0
     - sticky faults, bits 4:0 as in Faults
   * - 0x003
     - ``TRIGGER_COUNT``
     - RO
     - 0
     - triggers sampled since reset, early and lost ones included, 32-bit wrap
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bits 1:0 lines held for triggers to come (not those reserved by
       waiting triggers), bits 31:16 owed lines
   * - 0x100 + b
     - ``SELECT[b]``
     - RW
     - ``XBAR_REACH/2``
     - column select of beam ``b`` (0 to 63), ``log2(XBAR_REACH)`` bits
   * - 0x200 + b
     - ``DELAY[b]``
     - RW
     - 16
     - delay of beam ``b`` in 1/16 line, 13 bits
   * - 0x300 + g
     - ``WARP_OFFSET[g]``
     - RW
     - 0
     - offset to load for group ``g`` (0 to 7)
   * - 0x308 + g
     - ``WARP_RATE[g]``
     - RW
     - 0
     - rate to load
   * - 0x310 + g
     - ``WARP_CURVATURE[g]``
     - RW
     - 0
     - curvature to load
   * - 0x318 + g
     - ``WARP_NOW[g]``
     - RO
     - 0
     - the group's running offset

Unused bits read 0 and ignore writes.

- ``CONTROL``: writing 1 to ``COMMIT`` makes a commit pending, and writing 1 to
  ``WARP_LOAD`` makes a warp load pending. Reading ``CONTROL`` returns the two
  pending bits in bits 1:0. Writing 1 to ``FLUSH`` acts at once and reads back
  0.
- A commit, at the next slot start, copies every ``SELECT`` and ``DELAY`` into
  the datapath's active copy and clears the pending bit. The shadow keeps its
  value, so a later commit after a partial update still applies the whole
  set.
- New selects apply to the line written in the commit's slot and to every
  later one. Beam ``b`` therefore shows them ``d`` lines later. New delays
  apply to the reads of the commit's slot on.
- A warp load, at the next slot start, loads the group's offset, rate and
  curvature as described above and clears its pending bit. A commit does not
  touch the warp, and a warp load does not touch selects or delays.
- A flush empties the held lines, discards a partly assembled line and
  clears the owed count. Beats of a line that arrive after a flush count from
  zero, so the rest of a line cut by a flush ends as a malformed line.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``:

1. The master sets ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises
   ``reg_req``. They must stay stable until ``reg_ack`` is high.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid from the edge that raises ``reg_ack`` until the edge
   that lowers it.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack``. The master may raise ``reg_req`` again at
   the next edge.

With ``reg_clk`` at 25 MHz and ``core_clk`` at 75 MHz, a request takes 5 to 7
``reg_clk`` cycles from the edge that samples ``reg_req`` high to the first
edge that samples ``reg_ack`` high. A request raised in the first cycle after
``reg_rst_n`` ends can take 8. A request that meets ``rst_n`` takes longer by
at most the time that ``rst_n`` is low plus one core cycle, rounded up to
whole ``reg_clk`` cycles. ``reg_ack`` is sampled low 2 to 3 ``reg_clk`` cycles
after the edge that samples ``reg_req`` low. ``reg_rdata`` is 0 whenever
``reg_ack`` is low, and it is 0 with the acknowledge of a write.

Requests that meet
------------------

The port carries one request at a time, so two register accesses never
meet. An access does meet the datapath, which has the following outcomes.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a write to ``SELECT``, ``DELAY`` or a ``WARP_*`` register served at the
       edge of a slot start that applies a commit or warp load
     - the slot takes the value from before the write, the shadow keeps the
       new one
   * - ``COMMIT`` or ``WARP_LOAD`` written at the edge of a slot start
     - pending for the next slot start
   * - ``COMMIT`` written while a commit is already pending
     - one commit
   * - a read of ``WARP_NOW``, ``TRIGGER_COUNT``, ``STATUS``, ``FAULT`` or
       ``CONTROL`` while it changes
     - either the value before or after the change. The serving edge cannot
       be placed from the port, so the order is free
   * - a write of 1 to a ``FAULT`` bit in the cycle that raises it
     - the bit stays set
   * - a flush at the edge ``T`` of a trigger
     - the flush acts first, so the trigger finds no line and underruns. One
       line is owed after the flush
   * - a flush at the slot start ``S`` at which a trigger takes a line
     - the trigger takes its line first (its reserved one if it was early),
       then the flush clears the rest
   * - a flush at the slot start ``S`` at which a trigger underruns
     - the owed count is 0 afterwards
   * - a flush while early triggers wait with reserved lines
     - the reserved lines stay with their triggers
   * - a stripe transfer at the edge at which a flush acts
     - the beat is discarded with the partial line, and it ends no line
   * - a line that ends at edge ``T``
     - not ready for that trigger, so underrun. The line is then discarded
       as the owed one
   * - a stripe transfer at the first edge that samples ``rst_n`` low
     - the beat is accepted on the bus and discarded with the partial line
   * - a beat transfer at the first edge that samples ``rst_n`` low
     - the beat is delivered. No beat is offered after that edge

Resets
------

Both resets are active low and synchronous to their own clocks.
``rst_n`` resets the core: stripe input, line pairing, ring pointer, lines
written, warp, active and shadow registers, faults and the beat buffer. The
delay banks keep their contents, but no line counts as written after a reset.
``reg_rst_n`` resets the register port, including the core half of its
crossing.

.. list-table::
   :header-rows: 1

   * - event
     - ports
   * - first edge that samples ``rst_n`` low
     - ``stripe_tready``, ``beat_tvalid``, ``pt_line_start`` and ``pt_fault`` are
       low from that edge on
   * - ``rst_n`` low
     - no stripe or beat transfer. ``beat_tlast`` is 0 from the second edge
       that samples ``rst_n`` low. ``line_trig`` is ignored. A register request
       waits. The register port does not reset
   * - first edge ``R`` that samples ``rst_n`` high
     - outputs stay low. ``stripe_tready`` is sampled low at ``R`` and
       ``R + 1``, and high from ``R + 2`` on
   * - first edge that samples ``reg_rst_n`` low
     - ``reg_ack`` and ``reg_rdata`` are low from that edge on
   * - ``reg_rst_n`` low
     - ``reg_req`` is ignored. The core runs on

- A request that ``rst_n`` meets is served after ``rst_n`` ends, exactly once.
  A request already served is never repeated.
- A request that ``reg_rst_n`` cuts is either performed whole or not at all.
  After ``reg_rst_n`` the port waits until the core half has returned to idle
  before it starts the next request, so a request raised in the first cycle
  after the reset is served correctly. A request still raised when
  ``reg_rst_n`` ends is a new request and is served, so a write that the
  reset cut after it was performed is performed a second time.
- ``rst_n`` alone does not change a register request in flight, and
  ``reg_rst_n`` alone does not change the core's registers or datapath.

Scan
----

``scan_en`` selects shift in all scan flip-flops and enables every clock
gate. There are eight chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6
hold the core domain, and chain 7 holds the register-port domain. In
functional mode ``scan_en`` must be 0, ``scan_in`` is ignored, and ``scan_out``
shows the last flip-flop of its chain, which has no defined value there.
Before scan insertion ``scan_out`` is 0.
