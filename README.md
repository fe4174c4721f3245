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

The picture shows the routed chip of run 009 (`make picture`), with Metal2 to
Metal5 and without the supply grid: the pad ring, the bucket banks, aperture
table and FIFO on the west side, the active tables and band bitmaps on the
east side, and the standard cells between them.

The design is **not signed off**. Run 009, the release run, rebuilt every
result from synthesis with `make signoff` in a fresh clone with `build/`
empty, and `signoff` passed in both modes at every corner:
`SIGNOFF PASS sitiawan_rip: 30 passed; not applicable: frozen, rebuilt, levels, faults`.
Every check of the command passed, DRC, LVS and the record of the figures
included. The project's own clock check fails on that database: core_clk
skew in the shift mode is 1.148 ns at slow and 0.648 ns at typical, the
host_clk registers' insertion in the shift mode 3.611 ns at slow, and the
functional skew at slow 0.604 ns, against 0.6 and 3.5 ns (pending, below).
Every other own script passes. Release 1.0 has not been made (see Release).

Run 009 ran in two parts in one build folder: commit ab92c75 from synthesis
to the ECO, which ended with one setup path at -0.237 ns, then commit
6ecc11e, which adds the fix stage after the ECO and leaves every earlier
stage's inputs unchanged, from the fix stage to the end
(`runs/009_release_run.rst`).

## Targets and results

Each figure names the run and the commit it comes from. Runs are recorded in
`runs/`. Run 009's stages up to the ECO ran at commit ab92c75 and the rest
at commit 6ecc11e, on the RTL of a61e70a (`runs/009_release_run.rst`).

| Target | Required | Measured | Run, source |
|---|---|---|---|
| Core clock | 100 MHz, 0.3 ns setup and 0.05 ns hold uncertainty | SDC at 10.0 ns with both uncertainties and 5% derate; `signoff` sdc passes | 009 |
| Setup, both modes | met at slow, typical and fast after extraction | func +0.0347 / +0.8228 / +0.7576 ns; shift +6.7881 / +8.0746 / +8.7796 ns | `signoff` slack, 009 |
| Hold, both modes | met at slow, typical and fast after extraction | func +0.3136 / +0.1817 / +0.1005 ns; shift +0.1481 / +0.1114 / +0.0948 ns | `signoff` slack, 009 |
| Head lanes (DDR, 4.0 ns, 8 pF) | setup and hold met at slow and fast | met within the slack above; port budgets pass | `signoff` slack, clocks, 009 |
| Sustained line rate | at most 512 cycles a line | `line_cycles` 485 | bench run workload, 009 |
| Active edges | at least 384 on a line | `active_edges` 464 | bench run workload, 009 |
| Start latency | at most 8 core cycles | `start_latency_cycles` 4 in every run | bench, 009 |
| Die outline | 7.03 to 7.12 mm2 (locked at RTL freeze) | 2,660 um square, 7.076 mm2 | `signoff` goals, 009 |
| Starting utilization | 52% | 51.95% at the floorplan | scripts/check_floorplan.tcl, 009 |
| Cell count | synthesised size within the specification's ceiling | 42,757 logic cells at `WINDOW_DEPTH` 16; `signoff` size passes | 009 |
| Testbench, RTL and netlists | every run passes | all eleven runs on RTL, synthesised and final netlists | `signoff` bench, gatesim, 009 |
| Coverage | 90% of lines and branches | 99.78% of lines, 99.60% of branches | `signoff` coverage, 009 |
| Mutants | 85% of 30, 70% of 20 | 28 of 30 and 15 of 20 caught; the two survivors of the draw show at no pin (`runs/008_clock_closure.rst`) | `signoff` mutants, 009 |
| Slew, capacitance, fanout | within the Liberty limits at every corner | no pin over at slow, typical or fast in either mode | `signoff` electrical, 009 |
| Clock insertion | at most 3.5 ns at every flop and SRAM pin | **missed in the shift mode**: 3.611 ns at the host_clk registers at slow (through the test multiplexer); functional core_clk 3.068 ns, host_clk 1.832 ns and spi_sck 1.722 ns from their pads | scripts/check_clocks.tcl, 009 |
| Clock skew | at most 0.6 ns | **missed**: core_clk 0.604 ns (func) and 1.148 ns (shift) at slow, 0.648 ns (shift) at typical; met at typical func (0.421 ns) and at fast (0.355 and 0.408 ns); host_clk 0.445 ns, spi_sck 0.121 ns | scripts/check_clocks.tcl, 009 |
| SRAM clock lead | 0 to 0.3 ns ahead of the unit's registers | every SRAM pin inside at every corner, 0.005 ns (u_band_ram0, slow) to 0.238 ns (u_bkt_ram1, slow) | scripts/check_clocks.tcl, 009 |
| Clock-pin slew | 150 ps at typical | 71.356 ps at most at typical (u_core/u_head_out/word_rest_q[16]$_DFFE_PN0P_/CLK) | `signoff` clocks, 009 |
| Hold buffers | under 8% of cell area | 1.30% (682 cells) | scripts/check_clocks.tcl, 009 |
| Idle power | at most 15% of full load at slow | 13.08% at slow (3.241 of 24.780 mW), 13.03% at typical | scripts/power_windows.sh, 009 |
| Static IR drop | at most 3% per rail, fed at the pads | VDD 4.23 mV (0.35%), VSS 4.68 mV (0.39%) | `signoff` ir, 009 |
| Electromigration | DC current density within the LEF limits | worst 30% of the limit (Metal3 and Metal5) | scripts/check_em.py, 009 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no pair breaks it | scripts/check_tm2_spacing.py, 009 |
| Reset to known outputs | no X at any control output | none | scripts/reset_x.sh, 009 |
| Routing | Metal1 to Metal5, no overflow, no DRC | no overflow, 0 router violations; `signoff` routing and antenna pass | 009 |
| Layout DRC and LVS | clean, no waiver | DRC passes (3 of 3 items, density in every 800 um window included, 4,989 s); LVS passes (28 of 28) | `signoff` drc, lvs, 009 |
| Strict antenna deck | no gate over the kit's ratios (up to 220 may stand) | 8 markers, none over 220 (worst ratio 200.5, two gates on Metal4 to TopMetal2) | scripts/antenna_strict.sh on run 009's GDS (6,273 s) |
| Scan | four chains, host_data[3:0] to head_data[3:0] | 1,515 / 1,515 / 1,514 / 1,515 flops; the shift simulation passes on every chain of the final netlist | scripts/check_floorplan.tcl, scan_shift.sh, 009 |
| Pads | 72 in the board order | every edge in order | scripts/pad_list.tcl, 009 |
| Hand-off views | LEF, netlists, SPEF, SDC and Liberty read back; models within 0.05 ns of flat timing | every view reads back; models within 0.026 ns on every judged port group at every corner | scripts/check_views.tcl, 009 |

## Closed and open

Closed in run 009 from a clean clone, each by the check named in the table:
setup and hold in both modes at every corner, slew, capacitance and fanout,
the clock-pin slew, every SRAM clock lead, the host_clk and spi_sck trees in
the functional mode, hold-buffer area, idle power at slow, static IR drop,
current density, TopMetal2 spacing, the four-state reset, scan, the pad
order, routing, DRC with the metal density of every 800 um window, LVS, the
strict antenna deck, the hand-off views and the record of the figures. The
timing models match flat timing since each input pin carries its pad's
capacitance ranges (`runs/008_clock_closure.rst`, section 8.9).

Open, each in `signoff/pending` with its figure and cause:

* core_clk skew and insertion in the shift mode at slow and typical, and
  the functional skew at slow (0.604 ns). In the shift mode the host_clk
  registers take core_clk through the test multiplexer, behind a chain of
  six buf_2 that the tree stage adds to balance that branch. The tree stage
  hung the FIFO's core_clk port on the chain's last net, 180 um away, so
  that buf_2 drives 0.22 pF (0.561 ns, then 0.448 ns in the multiplexer at
  slow) and the branch lands 0.55 ns late. Run 008, on run 007's tree, met
  both (0.562 and 0.543 ns). The tree stage now leaves the chains out
  (`runs/009_release_run.rst`, section 9.8); that has not yet run through
  routing and sign-off;
* an uninterrupted `make signoff` from a clean clone of one commit: run 009
  ran in two parts (above).

## Release

Release 1.0 has not been made. The release run, run 009, passes `signoff`
(SIGNOFF PASS, 30 checks, 83 minutes) and every own script but the clock
check, whose shift-mode skew and insertion misses are open. The whole run
takes about four and a half hours on this machine at the pinned thread
counts (synthesis to the ECO 2 h 15 min, the fix stage to the end of the
own scripts 2 h 3 min). The release needs the shift branch mended, which the
tree stage's change after run 009 aims at, and one uninterrupted `make
signoff` from a clean clone of that commit. Of the
routed databases, run 009's is the one that `make` rebuilt from committed
files (commits ab92c75 and 6ecc11e; the current tree stage differs from
theirs); run 008's met the clock check too but reused run 007's tree and
routing.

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
| `make cts`, `make route`, `make eco`, `make fix`, `make gds` | clock tree, routing, the routed-database ECO on extracted parasitics (clock leaves, registers on branch nets, the trees' spread and SRAM leads; repair in both modes; antenna nets; a last pass on slew, capacitance and fanout), a strong buffer for each weak driver of a long wire on the last setup paths, fill, seal ring and GDS |
| `make views`, `make check-views` | hand-off LEF, netlists, SPEF and Liberty of each corner and the mode SDCs; the views read back and timed against flat timing |
| `make check-clocks`, `make power-windows`, `make final-checks` | clock insertion, skew, SRAM leads and hold buffers with the clock plan; idle against full-load power at typical and slow; TopMetal2 spacing and current density |
| `make pad-list` | the pad list of the final database (`doc/pad_list.rst`), checked against the board order |
| `make antenna-strict` | the stricter copy of the kit's antenna deck on the final GDS (about two hours) |
| `make picture` | the routed picture of this README |
| `make signoff` | the whole flow to GDS and the views, `signoff run`, then the project's own scripts on the final database and its views |

`.ci/run` calls `make ci`.
