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

The picture shows the routed chip of run 010 (`make picture`), with Metal2 to
Metal5 and without the supply grid: the pad ring, the bucket banks, aperture
table and FIFO on the west side, the active tables and band bitmaps on the
east side, and the standard cells between them.

The design is **not signed off**: no single uninterrupted `make signoff`
from a clean clone has yet given SIGNOFF PASS with every own script
passing. Where it stands:

* Run 010, the release run, rebuilt every result from synthesis with one
  uninterrupted `make signoff` in a fresh clone of commit ba65ca3 with
  `build/` empty (4 h 31 min). `signoff` passed in both modes at every corner,
  `SIGNOFF PASS sitiawan_rip: 30 passed; not applicable: frozen, rebuilt, levels, faults`,
  DRC, LVS and the record of the figures included, and every own script
  passed but the clock check: core_clk skew is 0.619 ns at slow in both
  modes, 19 ps over the 0.6 ns cap (`runs/010_release_run.rst`).
* Commit 8603083 adds a core_clk skew step to the fix stage after the ECO.
  Run 011 ran `make signoff` at that commit from the fix stage on, reusing
  run 010's stages from synthesis to the ECO, whose inputs the commit leaves
  unchanged. The clock check passed (skew 0.559 ns at slow), but `signoff`
  failed on clock-pin slew: the step had taken two registers off a late leaf
  onto the leaf's long input wire, and their clock pins reached 188.3 ps at
  typical against 150 ps (`runs/011_skew_fix.rst`).
* The fix stage no longer makes that move (commit c35d61d); with the SRAM
  branches retuned and the late leaf resized it gives core_clk skew 0.589 ns at slow
  (the clock check passes at every corner), clock-pin edges of 80.3 ps at
  most and setup +0.12 ns on run 010's ECO database, a trial only.

The remaining step is one uninterrupted `make signoff` from a clean clone of
the current commit (about four and a half hours on this machine).

## Targets and results

Each figure names the run and the commit it comes from. Runs are recorded in
`runs/`. Run 010 ran every stage at commit ba65ca3; run 011 ran the fix
stage and everything after it at commit 8603083 on run 010's earlier stages.
Both are on the RTL of a61e70a.

| Target | Required | Measured | Run, source |
|---|---|---|---|
| Core clock | 100 MHz, 0.3 ns setup and 0.05 ns hold uncertainty | SDC at 10.0 ns with both uncertainties and 5% derate; `signoff` sdc passes | 010 |
| Setup, both modes | met at slow, typical and fast after extraction | func +0.1205 / +0.9170 / +0.8053 ns; shift +7.1087 / +8.2587 / +8.8827 ns | `signoff` slack, 010 |
| Hold, both modes | met at slow, typical and fast after extraction | func +0.2067 / +0.1487 / +0.0787 ns; shift +0.2066 / +0.1487 / +0.0787 ns | `signoff` slack, 010 |
| Head lanes (DDR, 4.0 ns, 8 pF) | setup and hold met at slow and fast | met within the slack above; port budgets pass | `signoff` slack, clocks, 010 |
| Sustained line rate | at most 512 cycles a line | `line_cycles` 485 | bench run workload, 010 |
| Active edges | at least 384 on a line | `active_edges` 464 | bench run workload, 010 |
| Start latency | at most 8 core cycles | `start_latency_cycles` 4 in every run | bench, 010 |
| Die outline | 7.03 to 7.12 mm2 (locked at RTL freeze) | 2,660 um square, 7.076 mm2 | `signoff` goals, 010 |
| Starting utilization | 52% | 51.95% at the floorplan | scripts/check_floorplan.tcl, 010 |
| Cell count | synthesised size within the specification's ceiling | 42,757 logic cells at `WINDOW_DEPTH` 16; `signoff` size passes | 010 |
| Testbench, RTL and netlists | every run passes | all eleven runs on RTL, synthesised and final netlists | `signoff` bench, gatesim, 010 |
| Coverage | 90% of lines and branches | 99.78% of lines, 99.60% of branches | `signoff` coverage, 010 |
| Mutants | 85% of 30, 70% of 20 | 28 of 30 and 15 of 20 caught; the two survivors of the draw show at no pin (`runs/008_clock_closure.rst`) | `signoff` mutants, 010 |
| Slew, capacitance, fanout | within the Liberty limits at every corner | no pin over at slow, typical or fast in either mode | `signoff` electrical, 010 |
| Clock insertion | at most 3.5 ns at every flop and SRAM pin | core_clk 3.056 ns at slow in both modes; host_clk 1.821 ns and spi_sck 1.694 ns from their pads; host_clk registers 2.976 ns through the test multiplexer in the shift mode | scripts/check_clocks.tcl, 010, 011 |
| Clock skew | at most 0.6 ns | **missed in run 010**: core_clk 0.619 ns at slow in both modes (2.438 ns at u_bkt_ram1's clock pin to 3.056 ns); met at typical (0.413 ns) and fast (0.305 and 0.315 ns). host_clk 0.475 ns, spi_sck 0.121 ns. Run 011 met it (0.559 / 0.394 / 0.299 ns) but missed the clock-pin slew (below) | scripts/check_clocks.tcl, 010, 011 |
| SRAM clock lead | 0 to 0.3 ns ahead of the unit's registers | every SRAM pin inside at every corner, 0.011 ns (u_aper_ram, fast) to 0.247 ns (u_bkt_ram1, slow) | scripts/check_clocks.tcl, 010 |
| Clock-pin slew | 150 ps at typical | 80.303 ps at most at typical; **missed in run 011**: 188.3 ps at two u_head_out registers moved by the skew step | `signoff` clocks, 010, 011 |
| Hold buffers | under 8% of cell area | 1.16% (606 cells) | scripts/check_clocks.tcl, 010 |
| Idle power | at most 15% of full load at slow | 13.05% at slow (3.229 of 24.747 mW), 13.01% at typical | scripts/power_windows.sh, 010 |
| Static IR drop | at most 3% per rail, fed at the pads | VDD 4.23 mV (0.35%), VSS 4.68 mV (0.39%) | `signoff` ir, 010 |
| Electromigration | DC current density within the LEF limits | worst 30% of the limit (Metal3 and Metal5) | scripts/check_em.py, 010 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no pair breaks it | scripts/check_tm2_spacing.py, 010 |
| Reset to known outputs | no X at any control output | none | scripts/reset_x.sh, 010 |
| Routing | Metal1 to Metal5, no overflow, no DRC | no overflow, 0 router violations; `signoff` routing and antenna pass | 010 |
| Layout DRC and LVS | clean, no waiver | DRC passes (3 of 3 items, density in every 800 um window included, 6,208 s); LVS passes (28 of 28) | `signoff` drc, lvs, 010 |
| Strict antenna deck | no gate over the kit's ratios (up to 220 may stand) | 0 markers, none over 220 (metal) or 22 (via) (7,502 s) | scripts/antenna_strict.sh on run 010's GDS |
| Scan | four chains, host_data[3:0] to head_data[3:0] | 1,515 / 1,515 / 1,514 / 1,515 flops; the shift simulation passes on every chain of the final netlist | scripts/check_floorplan.tcl, scan_shift.sh, 010 |
| Pads | 72 in the board order | every edge in order | scripts/pad_list.tcl, 010 |
| Hand-off views | LEF, netlists, SPEF, SDC and Liberty read back; models within 0.05 ns of flat timing | every view reads back; models within 0.026 ns on every judged port group at every corner | scripts/check_views.tcl, 010 |

Run 011 (commit 8603083: the fix stage to the end, on run 010's earlier
stages) gives `SIGNOFF FAIL sitiawan_rip (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults`: clock-pin slew 188.3 ps at typical at
`u_head_out/bm_rd_en` and `bm_rd_addr[8]` (2 of 6,060 pins), with every
other check passing (DRC 6,150 s, LVS 28 of 28); setup func +0.1240 / +0.9159 / +0.8045 ns,
hold func +0.2067 / +0.1142 / +0.0628 ns at slow / typical / fast; idle power 13.05% at slow.
Its clock check passes at every corner in both modes (core_clk skew 0.559 /
0.394 / 0.299 ns), and so does every other own script; the strict antenna
deck found no marker on its GDS (`runs/011_skew_fix.rst`).

## Closed and open

Closed in run 010 from a clean clone, each by the check named in the table:
setup and hold in both modes at every corner, slew, capacitance and fanout,
the clock-pin slew, core_clk insertion in both modes (the shift-mode branch
of run 009 is mended: the host_clk registers take core_clk through the test
multiplexer at 2.501 to 2.976 ns at slow, against 3.167 to 3.611 ns), every
SRAM clock lead, the host_clk and spi_sck trees, hold-buffer area, idle
power at slow, static IR drop, current density, TopMetal2 spacing, the
four-state reset, scan, the pad order, routing, DRC with the metal density
of every 800 um window, LVS, the strict antenna deck, the hand-off views
and the record of the figures.

Open:

* core_clk skew at slow: 0.619 ns in run 010, 19 ps over. The ECO keeps an
  SRAM pin that leads its own unit by up to 0.25 ns however early that is
  on the whole tree (u_bkt_ram1 at 2.438 ns), and the tree stage split two
  u_head_out registers onto a leaf 0.12 ns of wire from its parent (3.056
  ns). The fix stage now measures the skew on the ECO's parasitics and
  retunes the early SRAM branches and the late leaf (design review L22).
  Its first form (run 011) met the skew but took the leaf's registers onto
  the long wire and broke the clock-pin slew; the current form is tried
  only on run 010's ECO database. Row `clock_skew_func` in
  `signoff/pending`.
* An uninterrupted `make signoff` from a clean clone of the current commit.

## Release

Release 1.0 has not been made. Run 010, the release run of commit ba65ca3,
passes `signoff` (SIGNOFF PASS, 30 checks, 104 minutes) and every own script
but the clock check, whose skew at slow misses by 19 ps. The whole run took
4 h 31 min on this machine at the pinned thread counts, the last part shared
with run 011. The release needs one uninterrupted `make signoff` from a
clean clone of a commit whose fix stage closes the skew. Of the routed
databases, run 010's is the best (the sign-off passes on it; run 011's fails
on clock-pin slew), and the pad list, the clock plan, the power figures and
the picture are generated from it.

## RTL freeze

The RTL is frozen at commit a61e70a, the RTL of every layout run since run
003 (recorded in `runs/runs.rst`). After the freeze an RTL change needs a
reason from a report, a review or a failing test. None of the misses of runs
007 to 009 called for one: each was mended in the flow.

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
| `make cts`, `make route`, `make eco`, `make fix`, `make gds` | clock tree, routing, the routed-database ECO on extracted parasitics (clock leaves, registers on branch nets, the trees' spread and SRAM leads; repair in both modes; antenna nets; a last pass on slew, capacitance and fanout), the fix stage (core_clk skew within its target on the ECO's parasitics, then a strong buffer for each weak driver of a long wire on the last setup paths), fill, seal ring and GDS |
| `make views`, `make check-views` | hand-off LEF, netlists, SPEF and Liberty of each corner and the mode SDCs; the views read back and timed against flat timing |
| `make check-clocks`, `make power-windows`, `make final-checks` | clock insertion, skew, SRAM leads and hold buffers with the clock plan; idle against full-load power at typical and slow; TopMetal2 spacing and current density |
| `make pad-list` | the pad list of the final database (`doc/pad_list.rst`), checked against the board order |
| `make antenna-strict` | the stricter copy of the kit's antenna deck on the final GDS (about two hours) |
| `make picture` | the routed picture of this README |
| `make signoff` | the whole flow to GDS and the views, `signoff run`, then the project's own scripts on the final database and its views |

`.ci/run` calls `make ci`.
