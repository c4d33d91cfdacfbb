# Zokor-BSS

Zokor-BSS is the multi-beam shot scheduler of one optical head in a laser
direct-imaging writer for fan-out packaging. It takes stripe data as 32-bit
AXI4-Stream lines, writes each line into eight delay banks (one 512x32 SRAM
for every group of eight beams), and on each encoder line trigger sends the
delayed doses of all 64 beams, with their firing phases, as eight 64-bit
beats. It is one flat block on sky130hd at 75 MHz with about 30,000 cells and
eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![routed base outline](doc/images/routed_base.png)

The picture shows the routed base outline of the third release build
(`make layout-image`, fill cells hidden; not yet redrawn from release 1.0,
whose floorplan is the same): two rows of four turned SRAMs, two columns on
each side of the logic spine, with the stream pins under the spine on the
south edge. The unturned 3 x 3 arrangement that was tried in place of the
turned one is shown placed and globally routed in
`doc/images/unturned_placement.png` and `doc/images/unturned_congestion.png`.

## Status

**Release 1.0, not signed off.** Release 1.0 is the build of commit 0afce0e:
one `make signoff THREADS=15` from an empty `build/`, both outlines side by
side, with GDS, sign-off, the project's final checks and the hand-off views
of each (run record *Release 1.0 build of both outlines*). Sign-off gave
`SIGNOFF OPEN` on both, 22 checks passing on the base and 23 on the narrow
outline. Every figure below comes from that run. Each miss is listed with
its figure and cause in `signoff/pending`.

- Nearly all routing, deck and LVS misses of both outlines sit at the data
  and address pins on the side edges of the turned SRAMs, where the router
  meets the macro's met4 obstruction. The unturned 3 x 3 arrangement that
  removes that cause overflowed global routing in all four versions tried
  (record *Unturned SRAM floorplan of the base outline*). Pins cut back to
  their outer 0.3 um in a run-time LEF took a one-macro route trial from 107
  to 71 violations (record *Pin access of a turned SRAM*), which is not yet
  in the flow.
- The ECO stage (`flow/eco.tcl`) repairs on the routed database with the
  kit's extraction, legalizes, repairs slew and capacitance once more on the
  legalized cells, and routes again. `global_route -end_incremental` drops
  every routed wire, so that route covers the whole block (about 55 min)
  and the antenna repair before it is undone on the rerouted nets.
- The worst setup path is the SRAM read path, which the kit's Liberty
  launches on the falling edge (half a period); the RTL read-data register
  has not been made. Port skew misses on the late port registers behind
  the clock-net cuts, which keep the clock slew met.
- The narrow outline keeps the base's pins (pin check passes), meets hold
  and the clock checks, and re-stitches its chains by location, so the
  frozen logic item fails on its scan inputs.
- `signoff run --release` fails on both configurations, as it must while
  items are open (run record *Release 1.0 build of both outlines*).

| item | state | figures from |
|---|---|---|
| specification, interface, design review | done; floorplan-change review added | `doc/` |
| integration notes | written; figures of the second release build | `doc/integration.rst` |
| RTL, reference model, testbench | done, `XBAR_REACH` 64 | commit 3cae777 (RTL) |
| bench, coverage, mutants, gate-level simulation, equivalence | pass | release 1.0 |
| constraints for `func` and `shift` | sdc, constrained and exceptions pass | release 1.0 |
| floorplan, power grid, placement | turned arrangement; placement, macros, grid and IR pass | release 1.0 |
| unturned 3 x 3 floorplan | tried; global route overflows (23,295 to 38,320 edges); scripts kept in commit 8c779e9 | record *Unturned SRAM floorplan of the base outline* |
| scan chains stitched by placement | 7 chains of 947 to 948 flops on `core_clk`, one of 83 on `reg_clk`; shift simulation on both final netlists passes | release 1.0 |
| clock tree | gate branches balanced, long nets cut; clock slew passes, base port skew open | release 1.0 |
| global routing | no overflow; the stock repair at this stage is left out | release 1.0 |
| ECO stage | two repair rounds and a full reroute, in `make route` ahead of the fill cells | release 1.0 |
| detailed routing, GDS | GDS written; routing, deck, LVS and antenna open | release 1.0 |
| hand-off views | written for both outlines | release 1.0 |
| narrow outline | `SIGNOFF OPEN`, 23 pass; pin check passes, frozen logic open | release 1.0 |
| `make ci` from a clean checkout | passes | the CI files of this commit |
| RTL freeze | declared at commit 3cae777 | below |

The block is one flat level, so there is no hierarchy to time flat: sign-off
times the whole block at once.

**RTL freeze.** The RTL is frozen at commit 3cae777, the last commit that
changed `rtl/`. After it, an RTL change needs a reason from a report, a
review or a failing test. The worst setup path starts at an SRAM read port,
which the kit's Liberty launches on the falling clock edge, so the read data
has half a period to reach `bank.dose`. It misses by 0.556 ns at ss on the
kit's typical-only SRAM view. Registering the read data before the bank's
multiplexers is the RTL answer and has not been made.

## Targets and results

Release 1.0, commit 0afce0e, both outlines from the same run (routed
database, sign-off's own extraction; setup at ss 1.60 V 100 C, hold at
ff). Figures on paths through the SRAMs rest on the kit's typical-only view
and are estimates.

| target | specification | base | narrow |
|---|---|---|---|
| core clock, setup at ss | 13.333 ns | WNS -0.556 ns, 4 of 14,076 endpoints, SRAM `dout1` to `bank.dose` | WNS -0.845 ns, 4 endpoints, SRAM `dout1` to `bank.dose` |
| hold at ff | 0.05 ns uncertainty | -0.067 ns, 2 endpoints (one scan path) | +0.029 ns, met |
| register-port clock | 40 ns, asynchronous | met; crossings pass | met; crossings pass |
| scan shift | 25 MHz, 8 chains | shift mode met at ss; 8 chains flushed on the final netlist | the same |
| clock port skew | 0.5 ns | 0.602 ns on `core_clk` at ss, 26 of 183 over | 0.499 ns, met |
| clock slew | 150 ps at tt | 139.2 ps, met | 140.4 ps, met |
| slew and capacitance | Liberty and SDC limits | 291 slew and 18 capacitance misses at ss | 225 and 16 at ss |
| routing, DRC, LVS, antenna | clean | 803 router violations, 442 deck, 7 shorts, 264 antenna nets | 797, 446, 7 shorts, 235 antenna nets |
| throughput | 8 cycles per line, 600 Mdot/s | 8 cycles per line, 600.02 Mdot/s | the same netlist |
| trigger to first beat | at most 10 cycles | 8 cycles | the same netlist |
| starting utilization | 42% | 42.08% of the placeable area | 42.08% |
| outline | about 1.6 : 1, die at most 4.10 mm2 | die 2572 x 1591 um, 4.092 mm2, core 1.63 : 1 | die 2495.44 x 1591 um, 3.970 mm2, 1.58 : 1 |
| routing layers | signals met1 to met4, grid met4 and met5 | met1 to met4, no overflow at global route | the same |
| static IR drop | 3% per rail, SRAM at 10 mW | 0.76% (13.6 mV), fed at both ends of every met5 strap | 0.70% (12.7 mV) |
| SRAM address pins | kit's 0.04 ns | 141 of 144 untied pins over at ss (worst 0.511 ns); drivers up to 452 um away | 141 over (worst 0.508 ns); up to 448 um |
| planned size | 35,000 cells (limit 70,000) | 29,309 synthesized cells; 528,041 um2 of cells after routing | the same netlist; 521,310 um2 |
| line and branch coverage | 90% | 99.5% and 98.3% | the same RTL |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | the same RTL |
| power | | 136.22 mW at 75 MHz | 134.94 mW |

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
