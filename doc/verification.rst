Zokor-BSS verification
======================

Zokor-BSS is verified at its ports by one self-checking testbench,
``zokor_bss_tb``, against a reference model. Both were written from the
interface specification (*Zokor-BSS interface*) alone. The bench instantiates
the design once as ``dut``, with no parameter override, and reads nothing
inside it.

Reference model
---------------

The model is the class ``zokor_bss_model`` in ``model/zokor_bss_model.sv``.
The bench hands it the value of every input and output at every rising edge
of ``core_clk``, and every register request with its acknowledge. It keeps
the following state:

- the stripe framing, with malformed lines as zero lines that keep their
  index, the lines held, the owed count and the flush
- the slots, with early triggers deferred, up to three waiting and any
  further one lost
- the shadow and active selects, delays and warp coefficients, with commits
  and warp loads applied at the slot start and the warp stepped otherwise
- the ring of 512 lines in each bank, written through the crossbar with the
  selects of the writing slot, and the never-written rule after a reset
- the total delay ``DELAY[b] + floor(offset / 4096)``, its clamp, and the
  dose and phase of every beam
- the one-line beat buffer and the rule that drops a line whole
- the fault events and the registers

From this the model judges each output in every cycle where the
specification defines it:

- ``beat_tvalid`` and ``pt_line_start`` at every edge. A delivered line's first
  beat is expected at exactly ``T + L`` (``L = 9``). Beat ``k`` is expected from
  ``T + L + k``, or from the edge after beat ``k - 1`` is transferred if that
  is later, and must be held until it is transferred. Dropped and early
  lines give nothing.
- ``beat_tdata`` whenever ``beat_tvalid`` is high, and ``beat_tlast`` at every
  edge. While no beat is offered it must keep the value of the last beat, and
  after a reset it must be 0 until the first beat. In a reset it changes to 0
  at the second edge that samples ``rst_n`` low, so it is judged from the edge
  after that, or from ``R + 1`` after a reset of one edge.
- Each ``pt_fault`` bit against the windows of its events. Every pulse must
  belong to an event, and every event needs a pulse in its window. A slot
  that clamps may pulse once for each beam that clamped.
- ``stripe_tready`` low through a reset and at ``R`` and ``R + 1``, high from
  ``R + 2`` while at most one line is in the input, and high whenever at most
  one line has been in the input for six edges. Lines taken by a trigger
  whose slot has not started still count, because the design may keep them
  in its buffers. In the workload run it must be high throughout.
- ``reg_ack`` and ``reg_rdata`` at every ``reg_clk`` edge: the four-phase order,
  read data 0 while ``reg_ack`` is low and stable while it is high, and the
  value read.

A register that can change while it is read (``CONTROL``, ``FAULT``,
``TRIGGER_COUNT``, ``STATUS`` and ``WARP_NOW``) may read as any value it held
from four edges before the request to its acknowledge, because the serving
edge cannot be placed from the port. The bench reads these registers again
while traffic is stopped, where the value must be exact.

A write that is still in flight at a slot start may or may not have been
served before that edge. When the two orders give different beats, the model
keeps both until the slot's beats show which one the design took. This is how
the register run tests writes that meet a commit or a warp load. A ``FAULT``
write of 1 that meets a pulse of the same bit leaves that bit open until the
next read.

A write that a core reset meets at or before its serving edge must be
acknowledged after the reset and written once then. A write served before
the reset is undone by it. The serving edge cannot be placed from the port,
so the port reset run places it by moving a ``COMMIT`` against a slot start,
and expects each later request raised at the same clock phase to be served
the same number of edges after it is raised. Where the edge is not placed, a
write acknowledged while the core is still in reset was served before it,
and one acknowledged later may have landed on either side, so the next read
may return either value. A write cut by ``reg_rst_n`` is treated in the same
way.

Bench
-----

The bench drives ``core_clk`` at ``+period_ns`` (13.333 ns by default) and
``reg_clk`` at 40 ns, offset by 5 ns so that no two edges meet. Inputs are
driven and outputs sampled at the falling edge before the rising edge that
uses them. Data inputs carry random values while their valid is low.

Every run holds both resets for the first 40 core cycles, reads ``ID`` to
learn ``XBAR_REACH``, and then runs its sequence. No output is judged before
a reset has been sampled for two edges, so that gate-level runs may start
from any state. The model never expects data from a bank line that has not
been written since the reset. A watchdog ends a run after 1.5 ms of
simulated time. The last line is ``BENCH PASS`` or ``BENCH FAIL``, and every
run with triggers prints ``FIGURE trigger_latency`` (the worst of the run).

A ``COMMIT`` or ``WARP_LOAD`` is written only while no trigger can arrive
before ``reg_ack``, so that the slot that applies it is known. The register
run and the placing of the serving edge in the port reset run are the
exceptions. A ``FLUSH`` is written only while the stripe and the triggers are
stopped.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - run
     - checks
     - covers
   * - ``workload``
     - 320 lines at full rate, a trigger every eight cycles four cycles after
       its line ends, ``beat_tready`` high, random selects, delays of 8 to 250
       lines and a warp on every group. Prints ``FIGURE cycles_per_line`` (first beat to last, per line),
       which must be 8, and ``FIGURE trigger_latency``. It gives the activity
       for power.
     - the throughput and latency targets
   * - ``stalls``
     - 360 lines with 25% gaps on ``stripe_tvalid``, ``beat_tready`` low 15% of
       the time and in bursts of 6 to 20 cycles, triggers 10 to 16 cycles
       apart, and a commit halfway.
     - O1, O2
   * - ``registers``
     - Reset values of every register, read after write, widths, unmapped and
       read-only addresses, W1S and W1C, ``STATUS`` counts, every fault bit,
       a repeated ``COMMIT``, writes that meet a commit or a warp load at shifting
       offsets, ``CONTROL`` read while a slot start clears ``COMMIT``, reads while
       values change, and the wrap of the offset.
     - O6
   * - ``commits``
     - A full set of selects and delays, partial updates after it, warp loads
       in mid-stream, and a commit that must leave the warp running.
     - O3, O4
   * - ``overrun``
     - ``beat_tready`` stalls of 1, 3 and 8 cycles at four places in a line, at
       trigger spacings of 8 and 12 cycles.
     - O1, O2
   * - ``late_lines``
     - A line that ends at its trigger and one that ends three edges later,
       lines with ``tlast`` on beat 7 and on beat 9 both running ahead and just
       in time, a drain of 1,030 underruns before a flush and a second stripe,
       and a flush that cuts a line.
     - L2, L3
   * - ``core_reset``
     - ``rst_n`` on beat 3 of a line with ``stripe_tvalid`` held high and a line
       leaving, register requests across the reset and raised in it, triggers
       during the reset, then full lines. Resets of five edges and of one edge
       while ``beat_tlast`` holds the last beat of a line, and a reset of one
       edge in mid-line, each with a request in the first cycle after it.
     - O5, L3, L4 (b)
   * - ``port_reset``
     - ``reg_rst_n`` at each point of a read or a write, after the acknowledge
       and in the return phase, each followed by a request at once, with the
       core running throughout. Then ``rst_n`` inside a write, and while a
       served write or ``COMMIT`` returns to zero. Last, ``rst_n`` starts one
       edge later each time, from four edges before the serving edge of a
       write to three after it, with resets of 16 and 2 edges, for a
       ``SELECT`` write, a ``CONTROL`` write and a ``FAULT`` write-1-to-clear.
       Each write must be acknowledged once and read back exactly.
     - L4 (a), L4 (c)
   * - ``extremes``
     - 530 lines with delays of 1 and 511 lines, negative offsets, rate and
       curvature over the whole run, and clamps at both ends that come and go.
     - L7
   * - ``early``
     - A trigger before any line after reset, one cycle of jitter (triggers
       at 0, 8, 15 and 24 of every 32 cycles), three triggers waiting and two
       lost, and a trigger held high for five cycles.
     - L7

Not covered
-----------

- ``scan_out`` is not judged. The same runs are used on the netlist after
  scan insertion, where it has no defined value in functional mode, and the
  bench cannot tell the two apart. Before insertion it is a constant 0 in
  the RTL.
- ``beat_tdata`` while ``beat_tvalid`` is low, and ``reg_rdata`` while a write
  is acknowledged, are not defined and not judged.
- A ``FLUSH`` that meets a trigger is not driven, because its serving edge
  cannot be placed from the port and it changes which lines later triggers
  take.
- The owed count is taken past 1,024 but not to its saturation at 65,535.
- The ``rst_n`` sweep of the port reset run rests on a fixed serving latency
  for requests raised at one clock phase, which the specification does not
  state. A design that meets the specification with a latency that varies
  would fail it.
- Outside the ``rst_n`` sweep of the port reset run, a request replayed after
  a core reset that falls between its service and its ``reg_ack`` cannot be
  told from one served after the reset. There it is caught only where the
  core half still sees the request once ``reg_ack`` is high.

Surviving mutants
-----------------

The mutant check leaves three mutants that no test at the ports can see.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - reason
   * - 3
     - ``!write_enable`` inverted at the memory of bank 1
     - The memory writes the held word at the held address in every cycle but
       the intended one, so each line lands one edge late and is otherwise
       written again unchanged, and no line is read until six edges later.
   * - 102
     - ``!flush`` inverted in ``open_next`` of ``stripe_in``
     - It changes ``stripe_tready`` only while both line buffers hold complete
       lines and a third line is open, which two buffers never allow, so no
       placement of a flush shows it.
   * - 104
     - ``write_load`` stuck at 1 in ``line_seq``
     - The only extra write that meets a live word puts the previous line at
       the address of slot ``n + 1`` in the cycle in which slot ``n`` reads
       line ``n - 511`` there, and the memory model returns the stored word
       for a read and a write of one address in the same cycle.

Checks on the netlists
----------------------

Two simulations of the project's own, in Icarus Verilog with the kit's cell
and SRAM models, run on the netlists (``checks/``, ``make checks-ci`` and
``make checks-final``). Each is seen to fail once on a bad input.

- Four-state simulation (``checks/xprop``): the block starts with every
  flop and memory word unknown, both resets are applied, and a short
  workload runs. After reset no control output (``stripe_tready``,
  ``beat_tvalid``, ``beat_tlast``, ``pt_line_start``, ``pt_fault``,
  ``reg_ack``, ``scan_out``) may be unknown, nor ``beat_tdata`` in a valid
  beat or ``reg_rdata`` on an acknowledged read. It runs on the RTL and the
  synthesized netlist in CI, and on the final netlist in ``make signoff``.
  The bad input is the synthesized netlist in which the flop behind
  ``beat_tvalid`` takes its own output as data, so that the reset no longer
  clears it, and the check then fails on ``beat_tvalid``.
- Scan-shift simulation (``checks/scan_shift``): with ``scan_en`` high, a
  pattern of 256 bits is shifted through each of the eight chains of the
  final netlist and compared at ``scan_out``. The bad input is the final
  netlist with chain 3 cut, and the check then fails on chain 3.

On the final netlist of the second release run (record *Second release
build of the base outline*), as on that of the first, the four-state
simulation judged 508 ``core_clk`` and 169 ``reg_clk`` cycles with every
control output known, and the scan-shift simulation found 0 of 256 bits
wrong on each chain (948, 948, 948, 947, 947, 947, 947 and 83 flops). The
scan-shift check failed on its bad input in that run, and the four-state
check on its own in CI (clean checkout of commit b2b5a5e).
