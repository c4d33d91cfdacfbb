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
(`make layout-image`, fill cells hidden): two rows of four turned SRAMs, two columns on each side of the logic
spine, with the stream pins under the spine on the south edge. The
congestion map at global route of the second release build is
`doc/images/congestion_routed_base.png`. The unturned 3 x 3 arrangement that
was tried in place of the turned one is shown placed and globally routed in
`doc/images/unturned_placement.png` and `doc/images/unturned_congestion.png`.

## Status

**Not signed off, and release 1.0 is not cut.** Both outlines are built from
the checkout to GDS and signed off in both modes at all three corners, with
the verdict `SIGNOFF OPEN`. Release 1.0 needs one `make signoff` of both
outlines from an empty `build/` on one commit, and that run has not been
made: the figures below come from the third release build (run record
*Release build of both outlines*), whose base started at commit c64701f and
went on from the routed database at commit 420190c, and whose narrow outline
was built at commit 4069f1f without the ECO stage. Each miss is listed with
its figure in `signoff/pending`.

- Nearly all routing, deck and LVS misses of both outlines sit at the data
  and address pins on the side edges of the turned SRAMs. The unturned 3 x 3
  arrangement that removes that cause overflowed global routing in all four
  versions tried (run record *Unturned SRAM floorplan of the base outline*).
- The ECO stage (`flow/eco.tcl`) repairs slew, capacitance and timing on the
  routed database with the kit's extraction rules and routes the block
  again. Against the second release build, setup at ss went from -0.911 to
  -0.570 ns and the slew misses from 2,106 to 435 pins. In the third release it also extracted the routed
  database a last time, which dropped the router's patch wires and left
  2,142 met3 minimum-area violations. Commit 213cb8e removes that
  extraction and raises the hold margin; the base ECO was started again at
  that commit and had not finished when these figures were taken.
- Long clock nets are cut at the tree, which clears the clock slew at tt
  (124 pins over before, none now) and costs the port skew (0.586 ns, limit
  0.5).
- The narrow outline keeps the base's pins (pin check passes) and re-stitches
  its chains by location, so the frozen logic item fails on its scan inputs.

| item | state | figures from |
|---|---|---|
| specification, interface, design review | done; floorplan-change review added | `doc/` |
| integration notes | written; figures of the second release build | `doc/integration.rst` |
| RTL, reference model, testbench | done, `XBAR_REACH` 64 | commit 3cae777 (RTL) |
| bench, coverage, mutants, gate-level simulation, equivalence | pass | third release |
| constraints for `func` and `shift` | sdc, constrained and exceptions pass | third release |
| floorplan, power grid, placement | turned arrangement; placement, macros, grid and IR pass | third release |
| unturned 3 x 3 floorplan | tried; global route overflows (23,295 to 38,320 edges); scripts kept in commit 8c779e9 | run record *Unturned SRAM floorplan of the base outline* |
| scan chains stitched by placement | 7 chains of 947 to 948 flops on `core_clk`, one of 83 on `reg_clk`; shift simulation on the final netlist passes | third release |
| clock tree | gate branches balanced, long nets cut; clock slew passes, port skew open | third release |
| global routing | no overflow; the stock repair at this stage is left out | third release |
| ECO stage | written; runs in `make route` ahead of the fill cells | third release |
| detailed routing, GDS | GDS written; routing, deck, LVS and antenna open | third release |
| hand-off views | `make views` written for both outlines | third release |
| narrow outline | built to GDS without the ECO and signed off, `SIGNOFF OPEN`; pin check passes, frozen logic open | third release, narrow |
| `make ci` from a clean checkout | passes | the CI files of this commit |
| RTL freeze | declared at commit 3cae777 | below |

The block is one flat level, so there is no hierarchy to time flat: sign-off
times the whole block at once.

**RTL freeze.** The RTL is frozen at commit 3cae777, the last commit that
changed `rtl/`. After it, an RTL change needs a reason from a report, a
review or a failing test. The worst setup path starts at an SRAM read port,
which the kit's Liberty launches on the falling clock edge, so the read data
has half a period to reach `bank.dose`. After the ECO it misses by 0.570 ns
at ss on the kit's typical-only SRAM view. Registering the read data before
the bank's multiplexers is the RTL answer and has not been made.

## Targets and results

Base from the third release build, narrow from its narrow run (routed
database, sign-off's own extraction; setup at ss 1.60 V 100 C, hold at ff).
Figures on paths through the SRAMs rest on the kit's typical-only view and
are estimates.

| target | specification | base | narrow |
|---|---|---|---|
| core clock, setup at ss | 13.333 ns | WNS -0.570 ns, 13 of 14,076 endpoints, SRAM `dout1` to `bank.dose` | WNS -1.699 ns, 65 endpoints, SRAM `dout1` to `bank.dose` (no ECO) |
| hold at ff | 0.05 ns uncertainty | -0.058 ns, 2 endpoints | -0.018 ns, 7 endpoints (no ECO) |
| register-port clock | 40 ns, asynchronous | met; crossings pass | met; crossings pass |
| scan shift | 25 MHz, 8 chains | shift mode met at ss; 8 chains flushed on the final netlist | shift mode met at ss (+8.61 ns) |
| clock port skew | 0.5 ns | 0.586 ns on `core_clk` at ss, 26 of 183 over | 0.226 ns, met |
| clock slew | 150 ps at tt | met | met |
| slew and capacitance | Liberty and SDC limits | 435 slew and 62 capacitance misses at ss | 2,141 slew and 153 capacitance misses at ss (no ECO) |
| routing, DRC, LVS, antenna | clean | 2,142 met3 minimum-area (dropped patches) and 822 router violations, 7 shorts, 264 antenna nets | 797 router violations and one short to VSS, 448 deck, 7 shorts, 192 antenna nets |
| throughput | 8 cycles per line, 600 Mdot/s | 8 cycles per line, 600.02 Mdot/s | the same netlist |
| trigger to first beat | at most 10 cycles | 8 cycles | the same netlist |
| starting utilization | 42% | 42.08% of the placeable area | 42.08% |
| outline | about 1.6 : 1, die at most 4.10 mm2 | die 2572 x 1591 um, 4.092 mm2, core 1.63 : 1 | die 2495.44 x 1591 um, 1.57 : 1 |
| routing layers | signals met1 to met4, grid met4 and met5 | met1 to met4, no overflow at global route | met1 to met4, no overflow at global route (42.36%) |
| static IR drop | 3% per rail, SRAM at 10 mW | 0.76% (13.6 mV), fed at both ends of every met5 strap | 0.70% (12.7 mV) |
| SRAM address pins | kit's 0.04 ns | 140 of 144 untied pins over at ss (worst 0.484 ns); drivers up to 452 um away | 144 of 144 over at ss (worst 0.499 ns); drivers up to 448 um away |
| planned size | 35,000 cells (limit 70,000) | 29,309 synthesized cells; 525,314 um2 of cells after routing | the same netlist; 515,556 um2 of cells after routing |
| line and branch coverage | 90% | 99.5% and 98.3% | the same RTL |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | the same RTL |
| power | | 136.09 mW at 75 MHz | 134.77 mW |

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
| `make signoff` | for each outline the whole build, then `signoff run` with `signoff/zokor_bss.toml` or `signoff/zokor_bss_narrow.toml` and `--record`, and the project's final checks (four-state and scan-shift simulation on the final netlist, floorplan check, SRAM pin and clock reports); then the narrow outline's pin check on both final databases |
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
