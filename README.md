# Sitiawan-RIP

Sitiawan-RIP is a Gerber raster image processor for laser direct imaging, in
IHP SG13G2 at a 100 MHz core clock. The host streams flashed apertures, drawn
segments and polygon contours over a 16-bit source-synchronous bus; the chip
applies the panel's scale and skew correction, expands every primitive into
edges, files them by starting scanline, sweeps each scanline with an active
edge table kept in x order by an insertion window, fills spans by nonzero
winding per layer and sends each 8,192-pixel scanline to the exposure head on
16 DDR lanes with a forwarded clock. It holds eight SRAMs and a 72-pad ring.

![Placed chip](doc/images/sitiawan_rip_placed.png)

The picture shows the placed chip of run 003 (commit 967b879): the pad ring,
the bucket banks, aperture table and FIFO on the west side, the active tables
and band bitmaps on the east side, and the standard cells between them.

The design is **not signed off**. The flow has run through scan stitching,
the clock tree and global routing (run 004); detailed routing, the GDS and
the sign-off run are the next steps, and the open items stand in
`signoff/pending` and in the table below.

## Targets and results

Each figure names the run and the commit it comes from. Runs are recorded in
`runs/`.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock | 100 MHz, 0.3 ns setup and 0.05 ns hold uncertainty | SDC at 10.0 ns with both uncertainties and 5% derate | sdc of run 003, 967b879 |
| Placed setup, slow, func | WNS no worse than -0.5 ns | core_clk +0.062 ns, host_clk +3.27 ns, spi_sck +6.37 ns | 003, 967b879 |
| Head lanes | setup and hold met at slow and fast | placed: -4.13 ns with ideal clocks; after the clock tree: setup +1.07 / +0.75 ns, hold +1.42 / +3.04 ns (slow / fast) | 003, 967b879; 004, 3e5f01f |
| Setup and hold after the clock tree | met | setup +0.63 ns (slow), hold +0.08 ns; after global route +0.095 / +0.054 ns | 004, 3e5f01f |
| Sustained line rate | at most 512 cycles a line | `line_cycles` 485 | bench run workload, a61e70a |
| Active edges | at least 384 on a line | `active_edges` 464 | bench run workload, a61e70a |
| Start latency | at most 8 core cycles | `start_latency_cycles` 4 in every run | bench, a61e70a |
| Cell count | about 32,000 (plan) | 42,757 logic cells at `WINDOW_DEPTH` 16 | 002, a61e70a |
| Starting utilization | 52% | 54.1% at the floorplan, 55.2% placed | 003, 967b879 |
| Testbench | every run passes | 10 of 10 runs pass | signoff function, adad48e |
| Coverage | 90% of lines and branches | 99.8% lines, 99.1% branches | signoff coverage, adad48e |
| Mutants | 85% of 30, 70% of 20 | 27 of 30, 15 of 20 (survivors in `runs/003`) | signoff mutants, adad48e |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no pair breaks it | scripts/check_tm2_spacing.py, 003 |
| Reset to known outputs | no X at any output | none | scripts/reset_x.sh, cb75376 |
| Clock insertion and skew | 3.5 ns, 0.6 ns | func: 3.02 ns, 0.53 ns (slow); shift: skew 1.30 ns, a miss, fixed in 1105142 but not yet rebuilt | scripts/check_clocks.tcl on 004 (placement parasitics) |
| Hold buffers | under 8% of cell area | 0.98% | 004, 3e5f01f |
| Idle power | at most 15% of full load | not measured | |
| Static IR drop | at most 3% per rail | not measured | |
| Routing | no overflow, no DRC | global route: no overflow; detailed route not finished | 004 |
| Scan | four chains, host_data[3:0] to head_data[3:0] | 1,515 / 1,515 / 1,514 / 1,515 flops; the shift simulation passes on every chain | make scan, scan-shift, 5cf9612 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them in order |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | self-checking top-level testbench (ten runs) |
| `tests/` | generated vectors (`cases/`) and the benches of the own checks |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | synthesis settings and the project's own Tcl stages |
| `scripts/` | own checks: floorplan, TopMetal2 spacing, current density, four-state reset |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table and run records |

## Tools

The project needs these installed tools: `signoff` (the project's sign-off,
version 1.6d), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
its built-in slang front end, Verilator 5, Icarus Verilog, KLayout and the
IHP SG13G2 kit (`$PDK_ROOT`). Python 3 runs the model with its standard
library alone.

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
| `make signoff` | the whole sign-off run |

`.ci/run` calls `make ci`.
