.. ---------------------------------------------------------------------------
.. 014_release_run.rst : release run of 1.1, make signoff from a clean clone
.. ---------------------------------------------------------------------------

=====================================================================
Run 014: release run of release 1.1, clean clone, uninterrupted
=====================================================================

Run 014 is ``make signoff THREADS=12`` in a fresh clone of commit 44ccb14
with ``build/`` an empty folder and ``HOME`` an empty folder, run once
without a stop. It built release 1.0's database from synthesis to its GDS,
ran release 1.0's clock check, applied the patches of ``eco/`` to a copy of
the sources, synthesised that copy with release 1.0's settings, made the
FRAME_DONE ECO on release 1.0's final database (Sitiawan-RIP Specification,
section 13), finished and wrote the views, ran ``signoff run
signoff/sitiawan_rip_eco.toml -j 12`` and every own script on the ECO's
final database and views, and listed the MD5 sum of every stage database.
Commit 44ccb14 differs from run 013's commit e0d8a23 only in the README,
the run records and the documents.

14.1 Timeline
-------------

=====================================  ========  ========  =========
Stage                                  Start     End       Duration
=====================================  ========  ========  =========
Release 1.0: synthesis                 22:16:06  22:17:25  1 min
Release 1.0: floorplan, placement,     22:17:25  22:23:25  6 min
scan
Release 1.0: clock tree                22:23:25  22:35:05  12 min
Release 1.0: routing                   22:35:05  23:11:14  36 min
Release 1.0: ECO (18 steps)            23:11:14  00:29:54  79 min
Release 1.0: fix stage, extraction     00:29:54  00:42:02  12 min
and judgement
Release 1.0: finishing (fill, seal     00:42:02  00:55:21  13 min
ring, GDS)
Release 1.0: clock check               00:55:22  01:02:22  7 min
Release 1.1: patched copy and its      00:55:22  00:57:54  3 min
synthesis
Release 1.1: change (cones,            00:57:54  01:07:00  9 min
placement, clock, scan, route)
Release 1.1: extraction, judgement,    01:07:00  01:11:15  4 min
fix stage
Release 1.1: finishing                 01:11:15  01:23:27  12 min
Release 1.1: views                     01:23:28  01:26:49  3 min
``signoff run -j 12``                  01:26:50  03:19:48  113 min
Own scripts (``make -k eco-checks``)   03:19:48  03:41:52  22 min
MD5 sums (``make stage-sums``)         03:41:52  03:41:55  0 min
=====================================  ========  ========  =========

Times are UTC, from 22:16 on 26 December to 03:42 on 27 December 2026, from the
make log and the stage folders' files. The whole run took 5 h 26 min, and
make ended with exit status 0 after the MD5 sums. Release 1.0's clock check ran beside the ECO chain
(``make -j2``). The strict antenna deck ran on the ECO's GDS beside the
sign-off (section 14.7).

14.2 Release 1.0 rebuilt
------------------------

Every release 1.0 stage database of this run is byte for byte run 012's, as
listed in the run 013 record (section 13.9): synthesis, floorplan,
placement, scan, clock tree, route, the ECO's steps, fix stage and final
database have the same MD5 sums (section 14.10). So release 1.0's final
database, from which the ECO starts, is the one that run 012 signed off.
Release 1.0's own clock check on it gave run 012's figures:

.. code-block:: text

   PASS slow    func  skew                     0.589 ns (2.468 to 3.057), limit 0.60
   PASS slow    shift skew                     0.589 ns (2.468 to 3.057), limit 0.60
   PASS typical func  skew                     0.405 ns (1.575 to 1.980), limit 0.60
   PASS fast    func  skew                     0.303 ns (1.075 to 1.379), limit 0.60
   PASS fast    shift skew                     0.313 ns (1.066 to 1.379), limit 0.60
   PASS slow    func  insertion                3.057 ns max (u_core/u_head_out/bm_rd_en$_DFF_PN0_/CLK), limit 3.50
   PASS slow    func  hold buffer area         1.16% (606 cells, 9908 of 857534 um2), limit 8.0%

The fix stage's judgement on its extracted SPEF gave run 012's lines:

.. code-block:: text

   fix      func_slow    setup    0.12 (0)  hold   0.207 (0)
   fix      func_fast    setup   2.982 (0)  hold   0.046 (0)
   fix      shift_slow   setup   7.109 (0)  hold   0.207 (0)
   fix      shift_fast   setup   8.927 (0)  hold   0.046 (0)

14.3 The ECO
------------

The patched synthesis, the change, the fix stage and the ECO's final
database are byte for byte run 013's (section 14.10), and so is the change's
report (``build/eco/change/change.rpt``), in brief:

.. code-block:: text

   changed registers   4: irq read_hold_q[0] read_hold_q[1] read_hold_q[4]
   new registers       3: busy_q irq_enable_q[4] sticky_q[4]
   Cells copied from the new cones: 111
   Cells removed from the old cones: 45
   New cells placed, largest move from their target 15.2 um
   Status registers' clock: clknet_leaf_23_core_clk_in_regs, searched below clkbalance_net_119693, 56 leaves, latest core_clk sink 3.057 ns at slow
       18 of them with room and arrival within the guard
       u_core/u_spi_regs/busy_q$_DFF_PN0_           on clknet_leaf_28_core_clk_in_regs  76.8 um from its buffer, leaf arrival 2.650 ns
       u_core/u_spi_regs/irq_enable_q\[4\]$_DFFE_PN0P_ on clknet_leaf_27_core_clk_in_regs  16.3 um from its buffer, leaf arrival 2.637 ns
       u_core/u_spi_regs/sticky_q\[4\]$_DFF_PN0_    on clknet_leaf_25_core_clk_in_regs   8.5 um from its buffer, leaf arrival 2.650 ns
   Nets rerouted: 222
   Router violations: 0

The three new registers joined scan chain 3 (chains 1,515 / 1,515 / 1,514 /
1,518). The fix stage found nothing to repair:

.. code-block:: text

   cells held                 55694 of release 1.0, 114 of the change free
   change, func               setup slow   0.120  hold slow   0.207 (0)  hold fast   0.046 (0)  electrical 0
   no repair needed: no setup, hold or electrical violation

The sign-off's frozen check against release 1.0's final database of this
run, with the change's targets (``signoff/sitiawan_rip_eco.toml``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 436 s
           ports, pins, pin_order, outline, placement, clock_tree: 0 changes
           listed: 0 frozen.except names that match no change
           note: placement: frozen.except allows 45 changes
           note: clock_tree: frozen.except allows 3 changes

==================  ========  ======  ========
Figure              Run 014   Target  Run 013
==================  ========  ======  ========
cells_added         114       142     114
cells_removed       45        95      45
nets_rerouted       301       426     301
cells_resized       0         0       0
cells_moved         0         0       0
==================  ========  ======  ========

The targets and their reasons are those of the run 013 record, section 13.5.

14.4 Slack and clocks before and after
--------------------------------------

Release 1.0 (run 012's sign-off figures, whose database this run rebuilt
byte for byte, and this run's release 1.0 clock check) against release 1.1
(this run's sign-off and clock check on the ECO's database):

==============================  ===================================  ===================================
Figure                          Release 1.0 (run 012)                Release 1.1 (run 014)
==============================  ===================================  ===================================
Setup func, slow/typ/fast (ns)  +0.1202 / +0.9170 / +0.8053          +0.1202 / +0.9170 / +0.8053
Setup shift (ns)                +7.1087 / +8.2587 / +8.8827          +7.1074 / +8.2578 / +8.8821
Hold func (ns)                  +0.2067 / +0.1142 / +0.0628          +0.2067 / +0.1142 / +0.0628
Hold shift (ns)                 +0.2066 / +0.1141 / +0.0628          +0.2066 / +0.1141 / +0.0628
core_clk skew, slow             0.589 ns (2.468 to 3.057)            0.589 ns (2.468 to 3.057)
core_clk skew, typical          0.405 ns                             0.405 ns
core_clk skew, fast             0.303 (func), 0.313 ns (shift)       0.303 (func), 0.313 ns (shift)
core_clk insertion, slow        3.057 ns                             3.057 ns
host_clk, spi_sck skew, slow    0.475, 0.121 ns                      0.475, 0.121 ns
Hold buffers                    1.16% (606 cells)                    1.15% (606 cells)
spi_sck insertion, slow         1.694 ns                             1.703 ns
SRAM leads                      0.011 to 0.209 ns                    0.011 to 0.209 ns
==============================  ===================================  ===================================

The slack figures are the sign-off's (``signoff`` slack, extracted, both
modes, every corner); release 1.0's are run 012's and release 1.0's clock
figures were measured again in this run on its rebuilt database (section
14.2). The ECO moved no release 1.0 cell and no clock buffer; the three
added registers sit on leaves that arrive 0.41 ns or more before the latest
core_clk sink, so the skew's ends are release 1.0's. The hold buffers'
share falls from 1.16% to 1.15% only because the cell area grew. The latest
spi_sck register arrives 9 ps later (1.703 ns, limit 3.5 ns) with the same
skew, as in run 013; the ECO rerouted nets in ``u_spi_regs``, where the
spi_sck tree ends, and was not traced further. Setup in the shift mode
moved by at most 1.3 ps, hold nowhere by more than 0.1 ps. The ten worst
endpoints of each path group, setup and hold, in each mode at slow and fast,
are in ``runs/014_worst_paths.rpt``, the same as run 013's: the worst setup
path in the functional mode at slow is release 1.0's (+0.12 ns on the
fix stage's SPEF), and the worst hold paths at fast run into
``A_DIN[24]`` of the two bucket banks (+0.05 ns on the fix stage's SPEF,
+0.0628 ns at sign-off).

14.5 Sign-off
-------------

``signoff run signoff/sitiawan_rip_eco.toml -j 12``, called by make, ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        17 of 17 items passed, 56 s
   PASS  electrical   19 of 19 items passed, 229 s
   PASS  slack        42 of 42 items passed, 237 s
   PASS  equiv        6 of 6 items passed, 282 s
   PASS  clocks       16 of 16 items passed, 322 s
   PASS  coverage     3 of 3 items passed, 399 s
   PASS  frozen       7 of 7 items passed, 436 s
   PASS  gatesim      24 of 24 items passed, 562 s
   PASS  power        5 of 5 items passed, 1055 s
   PASS  routing      6 of 6 items passed, 1064 s
   PASS  mutants      2 of 2 items passed, 1269 s
   PASS  ir           2 of 2 items passed, 1830 s
   PASS  rtl          6 of 6 items passed, 2184 s
   PASS  lvs          28 of 28 items passed, 3141 s
   PASS  drc          3 of 3 items passed, 6776 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sitiawan_rip_eco: 31 passed; not applicable: rebuilt, levels, faults

(Excerpt; size, placement, structure, antenna, grid, crossings, parasitics,
corners, constrained, sdc, exceptions and macros passed as well.) The record
check compared the run's main figures with ``runs/signoff.csv``, whose
``sitiawan_rip_eco`` rows run 013 wrote, so this run counts 31 checks where
run 013, which had no rows to compare with, counted 30. The mutants check
lists the same two survivors of the full set as run 013, both in release
1.0's logic (``slope_divider.sv`` line 158 and ``crossing_engine.sv`` line
310), and 28 of 30 and 15 of 20 caught. Other figures of the run, from the
sign-off's report: cell area 865,913 um2 (utilisation 56.26%), wire length
2,749,779 um, 363,795 vias, clock-pin slew 80.306 ps at typical, IR drop
VDD 4.21 mV (0.35%) and VSS 4.66 mV (0.39%), power 76.03 mW in the workload
at the power corner, coverage 99.78% of lines and 99.60% of branches,
``line_cycles`` 485, ``active_edges`` 464, ``start_latency_cycles`` 4, 42,724
logic cells in the patched synthesis. Every figure equals run 013's; only
the checks' times differ.

14.6 Own scripts
----------------

Every own script passed on release 1.1's final database and views, run by
``make -k eco-checks`` after the sign-off:

=================================  ============================================================
Script                             Result
=================================  ============================================================
reset_x.sh (patched RTL)           PASS: no control output unknown after reset
check_floorplan.tcl                PASS: 51.95% at the start, macros, pads, chains 1,515 /
                                   1,515 / 1,514 / 1,518, 6,062 of 6,063 flops in chains
scan_shift.sh                      PASS on all four chains of the final netlist
check_clocks.tcl                   PASS at every corner and mode (section 14.4)
check_views.tcl                    PASS, models within 0.026 ns of flat timing
check_tm2_spacing.py               PASS, no pair breaks TM2.bR
check_em.py                        PASS, worst 0.298 of the limit (Metal3 and Metal5)
power_windows.sh (patched bench)   PASS: idle 13.10% at slow (3.243 of 24.753 mW), 13.06% at
                                   typical (4.003 of 30.648 mW)
=================================  ============================================================

Release 1.0's clock check, run beside the ECO on release 1.0's rebuilt final
database, passed too (section 14.2). The clock plan (``doc/clock_plan.rst``,
written by the ECO's clock check), the pad list (``make pad-list
PAD_RUN=014``, 72 pads in the board order) and the picture (``make
picture``) were generated from this run's final database of release 1.1
after the run; the clock plan and the picture's pixels equal run 013's.

14.7 Strict antenna deck
------------------------

The strict antenna deck (``scripts/antenna_strict.sh``, two threads) ran on
this run's release 1.1 GDS beside the sign-off, from 01:23:46 to 03:39:52,
and found no marker:

.. code-block:: text

   antenna_strict: deck took 8166 s
   antenna_strict: PASS, 0 markers, none over 220 (metal) or 22 (via)

14.8 Record of the figures
--------------------------

After the sign-off, ``signoff run signoff/sitiawan_rip_eco.toml --only
bench,size,placement,routing,power,slack,sdc,constrained,exceptions,frozen,goals,record
--record -j 4`` with its own ``--out`` on this run's build renewed the
``sitiawan_rip_eco`` rows of ``runs/signoff.csv`` (03:18 to 03:27 UTC;
``SIGNOFF PARTIAL``, 11 checks passed, 20 figures written). The file did not
change: every one of the 20 figures equals run 013's. A first attempt of the
same command without ``frozen`` (03:01 to 03:12) wrote the same 20 figures but
its goals check erred, since the change's targets read the frozen check's
figures, which that selection did not measure; frozen was added and the
command run again.

14.9 Not run and open
---------------------

* ``signoff/pending`` holds no row.
* core_clk skew at slow passes by 11 ps and hold at fast by 0.0628 ns, as in
  release 1.0; the ECO did not move either end.
* ``make signoff`` calls ``signoff run`` without ``--release``; the
  configuration lists no fault for the release bars and the pending list is
  empty, but that variant was not run.
* The strict antenna deck and, for 13 minutes, the record runs of section
  14.8 shared the machine with the sign-off, so its 113 minutes are longer
  than it takes alone.
* The GDS files of release 1.0 and 1.1 were not compared with run 012's and
  run 013's byte for byte (a GDS records the time it was written); their
  databases were (section 14.10).
* flow/fix.tcl and eco/fix.tcl still repeat the timing summary and the
  legalise and reroute lines of flow/eco.tcl; scan capture is not timed.

14.10 Stage databases
---------------------

``build/stage_sums.txt``, written by ``make stage-sums`` at the end of the
run:

.. code-block:: text

   ea19dcab0859468ca86f72f33c8083dd  build/flow/cts/sitiawan_rip.odb
   b6d77e312106b827cdb1becee6c0cffe  build/flow/eco/sitiawan_rip.odb
   0352220aa16fe5e666729548c6f206ed  build/flow/eco_clock/sitiawan_rip.odb
   109f72fe4930b72731bde4cb6638a09a  build/flow/eco_func/sitiawan_rip.odb
   e5726105d206bd20de8675a1ff568589  build/flow/eco_shift/sitiawan_rip.odb
   11a46e2b1241a500f9b2b23250780d61  build/flow/final/sitiawan_rip.odb
   f07908b9b65f455fd406f65e1c596fa8  build/flow/fix/sitiawan_rip.odb
   07d88e1302596e61641f6f062ddea860  build/flow/floorplan/sitiawan_rip.odb
   044be300d71bb9de10e36adf0f5552f2  build/flow/place/sitiawan_rip.odb
   3334ce0b18c766ea85df22c042d26812  build/flow/route/sitiawan_rip.odb
   3a6e80db015d839c46a0af0186c500ca  build/flow/scan/sitiawan_rip.odb
   d9584911e0b85efb5f1944c9e816a3c4  build/flow/synth/sitiawan_rip.odb
   f5b18710197eb37707864360f6729abe  build/eco/change/sitiawan_rip.odb
   59df7a665a1155dc1162fff8d86deeb5  build/eco/final/sitiawan_rip.odb
   f5b18710197eb37707864360f6729abe  build/eco/fix/sitiawan_rip.odb
   2fd28ab0b714b506d1bd2e703ef9ddaa  build/eco/synth/sitiawan_rip.odb

Every sum equals the run 013 record's list (section 13.9): release 1.0's
stages are run 012's, and release 1.1's patched synthesis, change, fix stage
and final database are run 013's.
