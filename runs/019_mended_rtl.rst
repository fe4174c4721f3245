.. ---------------------------------------------------------------------------
.. 019_mended_rtl.rst : development run of release 2.0 with the six RTL
.. defects mended, from synthesis
.. ---------------------------------------------------------------------------

==================================================================
Run 019: development run of the mended RTL, synthesis to sign-off
==================================================================

Run 019 lays out commit ce4a20f, which mends six defects of release 2.0's
RTL (the head port's late start at word 511, the start readiness of a band
completing at the start, BUSY and FRAME_DONE by frame, a line start held
across ``rst_n``, the parser's clock request, and the SPI arming race). The
defects change registers in four units, so the layout was made anew from
synthesis rather than by an ECO on run 018's database: ``make signoff
THREADS=12`` in a fresh clone of ce4a20f with ``build/`` an empty folder and
``HOME`` an empty folder, on 28 December 2026, uninterrupted. It is a
development run, since the testbench, the sign-off configuration's power
window and the record figures changed after it (sections 19.5 and 19.6).

19.1 Timeline
-------------

All times UTC on 28 December 2026, from the stage databases' times and
make's log.

=====================================  ========  =========
Stage                                  End       Duration
=====================================  ========  =========
Synthesis                              07:23:52  about 1 min
Floorplan                              07:23:59  -
Placement                              07:26:53  3 min
Scan stitching, spares                 07:27:18  -
Clock tree (four sessions)             07:34:14  7 min
Global and detailed route              07:54:50  21 min
ECO (clock, repair, shift, final)      08:26:23  32 min
Fix stage                              08:33:24  7 min
Finishing (fill, GDS)                  08:42:29  9 min
Views                                  08:44:38  2 min
Sign-off and own scripts (in turn)     09:51:19  67 min
=====================================  ========  =========

The flow took 1 h 21 min from synthesis to the views, against 3 h 17 min in
run 018 and 3 h 22 min in run 016: the ECO's steps found little to repair
(section 19.2), and no stage was rerun.

19.2 Closure by stage
---------------------

From the route and ECO summaries (the flow's own extraction):

=====================================  ===============  ==============  ==============
Point                                  Setup slow (ns)  Hold slow (ns)  Hold fast (ns)
=====================================  ===============  ==============  ==============
Placement, ideal clocks (core_clk)     +0.058           -               -0.183
Global route                           -0.513           -0.090          -0.092
Global route, repaired                 +0.112           +0.151          +0.051
Detailed route, extracted (func)       -0.055           +0.001          -0.060
ECO, func                              +0.102           +0.243          +0.100
ECO, shift                             +5.924           +0.229          -0.020
Fix stage, func                        +0.102           +0.243          +0.100
Fix stage, shift                       +5.924           +0.229          +0.057
=====================================  ===============  ==============  ==============

No clock net was over the fanout limit after the route stage, and every
router pass ended with 0 violations (11, 439, 16, 19 and 6 nets rerouted by
the ECO's steps and the fix stage). The ECO's clock step added one leaf
buffer and retuned three SRAM branches; its final step cut antenna nets
with two buffers. The fix stage found no SRAM lead or weak driver to mend and put
delay cells at three shift-mode endpoints below the 0.10 ns hold margin.
The loss from global to detailed route was 0.167 ns at slow after repair.

19.3 Clocks
-----------

From ``scripts/check_clocks.tcl`` on the final database: core_clk skew
0.522 / 0.421 / 0.345 ns at slow / typical / fast (2.530 to 3.052 ns at
slow, the latest sink ``u_expander/span_top_x_q[1]``), 78 ps inside the cap
of 0.6 ns; every SRAM pin leads its unit by 0.156 to 0.260 ns at slow;
host_clk skew 0.287 ns and spi_sck 0.007 ns at slow; hold buffers 1.22%
(661 cells, the 152 spare delay cells apart).

19.4 Sign-off
-------------

``signoff run signoff/sitiawan_rip.toml -j 12`` after the views (notes left
out)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    6 of 6 items passed, 29 s
   PASS  placement    3 of 3 items passed, 34 s
   PASS  antenna      1 of 1 items passed, 59 s
   PASS  bench        17 of 17 items passed, 72 s
   PASS  parasitics   3 of 3 items passed, 88 s
   PASS  electrical   19 of 19 items passed, 95 s
   PASS  slack        42 of 42 items passed, 97 s
   PASS  corners      12 of 12 items passed, 97 s
   PASS  grid         11 of 11 items passed, 107 s
   PASS  crossings    9 of 9 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 109 s
   PASS  coverage     3 of 3 items passed, 122 s
   PASS  exceptions   3 of 3 items passed, 146 s
   PASS  sdc          24 of 24 items passed, 146 s
   PASS  constrained  19 of 19 items passed, 146 s
   PASS  clocks       16 of 16 items passed, 146 s
   PASS  macros       19 of 19 items passed, 206 s
   PASS  gatesim      24 of 24 items passed, 322 s
   PASS  power        5 of 5 items passed, 504 s
   PASS  routing      6 of 6 items passed, 508 s
   PASS  ir           2 of 2 items passed, 843 s
   PASS  mutants      2 of 2 items passed, 897 s
   PASS  rtl          6 of 6 items passed, 982 s
   PASS  lvs          28 of 28 items passed, 1842 s
   PASS  drc          3 of 3 items passed, 3026 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       20 of 22 items passed, 0 s
           fail excepted_endpoints: 682, recorded as 770 (within 0.02)
           fail power_mw: 73.084, recorded as 76.124 (within 1.52)
   SIGNOFF FAIL sitiawan_rip (not signed off): 29 passed; failed: record;
   not applicable: frozen, rebuilt, levels, faults

Every check of the layout passed; the record check failed on two figures
that the mended RTL moved from run 016's: 88 fewer endpoints under
exceptions and 4% less power. Its figures: setup +0.1018 ns and hold
+0.0771 ns (worst corner and mode), 37,825 timed endpoints, cell area
890,043 um2, wire 2.785 m, static IR drop 0.71% (VSS, 8.5 mV) and 0.31%
(VDD), 46,581 synthesised cells.

Mutants: 27 of 30 and 16 of 20 caught (90% and 80%). Survivors 7, 30, 96,
105, 110 and 114 are those of runs 003 and 008 (run 003 record). Survivor
10 is new: ``rtl/head_out.sv:106``, ``ready_q[next_sel_q]`` stuck at 1 in
``start_ready``. Read against the RTL, the term is implied by the other one
wherever ``start_ready`` is used (with ``sending_q`` low): ``fetch_full_q``
then holds word 0 of the next line, whose read was issued only while
``ready_q`` of its band was 1 (``fetch_issue``), and that bit is cleared only
at the end of the band's line 7, when ``next_sel_q`` turns to the other
band, or by ``abort_clear`` and ``rst_n``, which clear ``fetch_full_q`` as
well. No input shows the mutant at a port, so no test can catch it; it is
not proved equivalent by the command (it proved one other), and the
argument above is a reading, not a proof.

19.5 Later bench on this layout
-------------------------------

The testbench's workload run then gained a head stall in mid-frame (the
idle window of the Specification, section 11), and the sign-off's power
window moved to the sustained load after it (commit 9f68693). With the
sources of that commit and run 019's layout, ``signoff run --record --only
bench,size,placement,routing,slack,sdc,exceptions,constrained,power``
renewed ``runs/signoff.csv`` (commit 134dc73, which also takes out by hand
the two rows of the old idle window that the bench no longer gives), and a
whole sign-off of the same sources on the same layout passed every check
but the record check, which failed only on those two rows (power
95.301 mW in the new window).

19.6 Own scripts
----------------

==============================  =======  ==========================================================
Script                          Verdict  Figures
==============================  =======  ==========================================================
scripts/reset_x.sh              PASS     no X or Z at any control output in reset or after
scripts/check_floorplan.tcl     PASS     utilization at start 52.00%, macros, pads, chains in place
scripts/scan_shift.sh           PASS     chains of 1,517 / 1,518 / 1,517 / 1,517 flops shift on
                                         the final netlist
scripts/check_spares.tcl        FAIL     spares database: bin units, flop clocks and reach
(spares, final)                          (162.5 um) fail; final: bin units and reach (224.5 um)
scripts/check_clocks.tcl        PASS     section 19.3
scripts/check_views.tcl         PASS     every view reads back; models within 0.026 ns
scripts/check_tm2_spacing.py    PASS     no pair breaks TM2.bR
scripts/check_em.py             PASS     worst segment 28.9% of its DCCURRENTDENSITY (VSS, Metal1)
scripts/power_windows.sh        PASS     after-frame window: 14.59% at slow, 14.55% at typical
scripts/netlist_id.sh           PASS     ID 0x51A70200 on the synthesised and final netlists
==============================  =======  ==========================================================

The spare check's faults have one cause. The spares stage counted the
revision strap cells where the global placer had left them, before it moves
them beside the SPI read multiplexer in the same step. One strap tie lay in
the core's south-west bin, whose only other cell is a ``u_host_if``
inverter of the host_clk logic by the west pads; the bin so held a unit
(``u_spi_regs``) whose flops take the ungated core_clk net, and the reach
rule gave it a module, ``spare_00_00``, whose flop took the ungated root.
The check, which reads the straps at their final place, found no such unit
in the bin. Commit df851c4 leaves the straps out of the stage's bin
statistics; on this run's scan database the stage then gives 75 modules and
every spare rule passes but the reach (381.7 um, the same host_clk logic,
pending ``spare_reach``).

The power script here still read the window after the whole frame. Run
from commit 9f68693 on this run's final database, with the workload's head
stall, it gave the stall at 15.03% of the sustained load at slow (3.267 of
21.743 mW) and 15.00% at typical: a miss by 6 uW at slow. The stall's
standard-cell power is 58% the ungated root tree (1.907 mW), 23% the SPI
registers on the ungated net (0.739 mW) and 15% the host interface's
core_clk side (0.487 mW); the spare flop of ``spare_00_00`` on the ungated
root is part of it. The same script on the RTL of commit d3bc6a7 (before
the mend; synthesised netlist, no parasitics, a rough figure) gave 20.78%.

The strict antenna deck on this run's GDS: 12 markers, none over 220
(worst ratio 201.8, on Metal4 to TopMetal2), PASS.

19.7 Stage databases
--------------------

``md5sum build/flow/*/sitiawan_rip.odb`` after the run::

    cf8b8fdb2e7826797e6eceb0eb3f1b87  build/flow/cts/sitiawan_rip.odb
    f976f1fc24fade9865b785d99abb6794  build/flow/eco/sitiawan_rip.odb
    035c56a1ff66895c14a37c637355a5dd  build/flow/eco_clock/sitiawan_rip.odb
    9c4ad31e6a0aa301b636ebd0386d99a8  build/flow/eco_func/sitiawan_rip.odb
    25d794e450c3e99b8a875ae9a2fc4b9f  build/flow/eco_shift/sitiawan_rip.odb
    14735262d2355ff54178b73afb36bbb4  build/flow/final/sitiawan_rip.odb
    cf01cd84febef253a3ca5731a1ee238d  build/flow/fix/sitiawan_rip.odb
    504a877082250b0f49e42c7a25e29023  build/flow/floorplan/sitiawan_rip.odb
    bc39526c456faad7b8340aad806c63b0  build/flow/place/sitiawan_rip.odb
    5df0c9998a714c509450668603869d3e  build/flow/route/sitiawan_rip.odb
    9e6b0b2fd87d25a9f5c380bce17e7812  build/flow/scan/sitiawan_rip.odb
    141de59a07a8388827c707ca0cc14211  build/flow/spares/sitiawan_rip.odb
    ed7c1984596fd7523871b90d6d09e515  build/flow/synth/sitiawan_rip.odb
