# Zokor-BSS

Zokor-BSS is the multi-beam shot scheduler of one optical head in a laser
direct-imaging writer for fan-out packaging. It takes stripe data as 32-bit
AXI4-Stream lines, writes each line into eight delay banks (one 512x32 SRAM
for every group of eight beams), and on each encoder line trigger sends the
delayed doses of all 64 beams, with their firing phases, as eight 64-bit
beats. It is one flat block on sky130hd at 75 MHz with about 30,000 cells and
eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![routed base outline](doc/images/routed_base.png)

The picture shows the routed base outline of release 1.1 (`make
layout-image`, fill cells hidden): two rows of four turned SRAMs, two columns
on each side of the logic spine, with the stream pins under the spine on the
south edge. The unturned 3 x 3 arrangement that was tried in place of the
turned one is shown placed and globally routed in
`doc/images/unturned_placement.png` and `doc/images/unturned_congestion.png`.

## Status

**Release 1.1, not signed off.** Release 1.1 is the build of commit 47eb6d2:
one `make signoff THREADS=15` from an empty `build/`, both outlines side by
side (run record *Release 1.1 build of both outlines*). That build gave a
port-register clock group's buffer and net the same name, which stopped
every check that reads the netlist. The nets were renamed on both final
databases by `flow/rename_clock_nets.tcl`, and sign-off and the final checks
were run again on them. Those runs give every figure below: `SIGNOFF OPEN` on
both outlines, 24 checks passing, open items antenna, slack, clocks and
electrical (and frozen on the narrow outline). The flow now names those nets
apart (commit 08ccb73); no build has run it yet. Release 1.0 (commit
0afce0e) is recorded in *Release 1.0 build of both outlines*.

- Routing, the kit's deck and LVS are clean on both outlines: 0 router
  violations, 0 deck markers, LVS clean. The run-time SRAM LEF takes its
  met3 and met4 obstruction along the macro edges from the kit's GDS, where
  the kit's LEF had a blanket over empty area beside every pin (record *Pin
  access of a turned SRAM*). The SRAMs are still turned, so the address
  drivers stand far from the pins (`sram_pin_slew`).
- The SRAM read word is registered beside the macro, so the read path meets
  setup, and the trigger-to-beat latency is 9 cycles. The worst setup paths
  are now the warp adder (base, -0.159 ns) and `rst_n` to `stripe_tready`
  (narrow, -0.153 ns), after diodes that no timing repair follows.
- Antenna: the ECO repairs on the routed wires in three rounds, 206 to 19
  nets (base) and 154 to 31 (narrow). Each round reroutes the whole block.
- Clocks: port skew and clock slew at tt fail on both outlines (0.941 ns and
  423 ps on the base), worse than release 1.0. The clock slew misses sit at
  the read capture registers fixed in the read channels. Why the port
  registers come early has not been traced.
- The narrow outline re-stitches its chains by location, so the frozen
  logic item fails on its scan inputs. Its pin check against the base
  passes.
- `signoff run --release` was not run on release 1.1.

| item | state | figures from |
|---|---|---|
| specification, interface, design review | done; floorplan-change and read-register reviews added | `doc/` |
| integration notes | written; figures of the second release build | `doc/integration.rst` |
| RTL, reference model, testbench | done, `XBAR_REACH` 64, read word registered at the SRAM (commit 8990d20) | bench of release 1.1 |
| bench, coverage, mutants, gate-level simulation, equivalence | pass | release 1.1 |
| constraints for `func` and `shift` | sdc, constrained and exceptions pass | release 1.1 |
| floorplan, power grid, placement | turned arrangement; placement, macros, grid and IR pass | release 1.1 |
| unturned 3 x 3 floorplan | tried; global route overflows (23,295 to 38,320 edges); scripts kept in commit 8c779e9 | record *Unturned SRAM floorplan of the base outline* |
| scan chains stitched by placement | 7 chains of 990 to 991 flops on `core_clk`, one of 83 on `reg_clk`; shift simulation on both final netlists passes | release 1.1 |
| clock tree | gate branches balanced, long nets cut, port-register groups fed beside their leaf; port skew and clock slew open | release 1.1 |
| global routing | no overflow | release 1.1 |
| ECO stage | two repair rounds, a full reroute and three antenna rounds, in `make route` ahead of the fill cells | release 1.1 |
| detailed routing, GDS, deck, LVS | clean on both outlines | release 1.1 |
| hand-off views | written for both outlines from the renamed databases | release 1.1 |
| `make ci` from a clean checkout | passes | commit 08ccb73's CI files |
| RTL freeze | declared at commit 3cae777; changed at 8990d20 with its reason | below |

The block is one flat level, so there is no hierarchy to time flat: sign-off
times the whole block at once.

**RTL freeze.** The RTL was frozen at commit 3cae777. Commit 8990d20 changed
it for a reason from sign-off: release 1.0 missed setup by 0.556 ns at ss on
SRAM `dout1` to `bank.dose`, since the kit's Liberty launches the read on the
falling edge and the nibble multiplexer stood in the spine. The read word is
now registered beside the macro and the nibble selected a cycle later, with
the specification, interface note and model changed with it and every bench
check kept.

## Targets and results

Release 1.1, commit 47eb6d2 with the nets renamed, both outlines (routed
database, sign-off's own extraction; setup at ss 1.60 V 100 C, hold at tt
and ff). Figures on paths through the SRAMs rest on the kit's typical-only
view and are estimates.

| target | specification | base | narrow |
|---|---|---|---|
| core clock, setup at ss | 13.333 ns | WNS -0.159 ns, 11 of 14,676 endpoints, warp adder | WNS -0.153 ns, 19 endpoints, `rst_n` to `stripe_tready` |
| hold at tt and ff | 0.05 ns uncertainty | -0.038 ns at ff, 2 endpoints (a scan input) | -0.014 ns at ff, 1 endpoint |
| register-port clock | 40 ns, asynchronous | met; crossings pass | met; crossings pass |
| scan shift | 25 MHz, 8 chains | shift mode met at ss; 8 chains flushed on the final netlist | the same |
| clock port skew | 0.5 ns | 0.941 ns on `core_clk` at ss, 180 of 183 over | 1.000 ns, 183 over |
| clock slew | 150 ps at tt | 423.1 ps, 52 pins | 376.9 ps, 34 pins |
| slew and capacitance | Liberty and SDC limits | 276 slew and 19 capacitance misses at ss; 16 `wmask0` pins at tt and ff | 399 and 20 at ss; 17 and 16 `wmask0` pins |
| routing, DRC, LVS | clean | 0 router, 0 deck, clean | 0, 0, clean |
| antenna | clean | 19 nets | 31 nets |
| throughput | 8 cycles per line, 600 Mdot/s | 8 cycles per line, 600.02 Mdot/s | the same netlist |
| trigger to first beat | at most 10 cycles | 9 cycles | the same netlist |
| starting utilization | 42% | 42.05% of the placeable area | the same rows |
| outline | about 1.6 : 1, die at most 4.10 mm2 | die 2572 x 1591 um, 4.092 mm2, core 1.63 : 1 | die 2495.44 x 1591 um, 3.970 mm2, 1.58 : 1 |
| routing layers | signals met1 to met4, grid met4 and met5 | met1 to met4 | the same |
| static IR drop | 3% per rail, SRAM at 10 mW | 0.75% (13.5 mV), fed at both ends of every met5 strap | 0.71% (12.7 mV) |
| SRAM address pins | kit's 0.04 ns | 141 of 144 untied pins over at ss (worst 0.469 ns); drivers up to 439 um away | 141 over (worst 0.541 ns); up to 449 um |
| planned size | 35,000 cells (limit 70,000) | 29,656 synthesized cells; 547,053 um2 of cells after routing | the same netlist; 551,893 um2 |
| line and branch coverage | 90% | 99.5% and 98.3% | the same RTL |
| mutants | 85%, 70% in control | 29 of 30, 18 of 20 | the same RTL |
| power | | 133.05 mW at 75 MHz | 133.41 mW |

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
