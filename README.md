# Sitiawan-RIP

Sitiawan-RIP is a Gerber raster image processor for laser direct imaging, in
IHP SG13G2 at a 100 MHz core clock. The host streams flashed apertures, drawn
segments and polygon contours over a 16-bit source-synchronous bus; the chip
applies the panel's scale and skew correction, expands every primitive into
edges, files them by starting scanline, sweeps each scanline with an active
edge table kept in x order by an insertion window, fills spans by nonzero
winding per layer and sends each 8,192-pixel scanline to the exposure head on
16 DDR lanes with a forwarded clock. It holds eight SRAMs and a 72-pad ring
on a 2,660 um die.

![Routed chip](doc/images/sitiawan_rip_routed.png)

The picture shows the routed chip of run 008 (`make picture`), with Metal2 to
Metal5 and without the supply grid: the pad ring, the bucket banks, aperture
table and FIFO on the west side, the active tables and band bitmaps on the
east side, and the standard cells between them.

The design is **not signed off**. Run 008 took run 007's routed database
through the current ECO and finishing stage to a filled GDS and ran
`signoff` on it in both modes at every corner: `SIGNOFF PASS sitiawan_rip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`.
Every check of the command passed, DRC and LVS included. The project's own
scripts pass on the same database, the view check on views written again
with the pads' input capacitance ranges (`runs/008_clock_closure.rst`,
section 8.9). The chip is not signed off because the project's `make
signoff` has not been run from a clean checkout on this flow (it rebuilds
from synthesis and takes about seven hours). Release 1.0 has not been made
(see Release).

## Targets and results

Each figure names the run and the commit it comes from. Runs are recorded in
`runs/`. Run 008 is run 007's routed database (synthesis, placement, clock
tree and routing of the commits in `runs/007_outline_closure.rst`, on the
RTL of a61e70a) taken through the ECO, finishing stage and sign-off of
commit 1540c14 (`runs/008_clock_closure.rst`).

| Target | Required | Measured | Run, source |
|---|---|---|---|
| Core clock | 100 MHz, 0.3 ns setup and 0.05 ns hold uncertainty | SDC at 10.0 ns with both uncertainties and 5% derate; `signoff` sdc passes | 008 |
| Setup, both modes | met at slow, typical and fast after extraction | func +0.0366 / +0.9804 / +0.8319 ns; shift +7.0530 / +8.2230 / +8.8612 ns | `signoff` slack, 008 |
| Hold, both modes | met at slow, typical and fast after extraction | func +0.1287 / +0.1389 / +0.1004 ns; shift +0.1287 / +0.1388 / +0.0821 ns | `signoff` slack, 008 |
| Head lanes (DDR, 4.0 ns, 8 pF) | setup and hold met at slow and fast | met within the slack above; port budgets pass | `signoff` slack, 008 |
| Sustained line rate | at most 512 cycles a line | `line_cycles` 485 | bench run workload, 008 |
| Active edges | at least 384 on a line | `active_edges` 464 | bench run workload, 008 |
| Start latency | at most 8 core cycles | `start_latency_cycles` 4 in every run | bench, 008 |
| Die outline | 7.03 to 7.12 mm2 (locked at RTL freeze) | 2,660 um square, 7.076 mm2 | floorplan, 007 |
| Starting utilization | 52% | 51.95% at the floorplan | scripts/check_floorplan.tcl, 007 and 008 |
| Cell count | synthesised size within the specification's ceiling | 42,757 logic cells at `WINDOW_DEPTH` 16; `signoff` size passes | 002 and 008 |
| Testbench, RTL and netlists | every run passes | all eleven runs on RTL, synthesised and final netlists | `signoff` bench, gatesim, 008 |
| Coverage | 90% of lines and branches | 99.78% of lines, 99.60% of branches | `signoff` coverage, 008 |
| Mutants | 85% of 30, 70% of 20 | 28 of 30 and 15 of 20 caught; the two survivors of the draw show at no pin (`runs/008_clock_closure.rst`) | `signoff` mutants, 008 |
| Slew, capacitance, fanout | within the Liberty limits at every corner | no pin over at slow, typical or fast in either mode | `signoff` electrical, 008 |
| Clock insertion | at most 3.5 ns at every flop and SRAM pin | core_clk 3.051 ns at most (slow, shift), host_clk 1.758 ns, spi_sck 1.742 ns from their pads | scripts/check_clocks.tcl, 008 |
| Clock skew | at most 0.6 ns | core_clk 0.543 ns (func) and 0.562 ns (shift) at slow, 0.374 ns at typical; host_clk 0.353 ns, spi_sck 0.124 ns | scripts/check_clocks.tcl, 008 |
| SRAM clock lead | 0 to 0.3 ns ahead of the unit's registers | every SRAM pin inside at every corner, 0.007 ns (u_aet_ram0, slow) to 0.282 ns (u_bkt_ram1, slow) | scripts/check_clocks.tcl, 008 |
| Clock-pin slew | 150 ps at typical | 73.787 ps at most at typical (u_core/u_head_out/word_rest_q[35]$_DFFE_PN0P_/CLK) | `signoff` clocks, 008 |
| Hold buffers | under 8% of cell area | 1.33% (699 cells) | scripts/check_clocks.tcl, 008 |
| Idle power | at most 15% of full load at slow | 13.10% at slow (3.243 of 24.761 mW), 13.06% at typical | scripts/power_windows.sh, 008 |
| Static IR drop | at most 3% per rail, fed at the pads | VDD 4.51 mV (0.38%), VSS 4.66 mV (0.39%) | `signoff` ir, 008 |
| Electromigration | DC current density within the LEF limits | worst 30% of the limit (Metal3 and Metal5) | scripts/check_em.py, 008 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no pair breaks it | scripts/check_tm2_spacing.py, 008 |
| Reset to known outputs | no X at any control output | none | scripts/reset_x.sh, 008 |
| Routing | Metal1 to Metal5, no overflow, no DRC | no overflow, 0 router violations; `signoff` routing and antenna pass | 008 |
| Layout DRC and LVS | clean, no waiver | DRC passes (3 of 3 items, density in every 800 um window included); LVS passes (28 of 28) | `signoff` drc, lvs, 008 |
| Strict antenna deck | no gate over the kit's ratios (up to 220 may stand) | 0 markers on run 008's GDS (7,530 s) and on run 007's | scripts/antenna_strict.sh, 008 |
| Scan | four chains, host_data[3:0] to head_data[3:0] | 1,515 / 1,515 / 1,514 / 1,515 flops; the shift simulation passes on every chain of the final netlist | scripts/check_floorplan.tcl, scan_shift.sh, 008 |
| Pads | 72 in the board order | every edge in order | scripts/pad_list.tcl, 008 |
| Hand-off views | LEF, netlists, SPEF, SDC and Liberty read back; models within 0.05 ns of flat timing | every view reads back; models within 0.026 ns on every judged port group at every corner | scripts/check_views.tcl on views of run 008's database, section 8.9 |

## Closed and open

Closed in run 008, each by the check named in the table: slew, capacitance
and fanout at every corner, the clock-pin slew, core_clk skew in both modes
at every corner and every SRAM clock lead, besides what run 007 closed (the
52% outline, setup and hold in both modes at every corner, the SRAM BIST
inputs and FIFO read port, the host_clk and spi_sck trees, idle power at
slow, static IR drop, current density, scan, the pad order, routing, DRC
with the metal density of every 800 um window, and LVS). The stricter
antenna deck found no marker on run 007's GDS or on run 008's. The timing
models match flat timing on every judged port group since each input pin
carries its pad's capacitance ranges (views of run 008's database written
again, section 8.9 of its record).

Open, each in `signoff/pending` with its figure and cause where it has a
row:

* `make signoff` from a clean checkout on this flow, and the release. Run
  008 reused run 007's routed database, and the tree stage's script has
  changed since (the registers on branch nets and the leaf splits), so
  HEAD's `make signoff` rebuilds a new tree and does not reproduce run 008
  exactly.

## Release

Release 1.0 has not been made. It needs one `make signoff` from a clean
clone of the release commit with build/ empty, which rebuilds synthesis,
placement, the tree, routing, the ECO and the views before `signoff` and
the project's scripts (about seven hours on this machine at the pinned
thread counts), and its record in `runs/`. The best routed database is run
008's (commit 1540c14).

## RTL freeze

The RTL is frozen at commit a61e70a, the RTL of every layout run since run
003 (recorded in `runs/runs.rst`). After the freeze an RTL change needs a
reason from a report, a review or a failing test. None of the misses of runs
007 and 008 called for one: each was mended in the flow.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes, pad list (generated) |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them in order |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | self-checking top-level testbench (eleven runs) |
| `tests/` | generated vectors (`cases/`) and the benches of the own checks |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | synthesis settings and the project's own Tcl stages |
| `scripts/` | own checks: floorplan, clocks, power, pad list, views, TopMetal2 spacing, current density, four-state reset, scan shift, strict antenna deck, wire RC |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table and run records |

## Tools

The project needs these installed tools: `signoff` (the project's sign-off,
version 1.6d), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
its built-in slang front end, Verilator 5, Icarus Verilog, KLayout, ImageMagick
(for the picture) and the IHP SG13G2 kit (`$PDK_ROOT`). Python 3 runs the
model with its standard library alone.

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
| `make cts`, `make route`, `make eco`, `make fix`, `make gds` | clock tree, routing, the routed-database ECO on extracted parasitics (clock leaves, registers on branch nets, the trees' spread and SRAM leads; repair in both modes; antenna nets; a last pass on slew, capacitance and fanout), a strong buffer for each weak driver of a long wire on the last setup paths, fill, seal ring and GDS |
| `make views`, `make check-views` | hand-off LEF, netlists, SPEF and Liberty of each corner and the mode SDCs; the views read back and timed against flat timing |
| `make check-clocks`, `make power-windows`, `make final-checks` | clock insertion, skew, SRAM leads and hold buffers with the clock plan; idle against full-load power at typical and slow; TopMetal2 spacing and current density |
| `make pad-list` | the pad list of the final database (`doc/pad_list.rst`), checked against the board order |
| `make antenna-strict` | the stricter copy of the kit's antenna deck on the final GDS (about two hours) |
| `make picture` | the routed picture of this README |
| `make signoff` | the whole flow to GDS and the views, `signoff run`, then the project's own scripts on the final database and its views |

`.ci/run` calls `make ci`.
