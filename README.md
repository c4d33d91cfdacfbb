# Zokor-BSS

Zokor-BSS is the multi-beam shot scheduler of one optical head in a laser
direct-imaging writer for fan-out packaging. It takes stripe data as 32-bit
AXI4-Stream lines, writes each line into eight delay banks (one 512x32 SRAM
for every group of eight beams), and on each encoder line trigger sends the
delayed doses of all 64 beams, with their firing phases, as eight 64-bit
beats. It is one flat block on sky130hd at 75 MHz with about 30,000 cells and
eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![routed base outline](doc/images/routed_base.png)

The picture shows the routed base outline (`make layout-image`, fill cells
hidden): two rows of four turned SRAMs, two columns on each side of the logic
spine, with the stream pins under the spine on the south edge. The
congestion map at global route of the same build is
`doc/images/congestion_routed_base.png`. The unturned 3 x 3 arrangement that
was tried in place of the turned one is shown placed and globally routed in
`doc/images/unturned_placement.png` and `doc/images/unturned_congestion.png`.

## Status

**Not signed off.** The base design is built from the checkout to GDS by
`make signoff`, and the whole sign-off has run on it in both modes and at
all three corners (run started at commit 3aab195, global-route stage and
everything after it from commit 1eda7fd, run record *Second release build
of the base outline*). Before sign-off the SRAM pin driver nets of that
build, which shared their cells' names, were renamed by a one-off script as
commit b2b5a5e names them, and the finish stage ran again; the record gives
the script. The verdict is `SIGNOFF OPEN`: 22 checks pass, and
routing, antenna, drc, lvs, slack, clocks and electrical are open, each with
its figure in `signoff/pending`.

- Nearly all routing, deck and LVS misses sit at the data and address pins
  on the side edges of the turned SRAMs. Unturned SRAMs remove that cause,
  but the 3 x 3 arrangement overflowed global routing in all four versions
  tried, because the crossbar spreads into the column channels (run record
  *Unturned SRAM floorplan of the base outline*). The build keeps the turned
  arrangement, and the ECO stage is not written.
- The slack, electrical and antenna misses come from the antenna diodes,
  which load nets after the last repair. Four orders of a repair after the
  diodes were tried; each overflowed global routing or stalled in the
  incremental route.
- The tree now balances each clock-gate branch against the free tree. Port
  skew passes (0.432 ns), and clock slew at tt is still over its limit.
- The narrow outline has its own sign-off configuration and is built by
  `make signoff` after the base. It has been placed and taken through the
  tree: its floorplan, pin and early sign-off checks pass, and setup is at
  -0.002 ns. Its global route stops with GRT-0232 after the repair at that
  stage, in the west read channel (run record *Narrow outline through the
  tree and global route*), so it has not been routed or signed off.

| item | state | figures from |
|---|---|---|
| specification, interface, design review | done; floorplan-change review added | `doc/` |
| integration notes | written for the base; narrow figures not yet measured | second release run |
| RTL, reference model, testbench | done, `XBAR_REACH` 64 | commit 3cae777 (RTL) |
| bench, coverage, mutants, gate-level simulation, equivalence | pass | second release run |
| constraints for `func` and `shift` | sdc, constrained and exceptions pass | second release run |
| floorplan, power grid, placement | turned arrangement; placement, macros, grid and IR pass | second release run |
| unturned 3 x 3 floorplan | tried; global route overflows (23,295 to 38,320 edges); scripts kept in commit 8c779e9 | run record *Unturned SRAM floorplan of the base outline* |
| scan chains stitched by placement | 7 chains of 947 to 948 flops on `core_clk`, one of 83 on `reg_clk`; shift simulation on the final netlist passes | second release run |
| clock tree | gate branches balanced; port skew passes; clock slew open | second release run |
| global routing | no overflow | second release run |
| detailed routing, GDS | GDS written; 792 router violations, 449 deck violations, 4 shorts, 184 antenna nets open | second release run |
| ECO stage | not written | |
| full sign-off, both modes and all corners | run, `SIGNOFF OPEN` | second release run; figures in `runs/signoff.csv` |
| narrow outline | placed and through the tree; floorplan, pin and early sign-off checks pass; global route stops with GRT-0232 after repair; not routed | run record *Narrow outline through the tree and global route* |
| `make ci` from a clean checkout | passes | the CI files of this commit |
| RTL freeze | declared at commit 3cae777 | below |

The block is one flat level, so there is no hierarchy to time flat: sign-off
times the whole block at once.

**RTL freeze.** The RTL is frozen at commit 3cae777, the last commit that
changed `rtl/`. After it, an RTL change needs a reason from a report, a
review or a failing test. No run has called for one yet. The worst setup
path starts at an SRAM read port, which the kit's Liberty launches on the
falling clock edge, so the read data has half a period to reach
`bank.dose`; 1.58 ns of that path is one gate whose net the antenna diodes
loaded after the last repair, a flow fault to mend first. Registering the
read data before the bank's multiplexers would be the RTL answer if the
flow fix does not close the path.

## Targets and results

From the second release run (routed database, sign-off's own extraction;
setup at ss 1.60 V 100 C, hold at ff) unless noted. Figures on paths
through the SRAMs rest on the kit's typical-only view and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at ss | 13.333 ns | WNS -0.911 ns, 31 of 14,076 endpoints, SRAM `dout1` to `bank.dose` (flow at global route: -0.267 ns) | second release |
| hold at ff | 0.05 ns uncertainty | +0.017 ns | second release |
| register-port clock | 40 ns, asynchronous | met; crossings pass | second release |
| scan shift | 25 MHz, 8 chains | shift mode met (+8.42 ns at ss); 8 chains flushed on the final netlist | second release |
| clock port skew | 0.5 ns | 0.432 ns on `core_clk` at ss | second release |
| clock slew | 150 ps at tt | 356.7 ps, 124 of 6,715 clock pins over | second release |
| throughput | 8 cycles per line, 600 Mdot/s | 8 cycles per line, 600.02 Mdot/s | sign-off goals |
| trigger to first beat | at most 10 cycles | 8 cycles | sign-off goals |
| starting utilization | 42% | 42.08% of the placeable area | *Zokor-BSS floorplan*, section Spine and utilization |
| outline | about 1.6 : 1, die at most 4.10 mm2 | 2551.62 x 1569.44 um core, 1.63; die 2572 x 1591 um, 4.092 mm2 | *Zokor-BSS floorplan*, section Outline |
| routing layers | signals met1 to met4, grid met4 and met5 | met1 to met4, no overflow at global route | second release |
| static IR drop | 3% per rail, SRAM at 10 mW | 0.75% (13.6 mV), fed at both ends of every met5 strap | second release |
| SRAM address pins | kit's 0.04 ns | all 144 untied pins over at ss (worst 0.507 ns); drivers up to 448 um away in the turned arrangement | second release, `make sram-pins` |
| planned size | 35,000 cells (limit 70,000) | 29,309 synthesized cells; 510,911 um2 of cells after routing | second release |
| line and branch coverage | 90% | 99.5% and 98.3% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | sign-off mutants |
| power | | 135.11 mW at 75 MHz | second release |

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
