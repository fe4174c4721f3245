.. ---------------------------------------------------------------------------
.. 020_release_run.rst : release run of release 2.0 with the mended RTL
.. ---------------------------------------------------------------------------

==============================================================
Run 020: release run of release 2.0, SIGNOFF PASS
==============================================================

Run 020 is release 2.0's release run: ``make signoff THREADS=12`` in a fresh
clone of commit 134dc73 with ``build/`` an empty folder and ``HOME`` an
empty folder, on 28 December 2026, uninterrupted and not fast-forwarded.
Commit 134dc73 holds the mended RTL of run 019 (commit ce4a20f), the spares
stage that leaves the revision straps out of its bin statistics (commit
df851c4), the testbench with the head stall in its workload run, the
sign-off configuration's power window on the load after the stall, and
``runs/signoff.csv`` renewed on run 019's layout. The sign-off gave::

   SIGNOFF PASS sitiawan_rip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own script passed on the final database and views but the spare
check's reach (pending ``spare_reach``), so make ended with status 2. Sign-off
needs SIGNOFF PASS at every level and every own script passing, so release
2.0 is not signed off by this run: the largest distance from a logic cell to its nearest spare module is
381.7 um on the spares database and 381.8 um on the final one, against the
plan's 150 um, at ``u_host_if`` logic in the core's south-west bin, which
the plan's clock rule for spare flops leaves without a module. Release 2.0
is still the release handed over for integration.

20.1 Timeline
-------------

All times UTC on 28 December 2026, from the stage databases' times and the
run's start and end stamps. A clean clone's continuous integration and the
strict antenna deck ran beside parts of the run (sections 20.7 and 20.8).

=====================================  ========  =========
Stage                                  End       Duration
=====================================  ========  =========
Start                                  15:00:37  -
Synthesis                              15:01:28  1 min
Floorplan                              15:01:36  -
Placement                              15:05:44  4 min
Scan stitching, spares                 15:06:10  -
Clock tree (four sessions)             15:16:11  10 min
Global and detailed route              15:43:16  27 min
ECO (clock, repair, shift, final)      16:26:12  43 min
Fix stage                              16:36:05  10 min
Finishing (fill, GDS)                  16:49:11  13 min
Views                                  16:51:40  2 min
Sign-off, own scripts beside it        17:53:54  62 min
Current density, TM2 spacing, sums     17:54:57  1 min
=====================================  ========  =========

The flow took 1 h 51 min from synthesis to the views and the whole run
2 h 54 min. Run 019 took 1 h 21 min to the views.

20.2 Closure by stage
---------------------

The synthesis, floorplan, placement and scan databases equal run 019's
(section 20.9); the spares database differs by the module that run 019 put
in the south-west bin (75 modules, 1,650 cells with their ties; 67 by fill
and 8 for reach). From the route and ECO summaries (the flow's own
extraction):

=====================================  ===============  ==============  ==============
Point                                  Setup slow (ns)  Hold slow (ns)  Hold fast (ns)
=====================================  ===============  ==============  ==============
Global route                           -0.513           -0.090          -0.092
Global route, repaired                 +0.112           +0.151          +0.051
Detailed route, extracted (func)       -0.188           -0.006          -0.056
ECO, func                              +0.111           +0.243          +0.099
ECO, shift                             +6.101           +0.230          -0.033
Fix stage, func                        +0.111           +0.243          +0.100
Fix stage, shift                       +6.101           +0.230          +0.045
=====================================  ===============  ==============  ==============

No clock net was over the fanout limit after the route stage, and every
router pass ended with 0 violations. The ECO's clock step added one leaf
buffer and retuned three SRAM branches; no antenna net needed a cut. The
fix stage found no SRAM lead or weak driver to mend and put delay cells at
four shift-mode endpoints below the 0.10 ns hold margin.

20.3 Sign-off
-------------

``signoff run signoff/sitiawan_rip.toml -j 12`` after the views (from
``build/signoff.log``; notes left out)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    6 of 6 items passed, 44 s
   PASS  placement    3 of 3 items passed, 97 s
   PASS  antenna      1 of 1 items passed, 106 s
   PASS  bench        17 of 17 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 145 s
   PASS  parasitics   3 of 3 items passed, 146 s
   PASS  crossings    9 of 9 items passed, 148 s
   PASS  electrical   19 of 19 items passed, 148 s
   PASS  slack        42 of 42 items passed, 150 s
   PASS  corners      12 of 12 items passed, 151 s
   PASS  coverage     3 of 3 items passed, 155 s
   PASS  grid         11 of 11 items passed, 158 s
   PASS  exceptions   3 of 3 items passed, 223 s
   PASS  constrained  19 of 19 items passed, 223 s
   PASS  clocks       16 of 16 items passed, 223 s
   PASS  sdc          24 of 24 items passed, 223 s
   PASS  macros       19 of 19 items passed, 331 s
   PASS  gatesim      24 of 24 items passed, 552 s
   PASS  power        5 of 5 items passed, 1033 s
   PASS  routing      6 of 6 items passed, 1190 s
   PASS  ir           2 of 2 items passed, 1212 s
   PASS  mutants      2 of 2 items passed, 1232 s
   PASS  rtl          6 of 6 items passed, 1348 s
   PASS  lvs          28 of 28 items passed, 2410 s
   PASS  drc          3 of 3 items passed, 3708 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS sitiawan_rip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures (report.json):

=====================================  ==========================================================
Figure                                 Value
=====================================  ==========================================================
Setup, func, slow / typ / fast         +0.1113 / +1.9472 / +2.8912 ns (register paths); output
                                       setup +1.0146 / +0.8586 / +0.7756 ns
Setup, shift, slow / typ / fast        +15.276 / +16.947 / +17.891 ns
Hold, func, slow / typ / fast          +0.2431 / +0.1622 / +0.0848 ns
Hold, shift, slow / typ / fast         +0.2301 / +0.1428 / +0.0640 ns (``spi_mosi`` at fast)
Bench                                  ``line_cycles`` 485, ``active_edges`` 464,
                                       ``start_latency_cycles`` 4
Coverage                               99.78% of lines, 99.60% of branches
Mutants                                27 of 30 and 16 of 20 caught (90% and 80%); survivors 7,
                                       10, 30, 96, 105, 110 and 114, as in run 019 (run 019
                                       record, section 19.4)
Size                                   42,939 logic cells, 46,581 synthesised cells, 6,070
                                       registers
Area                                   cell 889,711 um2, utilisation 56.9% at the end
Clock-pin slew                         67.09 ps at most at typical, 0 of 6,145 pins over
Electrical                             0 pins over slew, capacitance or fanout at any corner
Static IR drop                         VSS 10.9 mV (0.91%), VDD 4.02 mV (0.34%)
Power (sign-off window, typ)           95.291 mW
LVS                                    196,879 instances, 56,406 nets, 52 ports compared; 0
                                       opens, 0 shorts
DRC                                    863 rules and density, 3 of 3 items
=====================================  ==========================================================

20.4 Own scripts
----------------

==============================  =======  ==========================================================
Script                          Verdict  Figures
==============================  =======  ==========================================================
scripts/reset_x.sh              PASS     no X or Z at any control output in reset or after
scripts/arm_race.sh             PASS     1,604 points on four seeds, each write ignored or applied
                                         whole
scripts/clock_stall.sh          PASS     0 rising edges of each gated clock in the 4,000-cycle
                                         stall
scripts/check_floorplan.tcl     PASS     utilization at start 52.00%, macros, pads, chains in place
scripts/scan_shift.sh           PASS     chains of 1,517 / 1,518 / 1,517 / 1,517 flops shift on
                                         the final netlist
scripts/check_spares.tcl        FAIL     every rule passes but the reach: 381.7 um (spares
(spares, final)                          database) and 381.8 um (final), limit 150 um (pending)
scripts/check_clocks.tcl        PASS     core_clk skew 0.522 / 0.423 / 0.343 ns (2.568 to 3.090 ns
                                         at slow), SRAM leads 0.056 to 0.260 ns at
                                         every corner, host_clk skew
                                         0.291 ns, spi_sck 0.007 ns, hold buffers 1.22% (660
                                         cells, the 150 spare delay cells apart)
scripts/check_views.tcl         PASS     every view reads back; models within 0.026 ns
scripts/power_windows.sh        PASS     stall 14.99% of the load at slow (3.257 of 21.733 mW),
                                         14.96% at typical; drained 14.98%
scripts/netlist_id.sh           PASS     ID 0x51A70200 on the synthesised and final netlists
scripts/check_tm2_spacing.py    PASS     no pair breaks TM2.bR
scripts/check_em.py             PASS     worst segment 36.0% of its DCCURRENTDENSITY (VSS, Metal1)
==============================  =======  ==========================================================

The idle figure meets the limit of 15% by 3 uW at slow (the limit is
3.260 mW). In the stall the root tree (1.93 mW), the SPI registers and the
host interface's core_clk side, all on the ungated net as the
Specification, section 11, gives, make up nearly all of it; in the RTL
simulation of the same stall the gated clocks give no edge
(``scripts/clock_stall.sh``). Run 019, whose extra spare module put one more flop on
the ungated root, read 15.03%. The margin is too thin to hold against a
layout change without a new measurement.

20.5 Skew by stage
-------------------

``scripts/check_clocks.tcl`` with ``CHECK_DB`` on the tree, routed and ECO
databases of this run, after it (placement parasitics on the tree's
database, the flow's extraction on the others):

=================================  ============================  =======================
Database                           Skew slow / typ / fast (ns)   Span at slow (ns)
=================================  ============================  =======================
Tree (placement parasitics)        0.647 / 0.501 / 0.472         2.621 to 3.268
Routed, before the ECO             0.719 / 0.537 / 0.418         2.368 to 3.087
After the ECO                      0.522 / 0.423 / 0.343         2.568 to 3.090
Final (own check)                  0.522 / 0.423 / 0.343         2.568 to 3.090
=================================  ============================  =======================

The tree and the routed database miss the cap of 0.6 ns at slow (the routed
one also misses ``u_aper_ram``'s SRAM lead, 0.340 ns); the ECO's clock step
brings both inside. Run 018's tree, from the same tree stage on the RTL
before the mend, gave 0.476 ns; the cause of the difference was not traced.

20.6 Generated documents
------------------------

From this run's final database: ``doc/clock_plan.rst`` (the clock check's
plan), ``doc/pad_list.rst`` (``scripts/pad_list.tcl``, 72 pads in the board
order) and the README's picture (``scripts/layout_picture.tcl``).

20.7 Continuous integration beside it
-------------------------------------

``.ci/run`` in a fresh clone of commit 134dc73 with an empty ``HOME``, beside
the run's first stages: exit 0 in 756 s.

20.8 Strict antenna deck
------------------------

``scripts/antenna_strict.sh`` on a copy of this run's GDS (MD5
04d56316...), 4 threads, started at 16:49 beside the sign-off, ran 4,748 s: 12 markers
(Ant.b on Metal2 to TopMetal2, two each), worst ratio 201.8, none over 220
(metal) or 22 (via), PASS. Run 019's GDS gave the same count and ratio.

20.9 Stage databases
--------------------

``md5sum build/flow/*/sitiawan_rip.odb`` (``build/stage_sums.txt``)::

    ef146fa41b890a5508f8717847ab64ec  build/flow/cts/sitiawan_rip.odb
    b19beca673014da8c247296bc0aaad96  build/flow/eco/sitiawan_rip.odb
    0e79c11dd696650c08a3e7764a9095f8  build/flow/eco_clock/sitiawan_rip.odb
    e911845f45eb127bda36a9d4cb847477  build/flow/eco_func/sitiawan_rip.odb
    be40afb620483ebef58543bdb7c5ee4a  build/flow/eco_shift/sitiawan_rip.odb
    3feb2fdb020470c3a22cd7e03c744a6d  build/flow/final/sitiawan_rip.odb
    bddad93d17d64cce0ab32a5aba95f17e  build/flow/fix/sitiawan_rip.odb
    504a877082250b0f49e42c7a25e29023  build/flow/floorplan/sitiawan_rip.odb
    bc39526c456faad7b8340aad806c63b0  build/flow/place/sitiawan_rip.odb
    afc1227105c8cb2f937b62310d741663  build/flow/route/sitiawan_rip.odb
    9e6b0b2fd87d25a9f5c380bce17e7812  build/flow/scan/sitiawan_rip.odb
    5b23aae7110c4c835f23211436fd53bd  build/flow/spares/sitiawan_rip.odb
    ed7c1984596fd7523871b90d6d09e515  build/flow/synth/sitiawan_rip.odb

The GDS's MD5 sum is 04d56316623ee4ecc74c7641b779365f.

20.10 Open
----------

* ``spare_reach`` (pending): 381.7 um on the spares database and 381.8 um
  on the final one, against 150 um, at the ``u_host_if`` host_clk logic by
  the west pads, whose bin the plan's clock rule gives no module.
* The idle margin is 3 uW (section 20.4).
* core_clk skew misses its cap at the tree and after routing and is brought
  inside by the ECO (section 20.5).
* Setup after detailed routing reads -0.188 ns on the flow's extraction
  against +0.112 ns at global route (section 20.2); the ECO wins it back.
* Mutant survivor 10 rests on a reading of the RTL, not on a proof (run 019
  record, section 19.4).
