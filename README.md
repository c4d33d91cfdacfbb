# Zokor-BSS

Zokor-BSS is the multi-beam shot scheduler of one optical head in a laser
direct-imaging writer for fan-out packaging. It takes stripe data as 32-bit
AXI4-Stream lines, writes each line into eight delay banks (one 512x32 SRAM
for every group of eight beams), and on each encoder line trigger sends the
delayed doses of all 64 beams, with their firing phases, as eight 64-bit
beats. It is one flat block on sky130hd at 75 MHz with about 30,000 cells and
eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![routed base outline](doc/images/routed_base.png)

The picture shows the routed base outline of release 1.5 (`make
layout-image`, fill cells hidden): two rows of four turned SRAMs, two columns
on each side of the logic spine, with the stream pins under the spine on the
south edge. The unturned 3 x 3 arrangement that was tried in place of the
turned one is shown placed and globally routed in
`doc/images/unturned_placement.png` and `doc/images/unturned_congestion.png`.

## Status

**Not signed off.** Release 1.5 (`make signoff THREADS=15` from an empty
`build/`, equal to a build of commit 889110d, record *Release 1.5 build*)
is the last complete build of both outlines, and every figure below comes
from it. Its base sign-off gave `SIGNOFF FAIL`, on `lvs` (6 shorts), with
routing, drc, antenna, slack (hold only), clocks and electrical open.
Its narrow sign-off gave `SIGNOFF OPEN`: 22 checks pass, and frozen, routing, antenna, drc, lvs, slack, clocks and electrical are open. Every miss stands in `signoff/pending` by item, with its
figure and cause.

- Setup passes in both modes at every corner on the base (+0.026 ns at
  ss). The narrow outline misses by 0.033 ns on one warp
  endpoint at ss in func, and meets setup in the shift mode.
- The narrow die is 2494.80 um wide, 77.20 um narrower than the base, which
  gives up at least 3% of the base die width (77.16 um). The narrow pin check
  holds that move and fails on the earlier outline (76.56 um).
- `scan_en` is timed in the shift mode against both clocks at its 16 ns
  budget: base setup +14.070 ns and hold +0.465 ns at the worst SCE pin
  (`make scan-enable`), narrow +14.292 ns and +0.592 ns.
- The router and deck markers of both outlines lie at the south end of the
  crossbar (all but one router marker of the base). In the base the global
  route's antenna repair put 464 diodes among 711 cells there (up to 33 on
  one net), and the ECO's antenna round added more. The antenna repair is
  the first item to rework. A trial that gave long single-load nets
  repeaters at placement overflowed global routing (1,272 and 1,433 edges)
  and was not adopted.
- `signoff run --release` was not run.

| item | state | figures from |
|---|---|---|
| specification, interface, design review | done; floorplan-change and read-register reviews added | `doc/` |
| integration notes | written | release 1.5 |
| RTL, reference model, testbench | done, `XBAR_REACH` 64, read word registered at the SRAM (commit 8990d20), write strobe without the `rst_n` pin (commit 5124d05) | release 1.5 |
| bench, coverage, mutants, gate-level simulation, equivalence | pass | release 1.5 |
| constraints for `func` and `shift` | sdc, constrained, exceptions and crossings pass; `scan_en` timed in `shift` | release 1.5 |
| floorplan, power grid, placement | turned arrangement; placement, macros, grid and IR pass; strip ends soft-blocked in the narrow outline | release 1.5 |
| unturned 3 x 3 floorplan | tried; global route overflows (23,295 to 38,320 edges); scripts kept in commit 8c779e9 | record *Unturned SRAM floorplan of the base outline* |
| scan chains stitched by placement | 7 chains of 990 to 991 flops on `core_clk`, one of 83 on `reg_clk`; shift simulation on the final netlists passes | release 1.5 |
| clock tree | port skew passes, clock slew open | release 1.5 |
| global routing | no overflow on either outline | release 1.5 |
| ECO stage | repair on extracted parasitics, diodes on the rerouted nets, a reroute, one `repair_antennas` round and router clean-up routes, in `make route` ahead of the fill cells | release 1.5 |
| detailed routing, GDS, deck, LVS | base: 103 router and 16 deck markers, 6 LVS shorts; narrow: 208 router and 54 deck markers, 23 LVS shorts | release 1.5 |
| hand-off views | written for both outlines | release 1.5 |
| `make ci` from a clean checkout | passed on commit ddb9da3; runs on each landing | CI of commit ddb9da3 |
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

**Scripts outside the build.** `flow/rename_clock_nets.tcl` renamed clashing
clock nets on the final databases of the build of commit 47eb6d2 (release
1.1), and is run by no make target. The unturned floorplan scripts are kept
in commit 8c779e9.

## Targets and results

Release 1.5, build of commit 889110d, both outlines (routed database,
sign-off's own extraction; setup at ss 1.60 V 100 C, hold at tt and ff).
Figures on paths through the SRAMs rest on the kit's typical-only view and
are estimates.

| target | specification | base | narrow |
|---|---|---|---|
| core clock, setup at ss | 13.333 ns | WNS +0.026 ns, met in both modes | WNS -0.033 ns in func, 1 endpoint, warp; met in shift |
| hold at tt and ff | 0.05 ns uncertainty | -0.033 ns at ff, 2 endpoints (chain paths) | -0.005 ns at ff, 1 endpoint (chain path) |
| register-port clock | 40 ns, asynchronous | met; crossings pass | met; crossings pass |
| scan shift | 25 MHz, 8 chains | shift mode setup met; `scan_en` to SCE pins +14.070 ns setup at ss, +0.465 ns hold at ff; 8 chains flushed on the final netlist | shift mode setup met; `scan_en` +14.292 ns setup at ss, +0.592 ns hold at ff; 8 chains flushed |
| clock port skew | 0.5 ns | 0.394 ns on `core_clk` at ss, pass | 0.294 ns, pass |
| clock slew | 150 ps at tt | 796.0 ps, 159 pins | 425.7 ps, 91 pins |
| slew and capacitance | Liberty and SDC limits | 312 slew and 16 capacitance misses at ss; 16 `wmask0` pins at tt and ff | 251 slew and 13 capacitance misses at ss, 33 slew at tt; 16 `wmask0` pins at ff |
| routing, DRC, LVS | clean | 103 router markers (50 shorts), 16 deck markers, 6 LVS shorts | 208 router markers (65 shorts), 54 deck markers, 23 LVS shorts |
| antenna | clean | 159 nets | 85 nets |
| throughput | 8 cycles per line, 600 Mdot/s | 8 cycles per line, 600.02 Mdot/s | the same netlist |
| trigger to first beat | at most 10 cycles | 9 cycles | the same netlist |
| starting utilization | 42% | 42.1% of the placeable area | 42.1% |
| outline | about 1.6 : 1, die at most 4.10 mm2 | die 2572 x 1591 um, 4.092 mm2, core 1.63 : 1 | die 2494.80 x 1591 um, 3.969 mm2, 1.58 : 1 |
| routing layers | signals met1 to met4, grid met4 and met5 | met1 to met4 | the same |
| static IR drop | 3% per rail, SRAM at 10 mW | 0.75% (13.4 mV), fed at both ends of every met5 strap | 0.70% (12.6 mV) |
| SRAM address pins | kit's 0.04 ns | 137 of 144 untied pins over at ss (worst 0.572 ns); drivers up to 440 um away | 138 over at ss (worst 0.538 ns); up to 439 um |
| planned size | 35,000 cells (limit 70,000) | 29,543 synthesized cells; 546,947 um2 of cells after routing | the same netlist; 532,421 um2 |
| line and branch coverage | 90% | 99.5% and 98.3% | the same RTL |
| mutants | 85%, 70% in control | 29 of 30, 18 of 20 | the same RTL |
| power | | 131.3 mW at 75 MHz | 130.7 mW |

## Use

| command | what it does |
|---|---|
| `.ci/run` | the CI: installs what is missing and runs `make ci` |
| `make ci` | bench, coverage, mutants, then for both outlines the flow through placement, early sign-off and floorplan check; four-state checks and the narrow outline's pin check |
| `make synth`, `make floorplan`, `make place`, `make grt` | the flow stages of the base outline; add `REVISION=narrow` for the narrow one |
| `make cts`, `make route`, `make gds` | clock tree, routing, and the final database, netlist, SPEF and GDS |
| `make scan-enable` | the shift-mode paths from `scan_en` to both clocks at ss and ff, on the views' parasitics |
| `make clocks`, `make sram-pins` | insertion delay and skew of both clocks, and the SRAM pin slew and driver distance, at ss, tt and ff |
| `make power-sources` | the IR feed points at the met5 strap ends, into `signoff/zokor_bss.sources.toml` (with `REVISION=narrow`, `signoff/zokor_bss_narrow.sources.toml`) |
| `make layout-image`, `make route-image` | the routed picture and the congestion map at global route |
| `make views` | the hand-off views of the final database in `build/views/REVISION/`: GDS, netlist with and without supplies, LEF abstract, Liberty model and SPEF at ss, tt and ff, and the SDC of both modes |
| `make pin-table` | the outline and pin tables of the integration notes from the final database, into `doc/pins_REVISION.inc` |
| `make signoff` | synthesis once, then for both outlines side by side (half the threads each) the whole build, `signoff run` with `signoff/zokor_bss.toml` or `signoff/zokor_bss_narrow.toml` and `--record`, and the project's final checks (four-state and scan-shift simulation on the final netlist, floorplan check, SRAM pin and clock reports, views, paths from `scan_en`); then the narrow outline's pin check on both final databases |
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
