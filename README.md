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

The picture shows the routed chip of release 2.0 from run 020 (`make
picture`), with Metal2 to Metal5 and without the supply grid: the pad ring,
the bucket banks, aperture table and FIFO on the west side, the active tables
and band bitmaps on the east side, and the standard cells between them.

**Release 2.0 is not signed off**, because the spare check
(`scripts/check_spares.tcl`) misses the plan's reach: the largest distance
from a logic cell to its nearest spare module is 381.7 um on the spares
database and 381.8 um on the final one, against 150 um (Sitiawan-RIP
Specification, section 14.3). The farthest cells are `u_host_if` logic in
the core's south-west bin beside the west pads, whose registers are on
host_clk or on the ungated core_clk net; the plan's clock rule for spare
flops gives the ungated net only to the bins of `u_spi_regs` and
`u_clk_rst`, so that bin has no module (section 14.4). The miss stands in
`signoff/pending` as `spare_reach`. Release 2.0's release run, run 020 of
commit 134dc73 (`runs/020_release_run.rst`), gave `SIGNOFF PASS
sitiawan_rip: 30 passed; not applicable: frozen, rebuilt, levels, faults`
and passed every own script but the spare check, so `make signoff` ends
with a failing status. Release 2.0 is the release handed over for
integration, from run 020's final database. Releases 1.0 and 1.1 are
signed off (Releases, below).

## Targets and results

Each figure names the run and the commit it comes from. Runs are recorded in
`runs/`. Every figure below is release 2.0's from run 020, its release run
of commit 134dc73, unless the row names another.

| Target | Required | Measured | Run, source |
|---|---|---|---|
| Core clock | 100 MHz, 0.3 ns setup and 0.05 ns hold uncertainty | SDC at 10.0 ns with both uncertainties and 5% derate; `signoff` sdc passes | 020 |
| Setup, both modes | met at slow, typical and fast after extraction | func +0.1113 / +1.9472 / +2.8912 ns on register paths (outputs +1.0146 / +0.8586 / +0.7756 ns); shift +15.276 / +16.947 / +17.891 ns | `signoff` slack, 020 |
| Hold, both modes | met at slow, typical and fast after extraction | func +0.2431 / +0.1622 / +0.0848 ns; shift +0.2301 / +0.1428 / +0.0640 ns | `signoff` slack, 020 |
| Head lanes (DDR, 4.0 ns, 8 pF) | setup and hold met at slow and fast | met within the slack above; port skew 0.136 ns at slow; port budgets pass | `signoff` slack, clocks, 020 |
| Sustained line rate | at most 512 cycles a line | `line_cycles` 485 | bench run workload, 020 |
| Active edges | at least 384 on a line | `active_edges` 464 | bench run workload, 020 |
| Start latency | at most 8 core cycles | `start_latency_cycles` 4 in every run | bench, 020 |
| Die outline | 7.03 to 7.12 mm2 (locked at RTL freeze) | 2,660 um square, 7.076 mm2 | `signoff` goals, 020 |
| Starting utilization | 52% | 52.00% at the floorplan | scripts/check_floorplan.tcl, 020 |
| Cell count | synthesised size within the specification's ceiling | 42,939 logic cells, 46,581 cells, 6,070 registers; `signoff` size passes | 020 |
| Testbench, RTL and netlists | every run passes | all twelve runs on RTL, synthesised and final netlists, the lines run with its frame of edges active for up to 270 lines (added in 072eb13); the ID read gives 0x51A70200 on the synthesised and final netlists | `signoff` bench, gatesim: run 021 (072eb13's bench, on netlists rebuilt with a final database equal to run 020's); scripts/netlist_id.sh, 020 |
| Coverage | 90% of lines and branches | 99.78% of lines, 99.60% of branches | `signoff` coverage, 020 and 021 |
| Mutants | 85% of 30, 70% of 20 | 27 of 30 and 16 of 20 caught (90% and 80%); survivors those of runs 003 and 008 and survivor 10, read against the RTL as implied by its other term (run 019 record, section 19.4) | `signoff` mutants, 020 and 021 |
| Equivalence | final netlist equal to the synthesis | proved, register by register (equiv and rtl pass, with scan_en and test_mode at 0) | `signoff` equiv, rtl, 020 |
| Slew, capacitance, fanout | within the Liberty limits at every corner | 0 pins over at every corner and mode; worst fanout 8 | `signoff` electrical, 020 |
| Clock insertion | at most 3.5 ns at every flop and SRAM pin | core_clk 3.090 ns at slow in both modes; host_clk 1.533 ns and spi_sck 1.487 ns from their pads; host_clk registers 2.950 ns through the test multiplexer in the shift mode | scripts/check_clocks.tcl, 020 |
| Clock skew | at most 0.6 ns | core_clk 0.522 / 0.423 / 0.343 ns at slow / typical / fast in both modes (2.568 to 3.090 ns at slow); host_clk 0.291 ns, spi_sck 0.007 ns at slow | scripts/check_clocks.tcl, 020 |
| Skew by stage | margin built at the tree | **missed**: core_clk at slow / typical / fast 0.647 / 0.501 / 0.472 ns at the tree (placement parasitics), 0.719 / 0.537 / 0.418 ns routed, 0.522 / 0.423 / 0.343 ns after the ECO and at the end; the ECO's clock step and the fix stage bring it inside | scripts/check_clocks.tcl on each stage's database, 020 |
| SRAM clock lead | 0 to 0.3 ns ahead of the unit's registers | every SRAM pin inside at every corner (0.056 to 0.260 ns) | scripts/check_clocks.tcl, 020 |
| Clock-pin slew | 150 ps at typical | 67.09 ps at most at typical, 0 of 6,145 pins over | `signoff` clocks, 020 |
| Hold buffers | under 8% of cell area | 1.22% (660 cells); the 150 spare delay cells apart | scripts/check_clocks.tcl, 020 |
| Idle power | at most 15% of full load at slow, in a head stall with the pipeline full | 14.99% at slow (3.257 of 21.733 mW; 3 uW inside the limit), 14.96% at typical; after the frame 14.98% (not judged) | scripts/power_windows.sh, 020 |
| Static IR drop | at most 3% per rail, fed at the pads | VSS 10.9 mV (0.91%), VDD 4.02 mV (0.34%) | `signoff` ir, 020 |
| Electromigration | DC current density within the LEF limits | worst 36.0% of the limit (VSS, Metal1) | scripts/check_em.py, 020 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no pair breaks it | scripts/check_tm2_spacing.py, 020 |
| Reset to known outputs | no X at any control output | none, on the RTL (every control output known in reset and after) | scripts/reset_x.sh, 020 |
| SPI arming race | a write racing the arming is ignored or applied whole | 1,604 points on four seeds of gate delays, none partial | scripts/arm_race.sh, 020 |
| Gated clocks in a stall | the five unit clocks stop in a head stall | 0 rising edges of each in the 4,000-cycle stall (RTL) | scripts/clock_stall.sh, 020 |
| Routing | Metal1 to Metal5, no overflow, no DRC | the route stage and the ECO's steps end with 0 router violations; `signoff` routing and antenna pass | 020 |
| Layout DRC and LVS | clean, no waiver | DRC passes (3 of 3 items, 863 rules and density, 3,708 s); LVS passes (28 of 28) | `signoff` drc, lvs, 020 |
| Strict antenna deck | no gate over the kit's ratios (up to 220 may stand) | 12 markers, worst ratio 201.8, none over 220 (metal) or 22 (via) (4,748 s) | scripts/antenna_strict.sh, 020 |
| Scan | four chains, host_data[3:0] to head_data[3:0] | 1,517 / 1,518 / 1,517 / 1,517 flops, the 75 spare flops outside them; the shift simulation passes on every chain of the final netlist | scripts/check_floorplan.tcl, scan_shift.sh, 020 |
| Spare modules | about 70, about 1,600 cells, within about 150 um of every logic cell | 75 modules, 1,650 cells with their ties; every input tied, gates dont_touch, flops on their bin unit's clock; largest distance **missed**: 381.7 um on the spares database and 381.8 um on the final one (pending `spare_reach`) | scripts/check_spares.tcl, 020 |
| Revision straps | eight tie pairs side by side beside `u_spi_regs` | eight abutted pairs in one row, dont_touch, supplies joined; ID 0x51A70200 on the final netlist | spare report, scripts/check_spares.tcl, scripts/netlist_id.sh, 020 |
| Setup, global against detailed route | no loss that an ECO must win back | **missed**: +0.112 ns at global route after repair, -0.188 ns after detailed route on the flow's extraction; the ECO brings it to +0.111 ns | route summary, ECO judge step, 020 |
| Flow time | about 2 hours for the flow, under about 5 hours for a 2.x release run | 1 h 21 min from synthesis to the views in run 019, 1 h 51 min in run 020 with CI and the antenna deck beside it; the whole release run 2 h 54 min; a 2.x release run (adding a metal stage, finishing and a second sign-off) is estimated at about 4.5 hours from these stage times and has not been made | runs 019 and 020 timelines |
| Pads | 72 in the board order | every edge in order | scripts/pad_list.tcl, 020 |
| Hand-off views | LEF, netlists, SPEF, SDC and Liberty read back; models within 0.05 ns of flat timing | every view reads back; models within 0.026 ns on every judged port group at every corner | scripts/check_views.tcl, 020 |

## Open items

* `spare_reach` in `signoff/pending`, which keeps release 2.0 from
  sign-off (its figure and cause at the top of this file).
* Idle power meets its limit by 3 uW at slow (14.99%). A change that adds a
  sink to the ungated core_clk net needs the power check again.
* The rows "Skew by stage" and "Setup, global against detailed route" of
  the table are missed; the ECO wins back both (skew 0.522 ns, setup
  +0.111 ns). Why the tree's skew at slow is 0.647 ns is not traced.
* Mutant survivor 10 (`rtl/head_out.sv:106`) is read against the RTL as
  implied by the term beside it, not proved (run 019 record, section 19.4).
* No frame of the testbench files an edge longer than 512 lines, so the
  clamp of an edge's line count to 512 (Sitiawan-RIP Interface
  Specification, section 5) shows at no port: a fault in it would pass
  every test (run 021 record, section 21.4).
* No 2.x release run has been made, so its time in the row "Flow time" is
  an estimate.
* The plan gives a spare module 18 cells; its list has 17, which the flow
  uses.
* The limits listed in the integration notes, section 11 (SRAM fast views
  at -55 C, scan capture not timed, BIST ports held inactive, the Liberty
  views model the ports only).

## Releases

| Release | Commit | Change | Verdict | Release run |
|---|---|---|---|---|
| 1.0 | e41e368 | first release | signed off | run 012: `SIGNOFF PASS sitiawan_rip: 30 passed`, every own script passes |
| 1.1 | 44ccb14 | FRAME_DONE by ECO on 1.0's database | signed off | run 014: `SIGNOFF PASS sitiawan_rip_eco: 31 passed`, every own script passes |
| 2.0 | 134dc73 | 1.1's function implemented afresh with 75 spare modules and a metal revision field (ID 0x51A70200; Sitiawan-RIP Specification, section 14), and six defects of its first layout mended (Sitiawan-RIP Interface Specification, sections 9.3 and 10.3) | not signed off: the spare check's reach misses (`spare_reach`); the release for integration | run 020: `SIGNOFF PASS sitiawan_rip: 30 passed`, every own script passes but the spare check |

Each release is rebuilt from its own commit in a fresh clone, with `build/`
and `HOME` empty:

    git clone REPOSITORY sitiawan-rip && cd sitiawan-rip
    git checkout 134dc73        # release 2.0; e41e368 for 1.0, 44ccb14 for 1.1
    make signoff THREADS=12

At e41e368 the command builds release 1.0 and runs its sign-off and own
scripts (about 5 hours). At 44ccb14 it builds release 1.0's database, the
ECO of release 1.1 on it, and release 1.1's sign-off and own scripts (about
5.5 hours). At 134dc73 it builds release 2.0 (about 3 hours). Each release
run's record gives its figures and timeline.

Release 1.1's ECO stage stays in `eco/` (change and repair scripts, the
patches of the RTL, testbench and model, and its make rules). It runs at
44ccb14 only: the Makefile does not include `eco/eco.mk`, and neither the
build nor CI uses the folder.

`runs/signoff.csv` holds release 2.0's figures under `sitiawan_rip`,
recorded with `signoff run --record --only` on run 019's layout with the
testbench and power window of 134dc73 (run 019 record, section 19.5), and
release 1.1's under `sitiawan_rip_eco`, from run 013.

## RTL freeze

The RTL was frozen at commit a61e70a. After the freeze an RTL change needs
a reason from a report, a review or a failing test. The RTL differs from
the frozen one by three changes:

* FRAME_DONE (release 1.1): STATUS[4], its enable IRQ_ENABLE[4] and the ID
  0x51A70002 (Sitiawan-RIP Interface Specification, sections 10.2 to 10.4),
  a change of the specification.
* The revision field (release 2.0): the ID's part number, base revision and
  metal revision, the last from the tie-cell pairs of `revision_straps`
  (Sitiawan-RIP Specification, sections 14.1 and 14.2), a change of the
  specification.
* Six defects, each shown by a bench test or own check that fails on the
  earlier RTL (commit ce4a20f): the head port's line start at word 511 and
  its start readiness as a band completes, BUSY and FRAME_DONE by frame, a
  line-start level held across `rst_n`, the parser's clock request in a
  head stall, and an SPI write racing the arming after `rst_n`
  (Sitiawan-RIP Interface Specification, sections 9.3 and 10.3).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes, clock plan and pad list (both generated) |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them in order |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | self-checking top-level testbench (twelve runs, and an ID read for the netlists) |
| `tests/` | generated vectors (`cases/`) and the benches of the own checks |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | synthesis settings and the project's own Tcl stages, the spare stage among them, and the procedures that the ECO and fix stages share |
| `scripts/` | own checks: floorplan, spares, clocks, power, pad list, views, TopMetal2 spacing, current density, four-state reset, SPI arming race, gated clocks in a stall, scan shift, netlist ID read, strict antenna deck, wire RC |
| `signoff/` | sign-off configuration of the chip (`sitiawan_rip`), its locked limits, the locked limits of release 1.1's ECO configuration (`sitiawan_rip_eco`, kept for the metal-only releases) and the pending list |
| `runs/` | run table and run records |

## Tools

The project needs these installed tools: `signoff` (the project's sign-off,
version 1.6d), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
its built-in slang front end, Verilator 5, Icarus Verilog, KLayout, ImageMagick
(for the picture), GNU patch and rsync (to rebuild release 1.1 at its
commit) and the IHP SG13G2 kit (`$PDK_ROOT`). Python 3 runs the
model with its standard library alone.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, vectors against the model, four-state reset simulation, the SPI arming race on a gate netlist with random delays, the gated clocks' edges in the workload's head stall, `signoff` lock, design, bench, coverage and mutants, the flow through placement with its checks, scan stitching, `signoff --early` on the stitched placed database, the floorplan, chain and TopMetal2 checks, the scan shift simulation and the ID read on the synthesised netlist |
| `make function` | `signoff` lock, design, bench, coverage and mutants |
| `make synth`, `make floorplan`, `make place` | the flow's stages, each rerun when its inputs' content changes |
| `make early` | `signoff --early` on the stitched placed database |
| `make scan`, `make check-chains`, `make scan-shift` | scan stitching, the chain targets, the shift simulation through every chain |
| `make spares`, `make check-spares` | the spare modules and the placement of the revision straps, and the spare check on that database |
| `make check-floorplan` | placed design against the floorplan targets |
| `make cases` | regenerate `tests/cases/` from the model |
| `make cts`, `make route`, `make eco`, `make fix`, `make gds` | clock tree, routing, the routed-database ECO on extracted parasitics (clock leaves, registers on branch nets, the trees' spread and SRAM leads; repair in both modes; antenna nets; a last pass on slew, capacitance and fanout), the fix stage (core_clk skew within its target on the ECO's parasitics, then a strong buffer for each weak driver of a long wire on the last setup paths), fill, seal ring and GDS |
| `make views`, `make check-views` | hand-off LEF, netlists, SPEF and Liberty of each corner and the mode SDCs; the views read back and timed against flat timing |
| `make check-clocks`, `make power-windows`, `make final-checks` | clock insertion, skew, SRAM leads, spare flops and hold buffers with the clock plan; idle against full-load power at typical and slow; TopMetal2 spacing and current density |
| `make arm-race`, `make clock-stall` | an SPI write racing the arming after `rst_n`, swept on a Yosys gate netlist of `spi_regs` with seeded random gate delays (each write must be ignored or applied whole); rising edges of the five gated clocks over the workload's head stall in RTL simulation (at most 2 each) |
| `make netlist-id`, `make netlist-id-final` | the testbench's ID read on the synthesised and on the final netlist |
| `make pad-list` | the pad list of the final database (`doc/pad_list.rst`), checked against the board order |
| `make antenna-strict` | the stricter copy of the kit's antenna deck on the final GDS (about two hours) |
| `make picture` | the routed picture of this README |
| `METAL_BITS=0 openroad -no_init -exit flow/metal.tcl` | draft of the metal-only stage of release 2.1: moves the named revision bits to the other tie cell of their pair on the final database (or `METAL_DB`), reroutes them and writes `build/flow/metal/`; tried on run 015's routed database only |
| `make signoff` | release 2.0 from a clean checkout: the flow to GDS and views, `signoff run` on `sitiawan_rip` in the background (its output in `build/signoff.log`, printed at its end) with the own scripts beside it, the TopMetal2 and current-density checks after it, then the MD5 sums of every stage database (`build/stage_sums.txt`) |

`.ci/run` calls `make ci`, which runs the function checks beside the flow
through placement.
