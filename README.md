# Sitiawan-RIP

Sitiawan-RIP is a Gerber raster image processor for laser direct imaging, in
IHP SG13G2 at a 100 MHz core clock. The host streams flashed apertures, drawn
segments and polygon contours over a 16-bit source-synchronous bus; the chip
applies the panel's scale and skew correction, expands every primitive into
edges, files them by starting scanline, sweeps each scanline with an active
edge table kept in x order by an insertion window, fills spans by nonzero
winding per layer and sends each 8,192-pixel scanline to the exposure head on
16 DDR lanes with a forwarded clock. It holds eight SRAMs and a 72-pad ring.

![Routed chip](doc/images/sitiawan_rip_routed.png)

The picture shows the routed chip of run 006 (commit 3113a02, `make
picture`), with Metal2 to Metal5 and without the supply grid: the pad ring,
the bucket banks, aperture table and FIFO on the west side, the active tables
and band bitmaps on the east side, and the standard cells between them.

The design is **not signed off**. Run 006 took the chip from the stitched
placed database through the clock tree, routing, the routed-database ECO,
fill, seal ring and GDS, and ran `signoff` on it in both modes at every
corner: `SIGNOFF FAIL`, 27 checks passed, drc (metal density) and electrical
(slew and capacitance) failed. The misses stand in `signoff/pending` and in
the table below. The
RTL is frozen at commit a61e70a (see below).

## Targets and results

Each figure names the run and the commit it comes from. Runs are recorded in
`runs/`. Run 006 is the flow at commit 3113a02 on the RTL of a61e70a.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock | 100 MHz, 0.3 ns setup and 0.05 ns hold uncertainty | SDC at 10.0 ns with both uncertainties and 5% derate; `signoff` sdc passes | 006, 3113a02 |
| Setup, slow, both modes | met after extraction | +0.1975 ns (func, slow); shift +5.56 ns | `signoff` slack, 006 |
| Hold, slow and fast, both modes | met after extraction | +0.2716 ns (slow), +0.0747 ns (fast), same in both modes | `signoff` slack, 006 |
| Head lanes (DDR, 4.0 ns, 8 pF) | setup and hold met at slow and fast | met within the slack above; `signoff` port budgets pass | 006 |
| Sustained line rate | at most 512 cycles a line | `line_cycles` 485 | bench run workload, 006 |
| Active edges | at least 384 on a line | `active_edges` 464 | bench run workload, 006 |
| Start latency | at most 8 core cycles | `start_latency_cycles` 4 in every run | bench, 006 |
| Cell count | about 32,000 (plan) | 42,757 logic cells at `WINDOW_DEPTH` 16 | 002, a61e70a |
| Starting utilization | 52% | 54.1% at the floorplan (pending) | scripts/check_floorplan.tcl, 003 and 006 |
| Testbench, RTL and netlists | every run passes | 10 of 10 runs on RTL, synthesised and final netlists | `signoff` bench, gatesim, 006 |
| Coverage | 90% of lines and branches | passes; 7 branch points and no line left uncovered (`coverage/uncovered.txt` of the run) | `signoff` coverage, 006 |
| Mutants | 85% of 30, 70% of 20 | 27 of 30, 15 of 20 (survivors analysed in `runs/003`) | `signoff` mutants, 006 |
| Clock insertion | at most 3.5 ns, every flop and SRAM pin | 2.770 ns (slow), 1.794 ns (typical), 1.246 ns (fast) | scripts/check_clocks.tcl, 006 |
| Clock skew | at most 0.6 ns | func 0.588 / 0.409 / 0.311 ns; shift 0.632 ns at slow, a miss (pending) | scripts/check_clocks.tcl, 006 |
| Clock-pin slew | 150 ps at typical | met | `signoff` clocks, 006 |
| Hold buffers | under 8% of cell area | 1.26% (642 cells, 10,484 of 834,323 um2) | scripts/check_clocks.tcl, 006 |
| Idle power | at most 15% of full load | 13.26% (3.953 of 29.815 mW, typical) | scripts/power_windows.sh, 006 |
| Static IR drop | at most 3% per rail, fed at the pads | VDD 4.35 mV (0.36%), VSS 4.22 mV (0.35%) | `signoff` ir, 006 |
| Electromigration | DC current density within the LEF limits | worst 32% of the limit (VDD, Metal3 and Metal5) | scripts/check_em.py, 006 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no pair breaks it | scripts/check_tm2_spacing.py, 006 |
| Reset to known outputs | no X at any control output | none | scripts/reset_x.sh, 006 |
| Routing | Metal1 to Metal5, no overflow, no DRC | no overflow, 0 router violations, antennas clean | 005 and 006 |
| Layout DRC and LVS | clean, no waiver | LVS passes; DRC fails only on Metal2 to Metal5 density (M2.j, MxFil.h, pending) | `signoff` drc, lvs, 006 |
| Scan | four chains, host_data[3:0] to head_data[3:0] | 1,515 / 1,515 / 1,514 / 1,515 flops; the shift simulation passes on every chain of the final netlist | scripts/check_floorplan.tcl, scan_shift.sh, 006 |

## RTL freeze

The RTL is frozen at commit a61e70a, the RTL of every layout run since run
003 (recorded in `runs/runs.rst`). After the freeze an RTL change needs a
reason from a report, a review or a failing test. None of the misses of run
006 calls for one: each is mended in the flow (see `signoff/pending`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them in order |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | self-checking top-level testbench (ten runs) |
| `tests/` | generated vectors (`cases/`) and the benches of the own checks |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | synthesis settings and the project's own Tcl stages |
| `scripts/` | own checks: floorplan, TopMetal2 spacing, current density, four-state reset |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table and run records |

## Tools

The project needs these installed tools: `signoff` (the project's sign-off,
version 1.6d), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
its built-in slang front end, Verilator 5, Icarus Verilog, KLayout and the
IHP SG13G2 kit (`$PDK_ROOT`). Python 3 runs the model with its standard
library alone.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, vectors against the model, four-state reset simulation, `signoff` lock, design, bench, coverage and mutants, the flow through placement with its checks, scan stitching, `signoff --early` on the stitched placed database, the floorplan, chain and TopMetal2 checks and the scan shift simulation |
| `make function` | `signoff` lock, design, bench, coverage and mutants |
| `make synth`, `make floorplan`, `make place` | the flow's stages, each rerun when its inputs' content changes |
| `make early` | `signoff --early` on the stitched placed database |
| `make scan`, `make check-chains`, `make scan-shift` | scan stitching, the chain targets, the shift simulation through every chain |
| `make check-floorplan` | placed design against the floorplan targets |
| `make cases` | regenerate `tests/cases/` from the model |
| `make cts`, `make route`, `make eco`, `make gds` | clock tree, routing, the routed-database ECO (clock leaves, hold and setup on extracted parasitics), fill, seal ring and GDS |
| `make views` | hand-off LEF, netlists, SPEF and Liberty of each corner, and the mode SDCs |
| `make check-clocks`, `make power-windows`, `make final-checks` | clock insertion, skew and hold buffers with the clock plan; idle against full-load power; TopMetal2 spacing and current density |
| `make picture` | the routed picture of this README (needs ImageMagick) |
| `make signoff` | the whole flow to GDS and the views, `signoff run`, then the project's own scripts on the final database |

`.ci/run` calls `make ci`.
