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

The picture shows the routed chip of release 2.0 from run 016 (`make
picture`), with Metal2 to Metal5 and without the supply grid: the pad ring,
the bucket banks, aperture table and FIFO on the west side, the active tables
and band bitmaps on the east side, and the standard cells between them.

**Release 2.0 is in closure and is not signed off.** It implements release
1.1's function afresh as a base for metal-only changes: 75 spare modules of
17 gates and flops with their ties, placed with the logic, and a metal
revision field in the ID register from eight tie-cell pairs (Sitiawan-RIP
Specification, section 14; ID 0x51A70200). Its first release run, run 016,
passed every sign-off check but one: four clock tree nets drove nine loads
against the Liberty's fanout limit of eight (`signoff` electrical), where
the tree stage had hung SRAM and spare-flop branches on nets that the tree
builder had filled. The tree stage now keeps its branches within the limit
(commit 4d55c10), and the route stage, the ECO and the fix stage remove an
antenna diode that fills a net beyond it where the route does not need it,
and stop where a net stays over (commit b3154c6). Run 018, started as the
second release run, stopped on that guard in the ECO's last step; mended
there and continued as a development run, it passed the electrical check
and every other sign-off check that had ended when the work was handed in
(DRC had not). The next release run has not been made.

**Releases 1.0 and 1.1 stay signed off** at their commits, e41e368 (run 012)
and 44ccb14 (run 014), and are rebuilt from them as the Releases section
gives. Release 1.1 is the release for integration.

## Targets and results

Each figure names the run and the commit it comes from. Runs are recorded in
`runs/`. Every figure below is release 2.0's from run 016, its first
release run: one uninterrupted `make signoff THREADS=12` from a clean
clone, started at 164002a and fast-forwarded twice while it ran, to f053a8c
before its fix stage and to d69dce7 before its sign-off, so that it ran the
scripts and the recorded figures of d69dce7 (`runs/016_release_run.rst`,
section 16.2). Its sign-off failed on the fanout of four clock nets (the
electrical row), so none of these figures is signed off; the tree, route,
ECO and fix stages have changed since. Development run 018 of those
changes, not a release run, passed the electrical and slack checks and
every own script but the spare reach, with setup +0.164 ns and hold
+0.078 ns at the worst corner and mode on the flow's own extraction, and
core_clk skew 0.502 / 0.398 / 0.310 ns (`runs/018_release_run.rst`).
Release 1.1's signed-off figures are in the Releases section.

| Target | Required | Measured | Run, source |
|---|---|---|---|
| Core clock | 100 MHz, 0.3 ns setup and 0.05 ns hold uncertainty | SDC at 10.0 ns with both uncertainties and 5% derate; `signoff` sdc passes | 016 |
| Setup, both modes | met at slow, typical and fast after extraction | func +0.2553 / +1.0003 / +0.8832 ns; shift +6.0313 / +7.6521 / +8.5438 ns | `signoff` slack, 016 |
| Hold, both modes | met at slow, typical and fast after extraction | func +0.2688 / +0.1654 / +0.0957 ns; shift +0.2289 / +0.1418 / +0.0731 ns | `signoff` slack, 016 |
| Head lanes (DDR, 4.0 ns, 8 pF) | setup and hold met at slow and fast | met within the slack above; port budgets pass | `signoff` slack, clocks, 016 |
| Sustained line rate | at most 512 cycles a line | `line_cycles` 485 | bench run workload, 016 |
| Active edges | at least 384 on a line | `active_edges` 464 | bench run workload, 016 |
| Start latency | at most 8 core cycles | `start_latency_cycles` 4 in every run | bench, 016 |
| Die outline | 7.03 to 7.12 mm2 (locked at RTL freeze) | 2,660 um square, 7.076 mm2 | `signoff` goals, 016 |
| Starting utilization | 52% | 51.95% at the floorplan | scripts/check_floorplan.tcl, 016 |
| Cell count | synthesised size within the specification's ceiling | 42,710 logic cells, 46,330 cells; `signoff` size passes | 016 |
| Testbench, RTL and netlists | every run passes | all twelve runs on RTL, synthesised and final netlists; the ID read gives 0x51A70200 on the synthesised and final netlists | `signoff` bench, gatesim, scripts/netlist_id.sh, 016 |
| Coverage | 90% of lines and branches | 99.78% of lines, 99.60% of branches | `signoff` coverage, 016 |
| Mutants | 85% of 30, 70% of 20 | 28 of 30 and 15 of 20 caught (93.3% and 75.0%), the survivors of runs 003 and 008 | `signoff` mutants, 016 |
| Equivalence | final netlist equal to the synthesis | proved, register by register (equiv and rtl pass, with scan_en and test_mode at 0) | `signoff` equiv, rtl, 016 |
| Slew, capacitance, fanout | within the Liberty limits at every corner | **missed**: four clock tree buffers drive 9 loads against 8 at every corner and mode (the tree stage's branches); slew and capacitance within the limits | `signoff` electrical, 016 |
| Clock insertion | at most 3.5 ns at every flop and SRAM pin | core_clk 3.030 ns at slow in both modes; host_clk 1.579 ns and spi_sck 1.432 ns from their pads; host_clk registers 2.799 ns through the test multiplexer in the shift mode | scripts/check_clocks.tcl, 016 |
| Clock skew | at most 0.6 ns | core_clk 0.582 / 0.450 / 0.346 ns at slow / typical / fast in both modes (2.448 to 3.030 ns at slow); host_clk 0.136 ns, spi_sck 0.007 ns at slow | scripts/check_clocks.tcl, 016 |
| Skew by stage | margin built at the tree | core_clk at slow / fast: 0.476 / 0.342 ns at the tree (placement parasitics), 0.658 / 0.383 ns routed, 0.574 / 0.359 ns after the ECO, 0.582 / 0.346 ns at sign-off | scripts/check_clocks.tcl on each stage's database, runs 015 and 016 |
| SRAM clock lead | 0 to 0.3 ns ahead of the unit's registers | every SRAM pin inside at every corner (0.012 to 0.294 ns) | scripts/check_clocks.tcl, 016 |
| Clock-pin slew | 150 ps at typical | 76.87 ps at most at typical, 0 of 6,138 pins over | `signoff` clocks, 016 |
| Hold buffers | under 8% of cell area | 1.28% (690 cells); the 150 spare delay cells apart | scripts/check_clocks.tcl, 016 |
| Idle power | at most 15% of full load at slow | 12.88% at slow (3.195 of 24.808 mW), 12.85% at typical, spare cells included | scripts/power_windows.sh, 016 |
| Static IR drop | at most 3% per rail, fed at the pads | VDD 4.21 mV (0.35%), VSS 4.18 mV (0.35%) | `signoff` ir, 016 |
| Electromigration | DC current density within the LEF limits | worst 29.9% of the limit (Metal3 and Metal5) | scripts/check_em.py, 016 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no pair breaks it | scripts/check_tm2_spacing.py, 016 |
| Reset to known outputs | no X at any control output | none, on the RTL (every control output known in reset and after) | scripts/reset_x.sh, 016 |
| Routing | Metal1 to Metal5, no overflow, no DRC | the route stage and the ECO's steps end with 0 router violations; `signoff` routing and antenna pass | 016 |
| Layout DRC and LVS | clean, no waiver | DRC passes (3 of 3 items, 863 rules and density, 6,230 s); LVS passes (28 of 28) | `signoff` drc, lvs, 016 |
| Strict antenna deck | no gate over the kit's ratios (up to 220 may stand) | 0 markers, none over 220 (metal) or 22 (via) (7,537 s), on run 015's GDS of the same final database (MD5 35cb4be3...), whose stream equals run 016's but for its time stamps | scripts/antenna_strict.sh, 015 (for 016) |
| Scan | four chains, host_data[3:0] to head_data[3:0] | 1,516 / 1,515 / 1,516 / 1,515 flops, the 75 spare flops outside them; the shift simulation passes on every chain of the final netlist | scripts/check_floorplan.tcl, scan_shift.sh, 016 |
| Spare modules | about 70, about 1,600 cells, within about 150 um of every logic cell | 75 modules, 1,650 cells with their ties (21,773 um2); every input tied, gates dont_touch, flops on their bin unit's clock; largest distance 338.8 um on the spares database and 350.8 um on the final one (pending `spare_reach`) | scripts/check_spares.tcl, 016 |
| Revision straps | eight tie pairs side by side beside `u_spi_regs` | eight abutted pairs in one row, dont_touch, supplies joined; ID 0x51A70200 on the final netlist | spare report, scripts/check_spares.tcl, scripts/netlist_id.sh, 016 |
| Setup, global against detailed route | no loss that an ECO must win back | +0.104 ns at global route, +0.018 ns after detailed route (run 014: +0.099 and -1.305 ns) | route summary, ECO judge step, 016 |
| Flow time | about 2 hours for the flow, under about 5 hours for a 2.x release run | 3 h 22 min from synthesis to the views (routed database 68 min, ECO 95, fix stage 20, finishing 15, views 4); a 2.x release run on this flow would take about 6 h 20 min; not met | run 016 timeline |
| Pads | 72 in the board order | every edge in order | scripts/pad_list.tcl, 016 |
| Hand-off views | LEF, netlists, SPEF, SDC and Liberty read back; models within 0.05 ns of flat timing | every view reads back; models within 0.026 ns on every judged port group at every corner | scripts/check_views.tcl, 016 |

## Closed and open

Closed for release 2.0 in run 016, its first release run, each by the check
named in the table above (not signed off, since its sign-off failed on the
fanout of four clock nets):

* Release 1.1's function afresh, with the ID register's fields
  (0x51A70200) and the revision straps, read by the testbench on the RTL and
  on the synthesised and final netlists.
* 75 spare modules placed with the logic, every input tied, the gates
  dont_touch, each spare flop on its bin unit's clock net and outside the
  chains; the chain check, the shift simulation, the clock check and the
  power check count them.
* The interface specification gives the cycle in which BUSY falls, the
  second core_clk cycle after the last word of the frame at the head pads,
  and the testbench checks it exactly (with `irq` at the fourth); the
  testbench drives `spi_cs_n` 22 ns ahead of the first SPI edge and holds it
  high for 40 ns between transactions, cut ones included.
* The setup lost between global and detailed routing (1.305 ns in run 014):
  the global route's layer capacitance now comes from the slow extraction,
  and the loss is 0.086 ns.
* flow/fix.tcl no longer repeats flow/eco.tcl: both source the procedures
  of flow/eco_procs.tcl, and the fix stage rerun on run 014's build gives
  its database byte for byte.
* The fix stage times the shift mode again after its functional edits and
  repairs hold there, since the ECO's last steps, which repair functional
  setup only, left one shift-mode hold miss at fast.

Open, and what the hand-off should know:

* Release 2.0 is not signed off. Run 016's sign-off failed on the
  electrical check: the tree stage had hung SRAM and spare-flop branches on
  four tree nets that already drove eight loads, giving them nine against
  the Liberty's fanout limit of eight. The tree stage's branch steps now
  take only a net with room (commit 4d55c10), and the route stage, the ECO
  and the fix stage remove an antenna diode that fills a net beyond the
  limit where its route passes the antenna check without it, and stop where
  a net stays over (commit b3154c6). Run 018, started as the second release
  run, stopped on that stop in the ECO's last step, where the tidy step's
  split of a net with four needed diodes kept nine loads; it went on as a
  development run with three more mends (the tidy step's split counts the
  diodes, 55bdf8c; a step whose repair kept no edit routes the nets that
  the incremental global route took away, 3a54782; the fix stage retunes an
  SRAM clock branch whose lead left the clock check's window and puts delay
  cells at endpoints below the shift-mode hold margin, 27b1e82 and
  f12743f). Its sign-off passed every check that had ended when the work
  was handed in, electrical and slack among them, with DRC still running
  (`runs/018_release_run.rst`). A release run of f12743f or later is the
  next step.
* `spare_reach` in `signoff/pending`: the largest distance from a logic cell
  to a spare module is 339 um on the spares database and 351 um on the final
  one, against the plan's 150 um, at host-side logic by the west pads whose
  bin may not take a spare flop by the plan's own clock rule (Sitiawan-RIP
  Specification, section 14.3). The check fails on it, so `make own-checks`
  and `make signoff` end with a failing status even where every other own
  script passes.
* Flow time: the flow took 3 h 22 min from synthesis to the views in run 016
  against the plan's about 2 hours: the routed database in 68 minutes, the
  ECO's 18 steps in 95 and the fix stage in 20, since every step that
  changes a cell reroutes the design's first passes, and the ECO's steps
  all run although setup is met before it. A 2.x release run (this flow,
  a metal stage, finishing, the sign-off and the own scripts) would take
  about 6 h 20 min against about 5 hours. Development run 018 took 3 h 17
  min, counting each stage once in its last try. Running each ECO step
  only when its judgement shows a miss is the next lever; it has not been
  tried.
* core_clk skew at slow has 18 ps of margin (0.582 ns). The tree stage
  builds 0.12 ns of margin on placement parasitics, but the estimate of the
  long clock wires to the SRAM branches misses their extracted delay by up to
  0.13 ns, and the ECO and fix stages win only part of it back. Fitting the
  clock wire values at placement to the extraction is the next step. In
  development run 018 the final skew at slow is 0.502 ns (98 ps of margin),
  from the same skew at the tree (0.476 ns); the cause of the difference from run 016 was
  not traced, so the margin is not yet counted on.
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
| 2.0 | not yet made | 1.1's function implemented afresh with spare cells and revision straps | not signed off: run 016's sign-off failed on electrical (fanout 9 on four clock nets); development run 018 of the fixes passed electrical, slack and LVS, its DRC not ended at hand-off | `make signoff` at the release commit |

Release 1.1's ECO stage stays in `eco/` (change and repair scripts, the
patches of the RTL, testbench and model, and its make rules). It runs at
44ccb14 only: the Makefile does not include `eco/eco.mk`, and neither the
build nor CI uses the folder.

Each release is rebuilt from its own commit in a fresh clone, with `build/`
and `HOME` empty:

    git clone REPOSITORY sitiawan-rip && cd sitiawan-rip
    git checkout e41e368        # release 1.0; 44ccb14 for release 1.1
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

Run 016, the first release run of release 2.0, one uninterrupted `make
signoff THREADS=12` from a fresh clone with `build/` and `HOME` empty (made
at 164002a and fast-forwarded to f053a8c and d69dce7 while it ran; section
16.2 of its record), ran from 13:03 to 18:38 UTC on 27 December 2026 (5 h 35 min) and ended
`SIGNOFF FAIL sitiawan_rip: 29 passed; failed: electrical`, every own
script passing but the spare check's reach
(`runs/016_release_run.rst`). Its figures are those of the table above.

`runs/signoff.csv` holds release 2.0's figures under `sitiawan_rip`,
recorded with `signoff run --record` from run 015's build of f053a8c before
run 016 and unchanged by it, and release 1.1's under `sitiawan_rip_eco`, written in
run 013 and renewed unchanged on run 014's build. Release 1.0's figures of
run 012 were under `sitiawan_rip` until then.

## RTL freeze

The RTL was frozen at commit a61e70a, the RTL of every layout run from run
003 to run 012 (recorded in `runs/runs.rst`). After the freeze an RTL change
needs a reason from a report, a review or a failing test. None of the misses
of runs 007 to 012 called for one: each was mended in the flow.

The RTL has changed twice since, each time for a change of the
specification and for no other reason:

* FRAME_DONE (release 1.1): STATUS[4], its enable IRQ_ENABLE[4] and the ID
  0x51A70002 (Sitiawan-RIP Interface Specification, sections 10.2 to 10.4).
  Release 1.1 held it as a patch applied to a copy, made by ECO on release
  1.0's database; release 2.0 takes the patched RTL as its source.
* The revision field (release 2.0): the ID's part number, base revision and
  metal revision, the last from the tie-cell pairs of `revision_straps`
  (Sitiawan-RIP Specification, sections 14.1 and 14.2).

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
