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

The picture shows the routed chip of release 1.1 from run 014 (`make
picture`), with Metal2 to Metal5 and without the supply grid: the pad ring,
the bucket banks, aperture table and FIFO on the west side, the active tables
and band bitmaps on the east side, and the standard cells between them.

**Release 2.0 is in closure and is not signed off.** It implements release
1.1's function afresh as a base for metal-only changes: 75 spare modules of
17 gates and flops with their ties, placed with the logic, and a metal
revision field in the ID register from eight tie-cell pairs (Sitiawan-RIP
Specification, section 14; ID 0x51A70200). Its development run 015 is
recorded in `runs/015_base_closure.rst`. The release run, one uninterrupted
`make signoff` from a clean clone, has not been made, so no 2.0 figure below
is a sign-off figure.

**Releases 1.0 and 1.1 stay signed off** at their commits, e41e368 (run 012)
and 44ccb14 (run 014), and are rebuilt from them as the Releases section
gives. Release 1.1 is the release for integration.

## Targets and results

Each figure names the run and the commit it comes from. Runs are recorded in
`runs/`. Every figure below is release 1.1's from run 014 (the release run of
commit 44ccb14: release 1.0's RTL of a61e70a with the patches in `eco/`, the
ECO on release 1.0's database rebuilt in the same run), unless another run
is named. Run 013, the ECO's development run at commit e0d8a23, gave the same
databases and figures. Release 1.0's figures are in the
Releases section.

| Target | Required | Measured | Run, source |
|---|---|---|---|
| Core clock | 100 MHz, 0.3 ns setup and 0.05 ns hold uncertainty | SDC at 10.0 ns with both uncertainties and 5% derate; `signoff` sdc passes | 014 |
| Setup, both modes | met at slow, typical and fast after extraction | func +0.1202 / +0.9170 / +0.8053 ns; shift +7.1074 / +8.2578 / +8.8821 ns | `signoff` slack, 014 |
| Hold, both modes | met at slow, typical and fast after extraction | func +0.2067 / +0.1142 / +0.0628 ns; shift +0.2066 / +0.1141 / +0.0628 ns | `signoff` slack, 014 |
| Head lanes (DDR, 4.0 ns, 8 pF) | setup and hold met at slow and fast | met within the slack above; port budgets pass | `signoff` slack, clocks, 014 |
| Sustained line rate | at most 512 cycles a line | `line_cycles` 485 | bench run workload, 014 |
| Active edges | at least 384 on a line | `active_edges` 464 | bench run workload, 014 |
| Start latency | at most 8 core cycles | `start_latency_cycles` 4 in every run | bench, 014 |
| Die outline | 7.03 to 7.12 mm2 (locked at RTL freeze) | 2,660 um square, 7.076 mm2 | `signoff` goals, 014 |
| Starting utilization | 52% | 51.95% at the floorplan | scripts/check_floorplan.tcl, 014 |
| Cell count | synthesised size within the specification's ceiling | 42,724 logic cells in the patched synthesis; `signoff` size passes | 014 |
| Testbench, RTL and netlists | every run passes | all twelve runs of the patched bench (run frame_done added) on RTL, synthesised and final netlists | `signoff` bench, gatesim, 014 |
| Coverage | 90% of lines and branches | 99.78% of lines, 99.60% of branches | `signoff` coverage, 014 |
| Mutants | 85% of 30, 70% of 20 | 28 of 30 and 15 of 20 caught (93.3% and 75.0%); no survivor in the new logic | `signoff` mutants, 014 |
| Equivalence | final netlist equal to the patched synthesis | proved, register by register | `signoff` equiv, rtl, 014 |
| ECO kept release 1.0 | ports, pins, pin order, outline, placement and clock tree unchanged but for the change | frozen passes: 114 cells added (target 142), 45 removed (95), 301 nets rerouted (426), none resized or moved | `signoff` frozen, goals, 014 |
| Slew, capacitance, fanout | within the Liberty limits at every corner | no pin over at slow, typical or fast in either mode (run 013's first try had one net at fanout 10, mended) | `signoff` electrical, 014 |
| Clock insertion | at most 3.5 ns at every flop and SRAM pin | core_clk 3.057 ns at slow in both modes; host_clk 1.821 ns and spi_sck 1.703 ns from their pads; host_clk registers 2.976 ns through the test multiplexer in the shift mode | scripts/check_clocks.tcl, 014 |
| Clock skew | at most 0.6 ns | core_clk 0.589 ns at slow in both modes (2.468 to 3.057 ns, as in run 012), 0.405 ns at typical, 0.303 and 0.313 ns at fast (func, shift); host_clk 0.475 ns, spi_sck 0.121 ns at slow | scripts/check_clocks.tcl, 014 |
| New registers on the ungated clock | never on a gated leaf | three leaves of u_spi_regs's ungated branch, 0.41 ns or more before the latest sink | `eco/change.tcl` report, clock check, 014 |
| SRAM clock lead | 0 to 0.3 ns ahead of the unit's registers | every SRAM pin inside at every corner | scripts/check_clocks.tcl, 014 |
| Clock-pin slew | 150 ps at typical | 80.306 ps at most at typical | `signoff` clocks, 014 |
| Hold buffers | under 8% of cell area | 1.15% (606 cells) | scripts/check_clocks.tcl, 014 |
| Idle power | at most 15% of full load at slow | 13.10% at slow (3.243 of 24.753 mW), 13.06% at typical, from the patched bench's workload | scripts/power_windows.sh, 014 |
| Static IR drop | at most 3% per rail, fed at the pads | VDD 4.21 mV (0.35%), VSS 4.66 mV (0.39%) | `signoff` ir, 014 |
| Electromigration | DC current density within the LEF limits | worst 29.8% of the limit (Metal3, VSS) | scripts/check_em.py, 014 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no pair breaks it | scripts/check_tm2_spacing.py, 014 |
| Reset to known outputs | no X at any control output | none, on the patched RTL | scripts/reset_x.sh, 014 |
| Routing | Metal1 to Metal5, no overflow, no DRC | the ECO rerouted 222 nets with 0 router violations; `signoff` routing and antenna pass | 014 |
| Layout DRC and LVS | clean, no waiver | DRC passes (3 of 3 items, density in every 800 um window included, 6,776 s); LVS passes (28 of 28) | `signoff` drc, lvs, 014 |
| Strict antenna deck | no gate over the kit's ratios (up to 220 may stand) | 0 markers, none over 220 (metal) or 22 (via) (8,166 s) | scripts/antenna_strict.sh on run 014's GDS |
| Scan | four chains, host_data[3:0] to head_data[3:0] | 1,515 / 1,515 / 1,514 / 1,518 flops (the three new registers in chain 3); the shift simulation passes on every chain of the final netlist | scripts/check_floorplan.tcl, scan_shift.sh, 014 |
| Pads | 72 in the board order | every edge in order | scripts/pad_list.tcl, 014 |
| Hand-off views | LEF, netlists, SPEF, SDC and Liberty read back; models within 0.05 ns of flat timing | every view reads back; models within 0.026 ns on every judged port group at every corner | scripts/check_views.tcl, 014 |

### Release 2.0 so far

Release 2.0 has no release run yet. The figures below are those of its
development run 015 (`runs/015_base_closure.rst`) and of the local CI run
on commit 86166aa, each with the commit of the stage that made it. None is
a sign-off figure.

| Target | Required | Measured | Run, source |
|---|---|---|---|
| Testbench, RTL | every run passes | all twelve runs, and the ID read on the synthesised netlist (0x51A70200) | `signoff` bench, scripts/netlist_id.sh, CI on 86166aa |
| Sustained line rate, active edges, start latency | 512, 384, 8 | `line_cycles` 485, `active_edges` 464, `start_latency_cycles` 4 | bench run workload, CI on 86166aa |
| Coverage | 90% of lines and branches | 99.78% of lines, 99.60% of branches | `signoff` coverage, CI on 86166aa |
| Mutants | 85% of 30, 70% of 20 | 28 of 30 and 15 of 20 caught, the seven survivors of runs 003 and 008 | `signoff` mutants, CI on 86166aa |
| Starting utilization | 52% | 51.95% at the floorplan | scripts/check_floorplan.tcl, CI on 86166aa |
| Scan | four chains, spares out of them | 1,516 / 1,515 / 1,516 / 1,515 flops; shift simulation passes on every chain | scripts/check_floorplan.tcl, scan_shift.sh, CI on 86166aa |
| Spare modules | about 70, about 1,600 cells, within about 150 um of every logic cell | 75 modules, 1,650 cells; 339 um (pending `spare_reach`) | scripts/check_spares.tcl, run 015 (bbd859c) |
| Revision straps | eight tie pairs side by side beside `u_spi_regs` | eight abutted pairs in one row, dont_touch, supplies joined | spare report, scripts/check_spares.tcl, run 015 (86166aa) |
| Setup, global against detailed route | no loss that an ECO must win back | +0.153 ns at global route, +0.225 ns after detailed route (run 014: +0.099 and -1.305 ns) | route summary, ECO judge step, run 015 (bbd859c) |
| Clock skew at the tree stage | margin within the 0.6 ns cap | core_clk 0.476 / 0.371 / 0.342 ns at slow / typical / fast on placement parasitics | scripts/check_clocks.tcl on the tree database, run 015 (433c9ad) |
| Timing through the ECO's first three steps | setup and hold met in both modes | func setup +0.099 ns at slow, hold +0.269 / +0.080 ns at slow / fast; shift hold +0.100 ns at fast (the ECO's own extraction, both corners) | ECO summaries, run 015 (433c9ad) |
| Clock skew after routing | at most 0.6 ns at sign-off | core_clk 0.658 / 0.490 / 0.383 ns on the extracted routes, before the ECO's clock step and the fix stage's skew step; not yet measured after them | scripts/check_clocks.tcl on the routed database, run 015 (433c9ad) |

## Closed and open

Closed for release 1.1 in run 014, its release run, each by the check named
in the table above: the change itself, timing in both modes at every
corner, the electrical limits, the clock tree with the three new registers,
the own scripts on the ECO's database and views, DRC and LVS.

Closed for release 2.0 at the current commit (development run 015, not yet
by a release run):

* The interface specification gives the cycle in which BUSY falls, the
  second core_clk cycle after the last word of the frame at the head pads,
  and the testbench checks it exactly (with `irq` at the fourth).
* The testbench drives `spi_cs_n` 22 ns ahead of the first SPI edge and
  holds it high for 40 ns between transactions, cut ones included.
* The ID register's fields and the revision straps, read by the testbench
  on the RTL and on the synthesised netlist.
* The setup lost between global and detailed routing (1.305 ns in run 014):
  the global route's layer capacitance now comes from the slow extraction,
  and release 2.0 gains 0.072 ns from global to detailed route
  (`runs/015_base_closure.rst`, section 15.3).
* flow/fix.tcl no longer repeats flow/eco.tcl: both source the procedures
  of flow/eco_procs.tcl, and the fix stage rerun on run 014's build gives
  its database byte for byte.

Open, and what the hand-off should know:

* Release 2.0 has no release run yet, so it is not signed off and none of
  its layout figures is a sign-off figure.
* `spare_reach` in `signoff/pending`: the largest distance from a logic cell
  to a spare module is 339 um against the plan's 150 um, at host-side logic
  by the west pads whose bin may not take a spare flop.
* The tree stage now leaves core_clk skew at 0.476 ns at slow on placement
  parasitics, but 0.658 ns on the extracted routes, because the placement
  estimate of the long clock wires to the SRAM branches misses their delay
  by up to 0.13 ns either way (`runs/015_base_closure.rst`, section 15.6).
  The ECO and fix stages still retune those branches; skew after them and at
  sign-off is not yet measured for release 2.0. Release 1.1's 11 ps of
  margin and its hold margin of 0.0628 ns at fast stand for release 1.1.
* The limits listed in the integration notes, section 11 (SRAM fast views
  at -55 C, scan capture not timed, BIST ports held inactive, the Liberty
  views model the ports only).

## Releases

| Release | Commit | Change | Verdict | How to build |
|---|---|---|---|---|
| 1.0 | e41e368 | first release | signed off: run 012, `SIGNOFF PASS sitiawan_rip: 30 passed`, every own script passes | `make signoff` at e41e368 |
| 1.1 | 44ccb14 | FRAME_DONE by ECO on 1.0's database | signed off: run 014, `SIGNOFF PASS sitiawan_rip_eco: 31 passed`, every own script passes | `make signoff` at 44ccb14 |
| 2.0 | not yet made | 1.1's function implemented afresh with spare cells and revision straps | not signed off: in closure (development run 015) | `make signoff` at the release commit |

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

`runs/signoff.csv` holds release 1.0's figures of run 012 under
`sitiawan_rip` and release 1.1's under `sitiawan_rip_eco`, written by
`signoff run --record` in run 013 and renewed unchanged on run 014's build.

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
| `scripts/` | own checks: floorplan, spares, clocks, power, pad list, views, TopMetal2 spacing, current density, four-state reset, scan shift, netlist ID read, strict antenna deck, wire RC |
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
| `make ci` | the test command: model tests, vectors against the model, four-state reset simulation, `signoff` lock, design, bench, coverage and mutants, the flow through placement with its checks, scan stitching, `signoff --early` on the stitched placed database, the floorplan, chain and TopMetal2 checks, the scan shift simulation and the ID read on the synthesised netlist |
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
| `make netlist-id`, `make netlist-id-final` | the testbench's ID read on the synthesised and on the final netlist |
| `make pad-list` | the pad list of the final database (`doc/pad_list.rst`), checked against the board order |
| `make antenna-strict` | the stricter copy of the kit's antenna deck on the final GDS (about two hours) |
| `make picture` | the routed picture of this README |
| `METAL_BITS=0 openroad -no_init -exit flow/metal.tcl` | draft of the metal-only stage of release 2.1: moves the named revision bits to the other tie cell of their pair on the final database (or `METAL_DB`), reroutes them and writes `build/flow/metal/`; tried on run 015's routed database only |
| `make signoff` | release 2.0 from a clean checkout: the flow to GDS and views, `signoff run` on `sitiawan_rip`, every own script (`make own-checks`), then the MD5 sums of every stage database (`build/stage_sums.txt`) |

`.ci/run` calls `make ci`, which runs the function checks beside the flow
through placement.
