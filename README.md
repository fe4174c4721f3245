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

The picture shows the routed chip of run 007 (`make picture`), with Metal2 to
Metal5 and without the supply grid: the pad ring, the bucket banks, aperture
table and FIFO on the west side, the active tables and band bitmaps on the
east side, and the standard cells between them.

The design is **not signed off**. Run 007 took the frozen RTL to a filled GDS
on the 52% outline of the locked limits (2,660 um die, 1,950 um core) and
ran `signoff` on it in both modes at every corner: `SIGNOFF FAIL
sitiawan_rip (not signed off): 27 passed; failed: clocks; open: electrical`.
Setup and hold are met everywhere on the extracted parasitics, and DRC, with
the metal density of every 800 um window, and LVS pass. The misses are slew and
capacitance on a few long nets at slow and typical, the clock-pin slew of one
branch of the engine's tree, and, in the project's own clock check, core_clk
skew and three SRAM clock leads. Each stands in `signoff/pending` with its
figure, cause and fix. The project's own `make signoff` from a clean checkout
has not been run on this flow.

## Targets and results

Each figure names the run and the commit it comes from. Runs are recorded in
`runs/`. Run 007 is the flow of the commits named in its record
(`runs/007_outline_closure.rst`) on the RTL of a61e70a; its sign-off run was
made on the final database of commit 4cf6530.

| Target | Required | Measured | Run, source |
|---|---|---|---|
| Core clock | 100 MHz, 0.3 ns setup and 0.05 ns hold uncertainty | SDC at 10.0 ns with both uncertainties and 5% derate; `signoff` sdc passes | 007 |
| Setup, both modes | met at slow, typical and fast after extraction | func +0.0701 / +0.9626 / +0.8177 ns; shift +6.9346 / +8.1534 / +8.8179 ns | `signoff` slack, 007 |
| Hold, both modes | met at slow, typical and fast after extraction | func +0.1113 / +0.1291 / +0.0950 ns; shift +0.1113 / +0.1291 / +0.0949 ns | `signoff` slack, 007 |
| Head lanes (DDR, 4.0 ns, 8 pF) | setup and hold met at slow and fast | met within the slack above; port budgets pass | `signoff` slack, 007 |
| Sustained line rate | at most 512 cycles a line | `line_cycles` 485 | bench run workload, 007 |
| Active edges | at least 384 on a line | `active_edges` 464 | bench run workload, 007 |
| Start latency | at most 8 core cycles | `start_latency_cycles` 4 in every run | bench, 007 |
| Die outline | 7.03 to 7.12 mm2 (locked at RTL freeze) | 2,660 um square, 7.076 mm2 | floorplan, 007 |
| Starting utilization | 52% | 51.95% at the floorplan | scripts/check_floorplan.tcl, 007 |
| Cell count | synthesised size within the specification's ceiling | 42,757 logic cells at `WINDOW_DEPTH` 16; `signoff` size passes | 002 and 007 |
| Testbench, RTL and netlists | every run passes | every run on RTL, synthesised and final netlists | `signoff` bench, gatesim, 007 |
| Coverage | 90% of lines and branches | passes | `signoff` coverage, 007 |
| Mutants | 85% of 30, 70% of 20 | 27 of 30 and 15 of 20 caught; the three survivors of this draw are listed in runs/007 and not yet analysed | `signoff` mutants, 007 |
| Slew, capacitance, fanout | within the Liberty limits at every corner | fast passes; 18 slew and 3 capacitance misses at slow, 3 and 1 at typical (pending) | `signoff` electrical, 007 |
| Clock insertion | at most 3.5 ns at every flop and SRAM pin | core_clk 3.017 ns (slow, func), host_clk 1.749 ns, spi_sck 1.632 ns from their pads | scripts/check_clocks.tcl, 007 |
| Clock skew | at most 0.6 ns | core_clk 0.870 ns at slow (pending); host_clk 0.335 ns, spi_sck 0.010 ns | scripts/check_clocks.tcl, 007 |
| SRAM clock lead | 0 to 0.3 ns ahead of the unit's registers | six of nine pins inside at every corner; u_bkt_ram1 -0.017 ns, u_aet_ram0 -0.007 ns, u_band_ram1 0.358 ns (pending) | scripts/check_clocks.tcl, 007 |
| Clock-pin slew | 150 ps at typical | 7 pins at 376.8 ps on one branch of the engine's tree (pending) | `signoff` clocks, 007 |
| Hold buffers | under 8% of cell area | 1.41% (739 cells) | scripts/check_clocks.tcl, 007 |
| Idle power | at most 15% of full load at slow | 13.19% at slow (3.214 of 24.379 mW), 13.15% at typical | scripts/power_windows.sh, 007 |
| Static IR drop | at most 3% per rail, fed at the pads | VDD 4.46 mV (0.37%), VSS 4.62 mV (0.39%) | `signoff` ir, 007 |
| Electromigration | DC current density within the LEF limits | worst 30% of the limit (Metal3 and Metal5) | scripts/check_em.py, 007 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no pair breaks it | scripts/check_tm2_spacing.py, 007 |
| Reset to known outputs | no X at any control output | none | scripts/reset_x.sh, 007 |
| Routing | Metal1 to Metal5, no overflow, no DRC | no overflow, 0 router violations; `signoff` routing and antenna pass | 007 |
| Layout DRC and LVS | clean, no waiver | DRC passes (3 of 3 items, density in every 800 um window included); LVS passes (28 of 28) | `signoff` drc, lvs, 007 |
| Scan | four chains, host_data[3:0] to head_data[3:0] | 1,515 / 1,515 / 1,514 / 1,515 flops; the shift simulation passes on every chain of the final netlist | scripts/check_floorplan.tcl, scan_shift.sh, 007 |
| Pads | 72 in the board order | every edge in order | scripts/pad_list.tcl, 007 |

## Closed and open

Closed in run 007, each by the check named in the table: the 52% outline,
setup and hold in both modes at every corner, the SRAM BIST inputs and the
FIFO read port (slew and capacitance), the antenna net of a hold chain, the
host_clk and spi_sck trees, idle power at slow, static IR drop, current
density, scan, the pad order, routing, DRC with the metal density of every
800 um window (the project's fill) and LVS.

Open, each in `signoff/pending` with its figure, cause and fix:

* slew and capacitance on a few nets at slow and typical (18 and 3 pins at
  slow), which the ECO's later reroutes detoured after its design repair;
  `repair_design` now runs again in the ECO's final step, which has not yet
  run in the flow;
* clock-pin slew on one upper-level branch of the engine's tree (7 pins at
  376.8 ps at typical);
* core_clk skew (0.870 ns at slow) and three SRAM clock leads;
* the slow timing models, up to 0.077 ns optimistic on hold at five ports;
* the three mutant survivors of run 007's draw, not yet analysed;
* the stricter antenna deck on run 007's GDS, whose report was lost;
* `make signoff` from a clean checkout, and the release, which have not been
  run on this flow.

The stricter antenna deck (`make antenna-strict`) found no marker on run
006's GDS with the project's fill. On run 007's GDS it ran for 7,985 s, but
its report was written relative to the GDS's folder and lost, so the check
failed without a result (pending); the script now makes its folder absolute.

## RTL freeze

The RTL is frozen at commit a61e70a, the RTL of every layout run since run
003 (recorded in `runs/runs.rst`). After the freeze an RTL change needs a
reason from a report, a review or a failing test. None of the misses of run
007 calls for one: each is mended in the flow (see `signoff/pending`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes, pad list (generated) |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them in order |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | self-checking top-level testbench (ten runs) |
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
| `make cts`, `make route`, `make eco`, `make gds` | clock tree, routing, the routed-database ECO (clock leaves and SRAM leads, repair in both modes and antenna nets on extracted parasitics), fill, seal ring and GDS |
| `make views`, `make check-views` | hand-off LEF, netlists, SPEF and Liberty of each corner and the mode SDCs; the views read back and timed against flat timing |
| `make check-clocks`, `make power-windows`, `make final-checks` | clock insertion, skew, SRAM leads and hold buffers with the clock plan; idle against full-load power at typical and slow; TopMetal2 spacing and current density |
| `make pad-list` | the pad list of the final database (`doc/pad_list.rst`), checked against the board order |
| `make antenna-strict` | the stricter copy of the kit's antenna deck on the final GDS (about two hours) |
| `make picture` | the routed picture of this README |
| `make signoff` | the whole flow to GDS and the views, `signoff run`, then the project's own scripts on the final database |

`.ci/run` calls `make ci`.
