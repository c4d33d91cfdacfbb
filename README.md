# Zokor-BSS

Zokor-BSS is the multi-beam shot scheduler of one optical head in a laser
direct-imaging writer for fan-out packaging. It takes stripe data as 32-bit
AXI4-Stream lines, writes each line into eight delay banks (one 512x32 SRAM
for every group of eight beams), and on each encoder line trigger sends the
delayed doses of all 64 beams, with their firing phases, as eight 64-bit
beats. It is one flat block on sky130hd at 75 MHz with about 30,000 cells and
eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![routed base outline](doc/images/routed_base.png)

The picture shows the routed base outline of release 1.2 (`make
layout-image`, fill cells hidden): two rows of four turned SRAMs, two columns
on each side of the logic spine, with the stream pins under the spine on the
south edge. The unturned 3 x 3 arrangement that was tried in place of the
turned one is shown placed and globally routed in
`doc/images/unturned_placement.png` and `doc/images/unturned_congestion.png`.

## Status

**Release 1.2 is the last complete build; releases 1.3 and 1.4 are not
signed off.** Release 1.4 (`make signoff THREADS=15` from an empty `build/`,
commit 866b6d6, record *Release 1.4 build*) put the ECO's antenna rounds
back on `repair_antennas`. Its narrow outline stopped at global routing with
the same 165 overflows as release 1.3, and its base was still in the ECO's
second antenna round when the records were written, because each round
reroutes the whole block in about an hour. Neither outline of releases 1.3
or 1.4 has a final database or a sign-off, so the figures below are those of
release 1.2 (commit 57a4c0a, record *Release 1.2 build of both outlines*),
which gave `SIGNOFF FAIL` on both outlines.

Changes since release 1.2, not yet measured by a finished sign-off:

- RTL (commit 5124d05): the register write strobe no longer takes the
  `rst_n` pin, which reached the clock-gate enables of the register file
  too late (release 1.2: -0.291 ns at ss). The bench sweeps a reset across
  the serving edge of a write (commit 5d8c3aa).
- The tree leaves in place clock buffers whose nets feed other clock
  buffers, and moves the tree builder's dummy loads with their driver.
- The ECO runs `check_placement` before the fill cells. Release 1.3's fill
  step failed because `filler_placement` reused the detailed placer's old
  cell list and put fill cells over the ECO's 1,956 diodes. Its antenna
  rounds use `repair_antennas` again with a 30% margin, since the scripted
  diodes of release 1.3 left 92 nets. Both forms are too slow or too weak,
  and the antenna repair is the first item to rework.
- Placement (commit 68a16a2): soft blockages keep global placement out of
  the read-channel strip ends, which the register port had filled, so its
  nets no longer pass the west upper channel's mouths twice. In a trial
  through the tree both outlines routed globally without overflow (narrow:
  270 on the same placement without it), with setup after the tree 0.1 to
  0.3 ns worse (record *Strip ends held free at global placement, trial of
  both outlines*). No release build has this change yet.
- CI (`.ci/run`) passed on a clean checkout of commit f2a4bae.

Release 1.2, for reference:

- Port skew now passes on both outlines (0.480 ns base, 0.492 ns narrow,
  against 0.941 ns and 1.000 ns in release 1.1). The tree cuts only leaf
  nets, moves far clock buffers to their sinks and delays early
  port-register leaves (record *Clock tree balance on the release 1.1
  placement*).
- Clock slew at tt got worse (464 ps, 162 pins on the base): a moved trunk
  net that also drives registers, dummy loads of the tree builder left in
  the spine, and SRAM clock nets in row-free channels that carry antenna
  diodes.
- The ECO's last antenna round left the detailed router unconverged (20
  violations base, 47 narrow), which gave 1 router and 1 deck marker on the
  base, and 40 router markers, 8 deck markers and 3 LVS shorts on the
  narrow outline. The ECO now routes again while violations are left
  (commit 7c32f3a). Run by hand on copies of both release 1.2 ECO
  databases, that gave routing, the deck and LVS passing on both outlines;
  no full build of that commit has run yet.
- Setup: -0.291 ns on the base (`rst_n` into clock-gate enables near the
  root), -0.043 ns on the narrow outline. Hold -0.045 and -0.083 ns at ff on
  scan inputs.
- Antenna 34 and 33 nets, after three repair rounds on the routed wires,
  each of which reroutes the whole block.
- The SRAMs are still turned, so their address drivers stand up to 439 um
  from the pins (`sram_pin_slew`).
- The narrow outline re-stitches its chains by location, so the frozen
  logic item fails on its scan inputs. Its pin check against the base
  passes.
- `signoff run --release` was not run on release 1.2.

| item | state | figures from |
|---|---|---|
| specification, interface, design review | done; floorplan-change and read-register reviews added | `doc/` |
| integration notes | written; figures of release 1.2 | `doc/integration.rst` |
| RTL, reference model, testbench | done, `XBAR_REACH` 64, read word registered at the SRAM (commit 8990d20), write strobe without the `rst_n` pin (commit 5124d05) | CI run of commit f2a4bae |
| bench, coverage, mutants, gate-level simulation, equivalence | pass | release 1.2 |
| constraints for `func` and `shift` | sdc, constrained and exceptions pass | release 1.2 |
| floorplan, power grid, placement | turned arrangement; placement, macros, grid and IR pass; strip ends soft-blocked for global placement (commit 68a16a2, global route of both outlines without overflow in a trial) | release 1.2, record *Strip ends held free at global placement, trial of both outlines* |
| unturned 3 x 3 floorplan | tried; global route overflows (23,295 to 38,320 edges); scripts kept in commit 8c779e9 | record *Unturned SRAM floorplan of the base outline* |
| scan chains stitched by placement | 7 chains of 990 to 991 flops on `core_clk`, one of 83 on `reg_clk`; shift simulation on both final netlists passes | release 1.2 |
| clock tree | gate branches balanced, long leaf nets cut, far buffers moved to their sinks, early port leaves delayed; port skew passes, clock slew open | release 1.2 |
| global routing | no overflow | release 1.2 |
| ECO stage | two repair rounds, a full reroute, up to three `repair_antennas` rounds and router clean-up routes, in `make route` ahead of the fill cells; release 1.4 was still in its second antenna round when recorded | release 1.2, release 1.4 |
| detailed routing, GDS, deck, LVS | clean on both outlines in release 1.1; 1 router and 1 deck marker (base), 40, 8 and 3 LVS shorts (narrow) in release 1.2 | release 1.1, release 1.2 |
| hand-off views | written for both outlines | release 1.2 |
| `make ci` from a clean checkout | passes | commit 08ccb73's CI files |
| RTL freeze | declared at commit 3cae777; changed at 8990d20 and 5124d05 with their reasons | below |

The block is one flat level, so there is no hierarchy to time flat: sign-off
times the whole block at once.

**RTL freeze.** The RTL was frozen at commit 3cae777. Commit 8990d20 changed
it for a reason from sign-off: release 1.0 missed setup by 0.556 ns at ss on
SRAM `dout1` to `bank.dose`, since the kit's Liberty launches the read on the
falling edge and the nibble multiplexer stood in the spine. The read word is
now registered beside the macro and the nibble selected a cycle later, with
the specification, interface note and model changed with it and every bench
check kept.
Commit 5124d05 changed it again for a reason from sign-off: release 1.2
missed setup by 0.291 ns at ss from `rst_n` to the register file's
clock-gate enables. The register write strobe now waits only for the
registered core reset. The ports behave as the specification states, the
design review has a section on the change, and the bench sweeps a reset
across the serving edge of a write.

## Targets and results

Release 1.2, build of commit 57a4c0a, both outlines (routed database,
sign-off's own extraction; setup at ss 1.60 V 100 C, hold at tt and ff).
Figures on paths through the SRAMs rest on the kit's typical-only view and
are estimates.

| target | specification | base | narrow |
|---|---|---|---|
| core clock, setup at ss | 13.333 ns | WNS -0.291 ns, 16 of 14,676 endpoints, `rst_n` to clock-gate enables | WNS -0.043 ns, 1 endpoint, warp |
| hold at tt and ff | 0.05 ns uncertainty | -0.045 ns at ff, 2 endpoints (scan inputs) | -0.083 ns at ff, 2 endpoints (scan inputs) |
| register-port clock | 40 ns, asynchronous | met; crossings pass | met; crossings pass |
| scan shift | 25 MHz, 8 chains | shift mode met at ss; 8 chains flushed on the final netlist | the same |
| clock port skew | 0.5 ns | 0.480 ns on `core_clk` at ss, pass | 0.492 ns, pass |
| clock slew | 150 ps at tt | 464.2 ps, 162 pins | 398.6 ps, 185 pins |
| slew and capacitance | Liberty and SDC limits | 388 slew and 19 capacitance misses at ss; 16 `wmask0` pins at tt and ff | 773 and 38 at ss; 16 `wmask0` pins |
| routing, DRC, LVS | clean | 1 router, 1 deck marker, LVS clean | 40, 8, 3 shorts |
| antenna | clean | 34 nets | 33 nets |
| throughput | 8 cycles per line, 600 Mdot/s | 8 cycles per line, 600.02 Mdot/s | the same netlist |
| trigger to first beat | at most 10 cycles | 9 cycles | the same netlist |
| starting utilization | 42% | 42.05% of the placeable area | the same rows |
| outline | about 1.6 : 1, die at most 4.10 mm2 | die 2572 x 1591 um, 4.092 mm2, core 1.63 : 1 | die 2495.44 x 1591 um, 3.970 mm2, 1.58 : 1 |
| routing layers | signals met1 to met4, grid met4 and met5 | met1 to met4 | the same |
| static IR drop | 3% per rail, SRAM at 10 mW | 0.74% (13.4 mV), fed at both ends of every met5 strap | 0.70% (12.6 mV) |
| SRAM address pins | kit's 0.04 ns | 142 of 144 untied pins over at ss (worst 0.513 ns); drivers up to 439 um away | 140 over (worst 0.545 ns); up to 439 um |
| planned size | 35,000 cells (limit 70,000) | 29,656 synthesized cells; 532,110 um2 of cells after routing | the same netlist; 535,477 um2 |
| line and branch coverage | 90% | 99.5% and 98.3% | the same RTL |
| mutants | 85%, 70% in control | 29 of 30, 18 of 20 | the same RTL |
| power | | 130.81 mW at 75 MHz | 131.09 mW |

## Use

| command | what it does |
|---|---|
| `.ci/run` | the CI: installs what is missing and runs `make ci` |
| `make ci` | bench, coverage, mutants, then for both outlines the flow through placement, early sign-off and floorplan check; four-state checks and the narrow outline's pin check |
| `make synth`, `make floorplan`, `make place`, `make grt` | the flow stages of the base outline; add `REVISION=narrow` for the narrow one |
| `make cts`, `make route`, `make gds` | clock tree, routing, and the final database, netlist, SPEF and GDS |
| `make clocks`, `make sram-pins` | insertion delay and skew of both clocks, and the SRAM pin slew and driver distance, at ss, tt and ff |
| `make power-sources` | the IR feed points at the met5 strap ends, into `signoff/zokor_bss.sources.toml` (with `REVISION=narrow`, `signoff/zokor_bss_narrow.sources.toml`) |
| `make layout-image`, `make route-image` | the routed picture and the congestion map at global route |
| `make views` | the hand-off views of the final database in `build/views/REVISION/`: GDS, netlist with and without supplies, LEF abstract, Liberty model and SPEF at ss, tt and ff, and the SDC of both modes |
| `make pin-table` | the outline and pin tables of the integration notes from the final database, into `doc/pins_REVISION.inc` |
| `make signoff` | synthesis once, then for both outlines side by side (half the threads each) the whole build, `signoff run` with `signoff/zokor_bss.toml` or `signoff/zokor_bss_narrow.toml` and `--record`, and the project's final checks (four-state and scan-shift simulation on the final netlist, floorplan check, SRAM pin and clock reports); then the narrow outline's pin check on both final databases |
| `make check-narrow-pins` | the narrow outline's pins against the base's: south, west and north pins unchanged, east pins at their heights on the new edge |

The test command is `make ci`. Required tools: `signoff` (the sign-off
command of this machine, which judges every result), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, and the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and
sky130_sram_macros). `build/` holds every result and is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS configuration and the floorplan, power grid and placement hooks |
| `checks/` | the project's own checks (floorplan and scan targets, four-state and scan-shift simulations) |
| `signoff/` | sign-off configurations of both outlines, their shared entries, locked limits and the list of open items |
| `doc/` | specification, interface, floorplan, clock tree and routing, verification, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
