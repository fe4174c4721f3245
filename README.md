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

The picture shows the routed chip of run 012 (`make picture`), with Metal2 to
Metal5 and without the supply grid: the pad ring, the bucket banks, aperture
table and FIFO on the west side, the active tables and band bitmaps on the
east side, and the standard cells between them.

The design is **signed off** as release 1.0: run 012, one uninterrupted
`make signoff` from a fresh clone of commit e41e368 with `build/` and `HOME`
empty (4 h 50 min), gave
`SIGNOFF PASS sitiawan_rip: 30 passed; not applicable: frozen, rebuilt, levels, faults`,
DRC, LVS and the record of the figures included, and every own script of
the project passed on its final database and views, the clock check
included (core_clk skew 0.589 ns at slow against 0.6 ns). The strict
antenna deck found no marker on its GDS (`runs/012_release_run.rst`).

The run's fix stage is the one that closed the last miss of run 010
(core_clk skew 0.619 ns at slow): it measures the skew on the ECO's
extracted parasitics, gives the early SRAM branches a slower cell timed in
place and resizes the late leaf, and judges each change also by its
registers' clock edge, so the clock-pin slew of run 011 (188.3 ps) does not
recur (80.306 ps at most at typical).

## Targets and results

Each figure names the run and the commit it comes from. Runs are recorded in
`runs/`. Every figure below is from run 012, the release run at commit
e41e368 (RTL of a61e70a), unless another run is named.

| Target | Required | Measured | Run, source |
|---|---|---|---|
| Core clock | 100 MHz, 0.3 ns setup and 0.05 ns hold uncertainty | SDC at 10.0 ns with both uncertainties and 5% derate; `signoff` sdc passes | 012 |
| Setup, both modes | met at slow, typical and fast after extraction | func +0.1202 / +0.9170 / +0.8053 ns; shift +7.1087 / +8.2587 / +8.8827 ns | `signoff` slack, 012 |
| Hold, both modes | met at slow, typical and fast after extraction | func +0.2067 / +0.1142 / +0.0628 ns; shift +0.2066 / +0.1141 / +0.0628 ns | `signoff` slack, 012 |
| Head lanes (DDR, 4.0 ns, 8 pF) | setup and hold met at slow and fast | met within the slack above; port budgets pass | `signoff` slack, clocks, 012 |
| Sustained line rate | at most 512 cycles a line | `line_cycles` 485 | bench run workload, 012 |
| Active edges | at least 384 on a line | `active_edges` 464 | bench run workload, 012 |
| Start latency | at most 8 core cycles | `start_latency_cycles` 4 in every run | bench, 012 |
| Die outline | 7.03 to 7.12 mm2 (locked at RTL freeze) | 2,660 um square, 7.076 mm2 | `signoff` goals, 012 |
| Starting utilization | 52% | 51.95% at the floorplan | scripts/check_floorplan.tcl, 012 |
| Cell count | synthesised size within the specification's ceiling | 42,757 logic cells at `WINDOW_DEPTH` 16; `signoff` size passes | 012 |
| Testbench, RTL and netlists | every run passes | all eleven runs on RTL, synthesised and final netlists | `signoff` bench, gatesim, 012 |
| Coverage | 90% of lines and branches | 99.78% of lines, 99.60% of branches | `signoff` coverage, 012 |
| Mutants | 85% of 30, 70% of 20 | 28 of 30 and 15 of 20 caught; the two survivors of the draw show at no pin (`runs/008_clock_closure.rst`) | `signoff` mutants, 012 |
| Slew, capacitance, fanout | within the Liberty limits at every corner | no pin over at slow, typical or fast in either mode | `signoff` electrical, 012 |
| Clock insertion | at most 3.5 ns at every flop and SRAM pin | core_clk 3.057 ns at slow in both modes; host_clk 1.821 ns and spi_sck 1.694 ns from their pads; host_clk registers 2.976 ns through the test multiplexer in the shift mode | scripts/check_clocks.tcl, 012 |
| Clock skew | at most 0.6 ns | core_clk 0.589 ns at slow in both modes (2.468 ns at u_aet_ram1's clock pin to 3.057 ns), 0.405 ns at typical, 0.303 and 0.313 ns at fast (func, shift); host_clk 0.475 ns, spi_sck 0.121 ns at slow. Run 010 had 0.619 ns at slow (`runs/010_release_run.rst`) | scripts/check_clocks.tcl, 012 |
| SRAM clock lead | 0 to 0.3 ns ahead of the unit's registers | every SRAM pin inside at every corner, 0.011 ns (u_aper_ram, fast) to 0.209 ns (u_band_ram0, slow) | scripts/check_clocks.tcl, 012 |
| Clock-pin slew | 150 ps at typical | 80.306 ps at most at typical | `signoff` clocks, 012 |
| Hold buffers | under 8% of cell area | 1.16% (606 cells) | scripts/check_clocks.tcl, 012 |
| Idle power | at most 15% of full load at slow | 13.05% at slow (3.229 of 24.739 mW), 13.01% at typical | scripts/power_windows.sh, 012 |
| Static IR drop | at most 3% per rail, fed at the pads | VDD 4.23 mV (0.35%), VSS 4.68 mV (0.39%) | `signoff` ir, 012 |
| Electromigration | DC current density within the LEF limits | worst 30% of the limit (Metal3 and Metal5) | scripts/check_em.py, 012 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no pair breaks it | scripts/check_tm2_spacing.py, 012 |
| Reset to known outputs | no X at any control output | none | scripts/reset_x.sh, 012 |
| Routing | Metal1 to Metal5, no overflow, no DRC | no overflow, 0 router violations; `signoff` routing and antenna pass | 012 |
| Layout DRC and LVS | clean, no waiver | DRC passes (3 of 3 items, density in every 800 um window included, 6,845 s); LVS passes (28 of 28) | `signoff` drc, lvs, 012 |
| Strict antenna deck | no gate over the kit's ratios (up to 220 may stand) | 0 markers, none over 220 (metal) or 22 (via) (8,401 s) | scripts/antenna_strict.sh on run 012's GDS |
| Scan | four chains, host_data[3:0] to head_data[3:0] | 1,515 / 1,515 / 1,514 / 1,515 flops; the shift simulation passes on every chain of the final netlist | scripts/check_floorplan.tcl, scan_shift.sh, 012 |
| Pads | 72 in the board order | every edge in order | scripts/pad_list.tcl, 012 |
| Hand-off views | LEF, netlists, SPEF, SDC and Liberty read back; models within 0.05 ns of flat timing | every view reads back; models within 0.026 ns on every judged port group at every corner | scripts/check_views.tcl, 012 |

## Closed and open

Closed in run 012 from a clean clone, each by the check named in the table:
setup and hold in both modes at every corner, slew, capacitance and fanout,
the clock-pin slew, core_clk insertion and skew in both modes at every
corner (the skew of run 010, 0.619 ns at slow, is closed by the fix stage's
skew step), every SRAM clock lead, the host_clk and spi_sck trees,
hold-buffer area, idle power at slow, static IR drop, current density,
TopMetal2 spacing, the four-state reset, scan, the pad order, routing, DRC
with the metal density of every 800 um window, LVS, the strict antenna deck,
the hand-off views and the record of the figures. `signoff/pending` holds
no row.

Open, and what the hand-off should know:

* core_clk skew at slow has 11 ps of margin (0.589 ns against 0.6 ns), from
  `u_aet_ram1`'s clock pin (2.468 ns; no branch cell of the fix stage fits
  it) to two `u_head_out` registers on a leaf of their own (3.057 ns).
* Hold at fast has 0.0628 ns of margin, into the data pins of the two bucket
  banks whose clock branches the skew step made later
  (`runs/012_worst_paths.rpt`).
* flow/fix.tcl repeats the timing summary and the legalise and reroute
  lines of flow/eco.tcl instead of sharing them.
* The limits listed in the integration notes, section 11 (SRAM fast views
  at -55 C, scan capture not timed, BIST ports held inactive, the Liberty
  views model the ports only).

## Release

Release 1.0 is commit e41e368. Run 012, one uninterrupted `make signoff
THREADS=12` from a fresh clone of that commit with `build/` and `HOME` empty,
ran from 08:56 to 13:47 UTC on 26 December 2026 (4 h 50 min) and gave
`SIGNOFF PASS sitiawan_rip: 30 passed; not applicable: frozen, rebuilt, levels, faults` (`runs/012_release_run.rst`);
every own script of the project passed on its final database and views.
Its figures:

* setup func +0.1202 / +0.9170 / +0.8053 ns and shift +7.1087 / +8.2587 / +8.8827 ns, hold func +0.2067 / +0.1142 / +0.0628 ns and shift +0.2066 / +0.1141 / +0.0628 ns
  (slow / typical / fast);
* cell area 865,226 um2, clock-pin slew 80.306 ps at typical, core_clk skew
  0.589 / 0.405 / 0.303 ns (func) and insertion 3.057 ns at most;
* IR drop VDD 4.23 mV (0.35%), VSS 4.68 mV (0.39%), idle power 13.05% at slow (3.229 of 24.739 mW), 13.01% at typical;
* DRC 3 of 3 (6,845 s), LVS 28 of 28, record 22 of 22; strict antenna deck
  0 markers, none over 220 (metal) or 22 (via) (8,401 s).

The later commits add only records and documents: the run's record, the
figures of the README, the run table, the integration notes, the design
review, the clock plan, the pad list and the picture, with
`runs/signoff.csv` renewed from run 012 and the pending list emptied. Those
two files are read only by `signoff` (the record of the figures and the open
items); no input of the flow changes. The hand-off files
(GDS with fill and seal ring, LEF, Liberty per corner, netlists, SPEF per
corner, SDC per mode) are rebuilt by `make signoff` or `make views` from the
release commit.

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
| `tb/` | self-checking top-level testbench of release 1.0 (eleven runs; release 1.1's patch adds a twelfth) |
| `tests/` | generated vectors (`cases/`) and the benches of the own checks |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | synthesis settings and the project's own Tcl stages |
| `scripts/` | own checks: floorplan, clocks, power, pad list, views, TopMetal2 spacing, current density, four-state reset, scan shift, strict antenna deck, wire RC |
| `eco/` | release 1.1: the RTL, testbench and model patches, the ECO stage scripts (`cones.py`, `change.tcl`, `fix.tcl`) and their make rules |
| `signoff/` | sign-off configurations of release 1.0 (`sitiawan_rip`) and 1.1 (`sitiawan_rip_eco`), their locked limits and the pending list |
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
| `make ci` | the test command: model tests, vectors against the model, four-state reset simulation, `signoff` lock, design, bench, coverage and mutants of release 1.0 and of release 1.1's patched copy, the patched model's tests, the flow through placement with its checks, scan stitching, `signoff --early` on the stitched placed database, the floorplan, chain and TopMetal2 checks and the scan shift simulation |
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
| `make eco-source`, `make eco-synth` | release 1.1's patched copy of the RTL, testbench and model under `build/eco/src`, and its synthesis with release 1.0's settings |
| `make eco-function`, `make eco-model-test` | `signoff` lock, design, bench, coverage and mutants on the patched copy (`sitiawan_rip_eco`), and the patched model's tests |
| `make eco-change`, `make eco-fix`, `make eco-final`, `make eco-views` | the ECO on release 1.0's final database, its repair where needed, fill and GDS, and release 1.1's hand-off views |
| `make eco-signoff`, `make eco-checks` | `signoff run` on `sitiawan_rip_eco`, then the project's own scripts on release 1.1's final database and views |
| `make signoff` | release 1.1 from a clean checkout: release 1.0's flow to GDS and its clock check, the ECO, `signoff run` on `sitiawan_rip_eco` and every own script on the ECO's database, then the MD5 sums of every stage database (`build/stage_sums.txt`) |
| `make signoff-1.0` | release 1.0's own sign-off: its views, `signoff run` on `sitiawan_rip` and the own scripts on its final database |

`.ci/run` calls `make ci`, which runs the function checks of release 1.0 and
then those of release 1.1's patched copy (bench, coverage and mutants) beside
the flow through placement.
