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

**Release 2.0 is signed off** at commit 134dc73 by run 020, its release run:
one uninterrupted `make signoff THREADS=12` from a clean clone with `build/`
and `HOME` empty, which gave `SIGNOFF PASS sitiawan_rip: 30 passed; not
applicable: frozen, rebuilt, levels, faults` (`runs/020_release_run.rst`).
Every own script passed on its final database and views but the spare
check's reach, which `signoff/pending` holds as `spare_reach`, so make ends
with a failing status. Release 2.0 implements release 1.1's function afresh
as a base for metal-only changes: 75 spare modules of 17 gates and flops
with their ties, placed with the logic, and a metal revision field in the ID
register from eight tie-cell pairs (Sitiawan-RIP Specification, section 14;
ID 0x51A70200). It mends six defects of its first layout: the head port's
line start at word 511 and its start readiness as a band completes, BUSY
and FRAME_DONE by frame, a line-start level held across `rst_n`, the
parser's clock request in a head stall, and the SPI arming race after
`rst_n`. It is the release for integration.

**Releases 1.0 and 1.1 stay signed off** at their commits, e41e368 (run 012)
and 44ccb14 (run 014), and are rebuilt from them as the Releases section
gives.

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
| Testbench, RTL and netlists | every run passes | all twelve runs on RTL, synthesised and final netlists; the ID read gives 0x51A70200 on the synthesised and final netlists | `signoff` bench, gatesim, scripts/netlist_id.sh, 020 |
| Coverage | 90% of lines and branches | 99.78% of lines, 99.60% of branches | `signoff` coverage, 020 |
| Mutants | 85% of 30, 70% of 20 | 27 of 30 and 16 of 20 caught (90% and 80%); survivors those of runs 003 and 008 and survivor 10, read against the RTL as implied by its other term (run 019 record, section 19.4) | `signoff` mutants, 020 |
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
| Spare modules | about 70, about 1,600 cells, within about 150 um of every logic cell | 75 modules, 1,650 cells with their ties; every input tied, gates dont_touch, flops on their bin unit's clock; largest distance **381.7 um** on the spares database and 381.8 um on the final one (pending `spare_reach`) | scripts/check_spares.tcl, 020 |
| Revision straps | eight tie pairs side by side beside `u_spi_regs` | eight abutted pairs in one row, dont_touch, supplies joined; ID 0x51A70200 on the final netlist | spare report, scripts/check_spares.tcl, scripts/netlist_id.sh, 020 |
| Setup, global against detailed route | no loss that an ECO must win back | **missed**: +0.112 ns at global route after repair, -0.188 ns after detailed route on the flow's extraction; the ECO brings it to +0.111 ns | route summary, ECO judge step, 020 |
| Flow time | about 2 hours for the flow, under about 5 hours for a 2.x release run | 1 h 21 min from synthesis to the views in run 019, 1 h 51 min in run 020 with CI and the antenna deck beside it; the whole release run 2 h 54 min; a 2.x release run (adding a metal stage, finishing and a second sign-off) is estimated at about 4.5 hours from these stage times and has not been made | runs 019 and 020 timelines |
| Pads | 72 in the board order | every edge in order | scripts/pad_list.tcl, 020 |
| Hand-off views | LEF, netlists, SPEF, SDC and Liberty read back; models within 0.05 ns of flat timing | every view reads back; models within 0.026 ns on every judged port group at every corner | scripts/check_views.tcl, 020 |

## Closed and open

Closed for release 2.0 by run 020, each by the check named in the table
above:

* Release 1.1's function afresh, with the ID register's fields
  (0x51A70200) and the revision straps, read by the testbench on the RTL and
  on the synthesised and final netlists.
* 75 spare modules placed with the logic, every input tied, the gates
  dont_touch, each spare flop on its bin unit's clock net and outside the
  chains; the chain check, the shift simulation, the clock check and the
  power check count them. The spares stage leaves the revision straps out of
  its bin statistics, since they move later in the same step; counted where
  the placer had left them, one strap had given a bin of host_clk logic a
  module whose flop took the ungated root (run 019).
* Six defects of release 2.0's first layout, each with a bench test that
  fails on the old RTL (Sitiawan-RIP Interface Specification, sections 9.3
  and 10.3): a line start seen while word 511 is on the lanes gives the next
  line straight after it; a start as a band completes is served within 4
  cycles of the pad edge or reported as an underrun; BUSY covers the whole
  frame and FRAME_DONE is set only at its end, never by a command outside a
  frame; a line-start level held across `rst_n` sends no line and sets no
  bit; the parser drops its clock request in a head stall, so the five unit
  clocks stop (`make clock-stall`); an SPI write racing the arming after
  `rst_n` is ignored or applied whole (`make arm-race`).
* Idle power taken in a head stall in mid-frame with the pipeline full
  (Sitiawan-RIP Specification, section 11), within the limit.
* The fanout of clock nets: the tree stage hangs a branch only on a net with
  room, and the route stage, the ECO and the fix stage remove an antenna
  diode that fills a net beyond the limit where the route does not need it.
* Flow time: the flow now takes 1 h 21 min to the views (run 019).

Open, and what the hand-off should know:

* `spare_reach` in `signoff/pending`: the largest distance from a logic cell
  to a spare module is 382 um on the spares and final databases, against
  the plan's 150 um, at host-side logic by the west pads whose bin may not
  take a spare flop by the plan's own clock rule (Sitiawan-RIP
  Specification, section 14.3). The check fails on it, so `make own-checks`
  and `make signoff` end with a failing status even where every other own
  script passes.
* Idle power meets its limit by 3 uW at slow (14.99%); run 019, with one
  more spare flop on the ungated root, read 15.03%. A change that adds a
  sink to the ungated core_clk net needs the power check again.
* Setup after detailed routing reads 0.300 ns below the global route's
  (-0.188 ns on the flow's extraction in run 020, -0.055 ns in run 019);
  the ECO wins it back, but the row of the table above is missed.
* core_clk skew at slow is over its cap at the tree (0.647 ns) and after
  routing (0.719 ns, with `u_aper_ram`'s lead at 0.340 ns), and only the
  ECO's clock step brings it to 0.522 ns; run 018's tree gave 0.476 ns with
  the same tree stage. The cause (the mended RTL's placement) was not traced.
* Mutant survivor 10 (`rtl/head_out.sv:106`) is read against the RTL as
  implied by the term beside it, not proved (run 019 record, section 19.4).
* A 2.x release run (metal stage, finishing, second sign-off) has not been
  made; its time is estimated only.
* The plan gives a spare module 18 cells; its list has 17, which the flow
  uses.
* The limits listed in the integration notes, section 11 (SRAM fast views
  at -55 C, scan capture not timed, BIST ports held inactive, the Liberty
  views model the ports only).

## Releases

| Release | Commit | Change | Verdict | How to build |
|---|---|---|---|---|
| 1.0 | e41e368 | first release | signed off: run 012, `SIGNOFF PASS sitiawan_rip: 30 passed`, every own script passes | `make signoff` at e41e368 |
| 1.1 | 44ccb14 | FRAME_DONE by ECO on 1.0's database | signed off: run 014, `SIGNOFF PASS sitiawan_rip_eco: 31 passed`, every own script passes | `make signoff` at 44ccb14 |
| 2.0 | 134dc73 | 1.1's function implemented afresh with spare cells and revision straps, six defects of its first layout mended | signed off: run 020, `SIGNOFF PASS sitiawan_rip: 30 passed`, every own script passes but the spare reach (pending) | `make signoff` at 134dc73 |

Release 1.1's ECO stage stays in `eco/` (change and repair scripts, the
patches of the RTL, testbench and model, and its make rules). It runs at
44ccb14 only: the Makefile does not include `eco/eco.mk`, and neither the
build nor CI uses the folder.

Each release is rebuilt from its own commit in a fresh clone, with `build/`
and `HOME` empty:

    git clone REPOSITORY sitiawan-rip && cd sitiawan-rip
    git checkout 134dc73        # release 2.0; e41e368 for 1.0, 44ccb14 for 1.1
    make signoff THREADS=12

At e41e368 the command builds release 1.0 and runs its sign-off and own
scripts (about 5 hours). At 44ccb14 it builds release 1.0's database, the
ECO of release 1.1 on it, and release 1.1's sign-off and own scripts (about
5.5 hours). Both were tried in fresh clones of the current repository on 27
December 2026 up to their first stage: `make synth` at e41e368 and `make
synth eco-synth` at 44ccb14 gave synthesis databases whose MD5 sums equal
those of runs 012 and 014 (release 1.0's d9584911..., release 1.1's patched
synthesis 2fd28ab0...). The netlists differ only in the source paths that
Yosys writes into them.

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

Release 1.1 is commit 44ccb14. Run 014, one uninterrupted `make signoff
THREADS=12` from a fresh clone of that commit with `build/` and `HOME` empty,
ran from 22:16 UTC on 26 December to 03:42 on 27 December 2026 (5 h 26 min).
It rebuilt release 1.0's database (every stage's MD5 sum equal to run 012's)
and release 1.0's clock check passed on it with run 012's figures; it then
made the ECO (114 cells added, 45 removed, 301 nets rerouted, no release 1.0
cell resized or moved, three registers added on leaves of `u_spi_regs`'s
ungated core_clk branch and joined to scan chain 3) and gave
`SIGNOFF PASS sitiawan_rip_eco: 31 passed; not applicable: rebuilt, levels, faults`
(`runs/014_release_run.rst`); every own script passed on the ECO's final
database and views. Its ECO databases are byte for byte those of run 013,
the development run at commit e0d8a23. Its figures:

* setup func +0.1202 / +0.9170 / +0.8053 ns and shift +7.1074 / +8.2578 / +8.8821 ns, hold func +0.2067 / +0.1142 / +0.0628 ns and shift +0.2066 / +0.1141 / +0.0628 ns
  (slow / typical / fast);
* cell area 865,913 um2, clock-pin slew 80.306 ps at typical, core_clk skew
  0.589 / 0.405 / 0.303 ns (func) and insertion 3.057 ns at most, as release 1.0;
* IR drop VDD 4.21 mV (0.35%), VSS 4.66 mV (0.39%), idle power 13.10% at slow (3.243 of 24.753 mW), 13.06% at typical;
* DRC 3 of 3 (6,776 s), LVS 28 of 28, record 22 of 22; strict antenna deck
  0 markers, none over 220 (metal) or 22 (via) (8,166 s).

Release 2.0 is commit 134dc73. Run 020, one uninterrupted `make signoff
THREADS=12` from a fresh clone of that commit with `build/` and `HOME`
empty, ran from 15:00 to 17:55 UTC on 28 December 2026 (2 h 54 min) and
gave `SIGNOFF PASS sitiawan_rip: 30 passed; not applicable: frozen, rebuilt,
levels, faults` (`runs/020_release_run.rst`); every own script passed but
the spare check's reach. Its figures are those of the table above. Run 016,
release 2.0's first release run, had failed on the fanout of four clock
nets, and run 018, its second, stopped in the ECO (their records say how).

`runs/signoff.csv` holds release 2.0's figures under `sitiawan_rip`,
recorded with `signoff run --record --only` on run 019's layout with the
testbench and power window of 134dc73 (run 019 record, section 19.5), and
release 1.1's under `sitiawan_rip_eco`, written in run 013 and renewed
unchanged on run 014's build.

## RTL freeze

The RTL was frozen at commit a61e70a, the RTL of every layout run from run
003 to run 012 (recorded in `runs/runs.rst`). After the freeze an RTL change
needs a reason from a report, a review or a failing test. None of the misses
of runs 007 to 012 called for one: each was mended in the flow.

The RTL has changed three times since: twice for a change of the
specification, and once for six defects, each shown by a failing test:

* FRAME_DONE (release 1.1): STATUS[4], its enable IRQ_ENABLE[4] and the ID
  0x51A70002 (Sitiawan-RIP Interface Specification, sections 10.2 to 10.4).
  Release 1.1 held it as a patch applied to a copy, made by ECO on release
  1.0's database; release 2.0 takes the patched RTL as its source.
* The revision field (release 2.0): the ID's part number, base revision and
  metal revision, the last from the tie-cell pairs of `revision_straps`
  (Sitiawan-RIP Specification, sections 14.1 and 14.2).
* Six defects of release 2.0's first layout (commit ce4a20f): the head
  port's late start and start readiness, BUSY by frame, a line start across
  reset, the parser's clock request and the SPI arming race (Closed and
  open, above). The layout was made anew from synthesis (runs 019 and 020).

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
