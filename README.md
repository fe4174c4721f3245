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

**Release 1.0 is signed off** (commit e41e368): run 012, one uninterrupted
`make signoff` from a fresh clone with `build/` and `HOME` empty, gave
`SIGNOFF PASS sitiawan_rip` and every own script passed
(`runs/012_release_run.rst`).

**Release 1.1 is signed off** (commit 44ccb14): run 014, one uninterrupted
`make signoff` from a fresh clone with `build/` and `HOME` empty, rebuilt
release 1.0's database byte for byte, made the ECO on it and gave
`SIGNOFF PASS sitiawan_rip_eco: 31 passed; not applicable: rebuilt, levels, faults`
on the ECO's configuration `sitiawan_rip_eco`, and every own script passed
on the ECO's final database and views (`runs/014_release_run.rst`). It adds
STATUS[4] FRAME_DONE, its enable IRQ_ENABLE[4] and the ID 0x51A70002
(Sitiawan-RIP Interface Specification, sections 10.2 to 10.4), made by ECO
on release 1.0's own routed database (Sitiawan-RIP Specification, section
13). Software written for release 1.0 sees the differences listed in the
interface specification, section 10.4.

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

## Closed and open

Closed for release 1.1 in run 014, its release run, each by the check named
in the table: the change itself (bench, coverage, mutants, equivalence with
the patched synthesis, the frozen comparison with release 1.0 and the
change's targets), timing in both modes at every corner, the electrical
limits, the clock tree with the three new registers, the own scripts on the
ECO's database and views, DRC and LVS. `signoff/pending` holds no row.

Open, and what the hand-off should know:

* core_clk skew at slow still has 11 ps of margin (0.589 ns against 0.6 ns),
  from `u_aet_ram1`'s clock pin (2.468 ns; no branch cell of the fix stage
  fits it) to two `u_head_out` registers on a leaf of their own (3.057 ns).
  The ECO left both ends where they were.
* Hold at fast has 0.0628 ns of margin in release 1.0, into the data pins of
  the two bucket banks whose clock branches the skew step made later
  (`runs/012_worst_paths.rpt`); the ECO did not touch those paths.
* flow/fix.tcl repeats the timing summary and the legalise and reroute
  lines of flow/eco.tcl instead of sharing them; eco/fix.tcl repeats them
  once more for the change.
* The specification does not give the cycle in which BUSY falls relative to
  the last word at the head pads, so the bench measures it from `irq` and
  bounds it at 16 cycles of its own choosing.
* The bench of release 1.0, and so 1.1's, drives `spi_cs_n` 20 ns ahead of
  the first SPI edge (the interface specification asks 22 ns) and holds it
  high for 20 ns between the cut transactions of the spi run (40 ns asked).
* The limits listed in the integration notes, section 11 (SRAM fast views
  at -55 C, scan capture not timed, BIST ports held inactive, the Liberty
  views model the ports only).

## Releases

| Release | Commit | Change | Verdict | How to build |
|---|---|---|---|---|
| 1.0 | e41e368 | first release | signed off: run 012, `SIGNOFF PASS sitiawan_rip: 30 passed`, every own script passes | `make signoff` at e41e368, or `make signoff-1.0` at the current commit |
| 1.1 | 44ccb14 | FRAME_DONE by ECO on 1.0's database | signed off: run 014, `SIGNOFF PASS sitiawan_rip_eco: 31 passed`, every own script passes | `make signoff` at 44ccb14 or at the current commit |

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

At the current commit release 1.0's RTL, testbench, model, constraints and
flow scripts are those of e41e368, so make rebuilds its database, and
`make signoff-1.0` runs its own sign-off and scripts. `make signoff` builds
release 1.1: release 1.0's flow to its GDS and release 1.0's clock check (for
comparison with run 012), then the patched copy, its synthesis with release
1.0's settings, the ECO on release 1.0's final database, fill and GDS, the
views, `signoff run` on `sitiawan_rip_eco` and every own script on the ECO's
database and views, and it lists the MD5 sum of every stage database in
`build/stage_sums.txt`. Release 1.1's hand-off files (GDS with fill and seal
ring, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode) are
in `build/eco/final` and `build/eco/views`; release 1.0's in
`build/flow/final` and `build/flow/views`.

`runs/signoff.csv` holds release 1.0's figures of run 012 under
`sitiawan_rip` and release 1.1's under `sitiawan_rip_eco`, written by
`signoff run --record` in run 013 and renewed unchanged on run 014's build.

## RTL freeze

The RTL is frozen at commit a61e70a, the RTL of every layout run since run
003 (recorded in `runs/runs.rst`). After the freeze an RTL change needs a
reason from a report, a review or a failing test. None of the misses of runs
007 to 012 called for one: each was mended in the flow.

Release 1.1's RTL change (`eco/rtl.patch`, on `u_spi_regs` and its
instance) has no other reason than the change of the specification that adds
FRAME_DONE. It is held as a patch applied to a copy, so `rtl/` stays release
1.0's.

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
(for the picture), GNU patch and rsync (for release 1.1's patched copy) and
the IHP SG13G2 kit (`$PDK_ROOT`). Python 3 runs the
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
