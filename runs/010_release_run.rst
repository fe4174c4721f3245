.. ---------------------------------------------------------------------------
.. 010_release_run.rst : make signoff from a clean clone of ba65ca3, in one run
.. ---------------------------------------------------------------------------

======================================================
Run 010: release run from a clean clone, uninterrupted
======================================================

Run 010 is ``make signoff THREADS=12`` in a fresh clone of commit ba65ca3
with ``build/`` an empty folder and ``HOME`` an empty folder, run once from
synthesis to the end of the project's own scripts without a stop. Commit
ba65ca3 carries the tree stage's change after run 009 (the shift chains
left out of the nets that held sinks may hang on, section 9.8 of the run 009
record).

10.1 Timeline
-------------

=====================================  ========  ========  =========
Stage                                  Start     End       Duration
=====================================  ========  ========  =========
Synthesis                              03:12:05  03:13:33  1 min
Floorplan, placement, scan             03:13:33  03:17:37  4 min
Clock tree (four sessions)             03:17:37  03:26:55  9 min
Routing                                03:26:55  03:58:30  32 min
ECO (18 steps)                         03:58:30  05:09:06  71 min
Fix stage, extraction and judgement    05:09:06  05:18:41  10 min
Finishing (fill, seal ring, GDS)       05:18:41  05:31:21  13 min
Views                                  05:31:21  05:33:57  3 min
``signoff run -j 12``                  05:33:58  07:17:28  104 min
Own scripts (``make -k``)              07:17:28  07:42:46  25 min
=====================================  ========  ========  =========

Times are UTC on 26 December 2026, from the make log and the stage folders'
files. The whole run took 4 h 31 min, and make ended with ``make: ***
[Makefile:109: signoff] Error 1``, from the clock check. Beside the sign-off, the strict antenna
deck ran on the GDS (05:31 to 07:36, 7,502 s): no marker.

10.2 Synthesis to the ECO
-------------------------

The stages ran as in run 009 up to the tree. The tree stage moved 30 leaf
buffers and added 11 leaf splits, and now hung the FIFO's core_clk port
(``u_fifo_ram/u_macro/B_CLK``) on ``clknet_2_0_0_core_clk_in_regs``
(latency 2.616 ns against the target 2.650 ns), as in the trial of section
9.8, instead of on the shift chain. Its slack on the estimate was +0.18 ns
setup and +0.08 ns hold. Global routing had no overflow and +0.099 ns setup
after its repair; detailed routing ended with no router violation.

The ECO's summary lines (setup slow, hold slow and fast, failing endpoints
in brackets):

.. code-block:: text

   route, func                setup slow  -1.305  hold slow  -0.153 (22)  hold fast  -0.053 (19)
   leaf buffers moved          0
   leaf buffers added          0
   branch registers hung       0
   SRAM branches retuned       3
   tree root stages            3
   repaired, func             setup slow  -0.175  hold slow   0.214 (0)  hold fast   0.100 (0)
   repaired, shift            setup slow   6.951  hold slow   0.207 (0)  hold fast   0.101 (0)
   repaired setup, func       setup slow  -0.169  hold slow   0.207 (0)  hold fast   0.101 (0)
   antenna cuts                5
   nets buffered              11
   tidied, func               setup slow  -0.422  hold slow   0.207 (0)  hold fast   0.101 (0)
   eco      func_slow    setup  -0.191 (1)  hold   0.207 (0)
   eco      shift_fast   setup   8.927 (0)  hold   0.061 (0)

The routed database started 0.77 ns worse than run 009's (-1.305 against
-0.532 ns): an o21ai_1 in u_expander drove 0.280 pF at 4.1 ns of slew on
the path to ``pair_top_x_q[17]``. The ECO's repair and tidy steps buffered
it, and one endpoint failed at the end, ``u_head_out/fetch_data_q[9]`` at
-0.191 ns, behind the same nor2_2 as in run 009 (0.213 pF, 1.374 ns of
slew).

10.3 Fix stage
--------------

.. code-block:: text

   eco, func                  setup slow  -0.191  hold slow   0.207 (0)  hold fast   0.061 (0)
   weak drivers buffered      1
   detailed route             router violations 0, nets rerouted 2
   fix      func_slow    setup   0.121 (0)  hold   0.207 (0)
   fix      func_fast    setup   2.982 (0)  hold   0.061 (0)
   fix      shift_slow   setup   7.109 (0)  hold   0.207 (0)
   fix      shift_fast   setup   8.927 (0)  hold   0.061 (0)

The stage's own line after buffering (-0.206 ns) is timed on the estimate
for the new buffer's nets; the extracted judgement after it gives +0.121 ns.

10.4 Sign-off
-------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 39 s
   PASS  electrical   19 of 19 items passed, 176 s
   PASS  slack        42 of 42 items passed, 179 s
   PASS  clocks       16 of 16 items passed, 254 s
   PASS  gatesim      22 of 22 items passed, 585 s
   PASS  mutants      2 of 2 items passed, 1293 s
   PASS  ir           2 of 2 items passed, 1605 s
   PASS  lvs          28 of 28 items passed, 2739 s
   PASS  drc          3 of 3 items passed, 6208 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sitiawan_rip: 30 passed; not applicable: frozen, rebuilt, levels, faults

(Excerpt; the other seventeen checks passed as well.) DRC took 6,208 s
against 4,989 s in run 009, since run 011 and both strict antenna runs
shared the machine from 06:00 on. The record check compared the run's main
figures with ``runs/signoff.csv`` (run 008's) and all 22 lie within 2%.

=========================  ==============  ==============  ==============
Slack (ns)                 slow            typical         fast
=========================  ==============  ==============  ==============
Setup, func                +0.1205         +0.9170         +0.8053
Hold, func                 +0.2067         +0.1487         +0.0787
Setup, shift               +7.1087         +8.2587         +8.8827
Hold, shift                +0.2066         +0.1487         +0.0787
=========================  ==============  ==============  ==============

Other figures of the run: cell area 865,257 um2 (utilisation 56.2%), wire
length 2,744,087 um, 363,068 vias, clock-pin slew 80.303 ps at typical, IR
drop VDD 4.23 mV (0.35%) and VSS 4.68 mV (0.39%), power 76.38 mW in the
workload at the power corner, coverage 99.78% of lines and 99.60% of
branches, mutants 28 of 30 and 15 of 20.

10.5 Own scripts
----------------

==========================================  ==========================================================  ======
Script                                      Result                                                      Verdict
==========================================  ==========================================================  ======
scripts/reset_x.sh                          no control output unknown after reset                       PASS
scripts/check_floorplan.tcl                 51.95% at the floorplan, macros and pads as planned         PASS
scripts/scan_shift.sh (final netlist)       all four chains shift a 1,771-bit pattern                   PASS
scripts/check_floorplan.tcl (final)         chains 1,515 / 1,515 / 1,514 / 1,515 flops                  PASS
scripts/check_clocks.tcl                    2 misses: core_clk skew 0.619 ns at slow, func and shift    FAIL
scripts/check_views.tcl                     every view reads back; models within 0.026 ns               PASS
scripts/check_tm2_spacing.py                no pair breaks TM2.bR                                       PASS
scripts/check_em.py                         worst 0.300 of the limit (Metal3, Metal5)                   PASS
scripts/power_windows.sh                    idle 13.05% of load at slow, 13.01% at typical              PASS
scripts/pad_list.tcl (run 011's database)   72 pads in the board order                                  PASS
scripts/antenna_strict.sh                   0 markers (7,502 s)                                         PASS
==========================================  ==========================================================  ======

The clock check passes everything else at every corner in both modes:
core_clk insertion 3.056 ns at most, the host_clk and spi_sck trees (1.821
and 1.694 ns from their pads, skew 0.475 and 0.121 ns at slow), the host_clk
registers in the shift mode (2.501 to 2.976 ns at slow through the test
multiplexer), every SRAM lead (0.011 ns at u_aper_ram, fast, to 0.247 ns at
u_bkt_ram1, slow), core_clk skew at typical (0.413 ns) and fast (0.305 and
0.315 ns), and hold buffers at 1.16% of cell area. Standard-cell power at
slow is 24.747 mW in the workload and 3.229 mW idle.

10.6 The skew miss
------------------

The shift-mode misses of run 009 are gone: the host_clk registers take
core_clk through the test multiplexer at 2.501 to 2.976 ns at slow (3.167 to
3.611 ns in run 009), so shift-mode insertion is 3.056 ns and the shift skew
equals the functional one. That skew misses by 19 ps at slow in both modes,
0.619 ns from 2.438 ns to 3.056 ns. The check's arrivals, listed by a probe
with the same extraction on the fix stage's database, end as follows:

.. code-block:: text

   2.438 u_core/u_bucket_mgr/u_bkt_ram1/u_macro/A_CLK      (lead 0.247 ns on its unit)
   2.468 u_core/u_crossing_engine/u_aet_ram1/u_macro/A_CLK
   2.475 u_core/u_bucket_mgr/u_bkt_ram0/u_macro/A_CLK
   2.502 u_core/u_head_out/head_clk_div$_DFF_NN0_/CLK
   ...
   3.020 u_core/u_expander/vertex_data_q[16]$_DFFE_PN0P_/CLK
   3.056 u_core/u_head_out/bm_rd_addr[8]$_DFFE_PN0P_/CLK
   3.056 u_core/u_head_out/bm_rd_en$_DFF_PN0_/CLK

Both ends are single branches. The early end is an SRAM pin that leads its
own unit's registers by 0.247 ns, inside the 0 to 0.3 ns window, so the ECO's
SRAM step, which retunes a branch only when its lead leaves the window, kept
it; the window on the unit does not see the latest registers of another
unit. The late end is the two u_head_out registers that the tree stage split
off ``clknet_5_17_0_u_core/clk_output`` onto a leaf of their own
(``clkleaf_9``, "2 registers apart"): the leaf stands beside them, 0.12 ns
of wire from its parent, and adds 0.20 ns of its own, 36 ps after the next
latest register.

10.7 Fix stage: core_clk skew, a trial on run 010's ECO database
----------------------------------------------------------------

The fix stage (commit 8603083) now brings core_clk skew within a target of
0.56 ns on the ECO's extracted parasitics before it buffers weak drivers:

* each SRAM clock pin earlier than the latest arrival less the target takes
  the branch cell, timed in place, that brings it into the window with the
  least added delay, while its leads stay
  within 0.05 to 0.25 ns at slow and from 0.02 ns at fast, with no setup path
  from the macro under 0.05 ns and no hold path into it under 0.02 ns;
* each leaf buffer that drives registers later than the earliest arrival
  plus the target takes the size that gives the smallest spread, or, where
  its own input wire makes it late, its registers move onto that wire and
  the leaf is removed, with no setup path into those registers or hold path
  from them falling below its margin (the move onto the wire was withdrawn
  after run 011).

The stage ran on a copy of run 010's ECO database in a scratch folder, with
the same commands as ``make fix`` (fix.tcl, then the ECO's extract and judge
steps), 1,078 s:

.. code-block:: text

   eco, func                  setup slow  -0.191  hold slow   0.207 (0)  hold fast   0.061 (0)
   core_clk skew, slow         0.619 ns (2.438 to 3.056)
   leaf buffers resized        0
   leaf buffers removed        1
   SRAM branches retuned       2
   core_clk skew, slow         0.551 ns (2.468 to 3.020), estimate
   weak drivers buffered      1
   detailed route             router violations 0, nets rerouted 17
   fix      func_slow    setup   0.124 (0)  hold   0.207 (0)
   fix      func_fast    setup   2.988 (0)  hold   0.046 (0)
   fix      shift_slow   setup   7.103 (0)  hold   0.207 (0)
   fix      shift_fast   setup   8.925 (0)  hold   0.046 (0)

The SRAM trials (the stage's skew report):

.. code-block:: text

   u_core/u_bucket_mgr/u_bkt_ram0/u_macro/A_CLK at 2.475 ns, below 2.496; branch sg13g2_buf_8 to sg13g2_buf_4 (2.505 ns)
   u_core/u_bucket_mgr/u_bkt_ram1/u_macro/A_CLK at 2.438 ns, below 2.496; branch sg13g2_buf_4 to sg13g2_dlygate4sd1_1 (2.516 ns)
   u_core/u_crossing_engine/u_aet_ram1/u_macro/A_CLK at 2.468 ns, below 2.496; no cell fits
     (dlygate4sd2_1 2.468 ns, dlygate4sd3_1 2.771 ns with leads -0.124 slow)
   clkleaf_9 (buf_16) drives 2 registers later than 3.028 ns: sizes give 3.051 to 3.088 ns;
     on clknet_5_17_0_u_core/clk_output 3.020 ns, setup into 5.088 ns, hold from 0.465 ns: taken

``scripts/check_clocks.tcl`` on the trial's database (its own extraction,
every corner and mode) then passed, with no miss:

.. code-block:: text

   PASS slow    func  skew                     0.559 ns (2.461 to 3.020), limit 0.60
   PASS slow    shift skew                     0.559 ns (2.461 to 3.020), limit 0.60
   PASS typical func  skew                     0.394 ns (1.571 to 1.965), limit 0.60
   PASS fast    func  skew                     0.299 ns (1.072 to 1.371), limit 0.60
   PASS slow    func  insertion                3.020 ns max (u_core/u_expander/vertex_data_q[16]$_DFFE_PN0P_/CLK), limit 3.50
   PASS slow    func  sram lead                u_core/u_bucket_mgr/u_bkt_ram1/u_macro/A_CLK 0.167 ns early on 246 registers (0 to 0.30)
   PASS fast    func  sram lead                u_core/u_expander/u_aper_ram/u_macro/A_CLK 0.011 ns early on 1645 registers (0 to 0.30)
   PASS slow    func  hold buffer area         1.16% (606 cells, 9908 of 857511 um2), limit 8.0%

The trial shows the fix on run 010's ECO database only. Run 011 then ran
the stage in ``make signoff`` from the fix stage on: the clock check passed,
but the sign-off failed on the clock-pin slew of the two registers taken
onto the leaf's input wire (188.3 ps at typical against 150 ps), which the
ECO's SPEF could not show before the reroute; that move is withdrawn (run
011 record, section 11.6).

10.8 Against run 009 and the README's figures
----------------------------------------------

The README's table takes its figures from run 010 in this commit, the clock
rows from runs 010 and 011. Against run 009, the figures the README gave
before:

============================  ===========================  ===========================
Figure                        Run 009                      Run 010
============================  ===========================  ===========================
Sign-off verdict              PASS, 30 (record passes)     PASS, 30 (record passes)
Setup func slow / typ / fast  +0.0347 / +0.8228 / +0.7576  +0.1205 / +0.9170 / +0.8053
Hold func slow / typ / fast   +0.3136 / +0.1817 / +0.1005  +0.2067 / +0.1487 / +0.0787
Hold shift fast               +0.0948                      +0.0787
Cell area (um2)               866,634                      865,257
Clock-pin slew, typical       71.356 ps                    80.303 ps
core_clk skew, slow           0.604 func, 1.148 shift      0.619 func and shift
core_clk insertion, max       3.611 ns (shift)             3.056 ns
SRAM leads                    0.005 to 0.238 ns            0.011 to 0.247 ns
Hold buffers                  1.30% (682 cells)            1.16% (606 cells)
Idle power, slow / typical    13.08% / 13.03%              13.05% / 13.01%
IR drop VDD / VSS             0.35% / 0.39%                0.35% / 0.39%
Electromigration, worst       0.300                        0.300
DRC, LVS                      3 of 3, 28 of 28             3 of 3, 28 of 28
Strict antenna deck           8 markers, worst 200.5       0 markers
Views check                   PASS                         PASS
============================  ===========================  ===========================

The bench figures (485 cycles a line, 464 active edges, a start latency of
4 cycles), coverage, mutants, die, utilisation at the floorplan, logic cell
count, scan chains and pad order are the same in both runs.

10.9 Not run and open
---------------------

* The clock check's miss (core_clk skew 0.619 ns at slow) stays in
  ``signoff/pending`` (``clock_skew_func``) until an uninterrupted run with
  the fix stage's skew step passes; run 011 ran that step from the fix stage
  on (its record).
* ``runs/signoff.csv`` still holds run 008's figures; run 010's lie within
  2% of them and it was not recorded again.
* The strict antenna deck and run 011 shared the machine with the sign-off
  from 06:00 on, so the sign-off's 104 minutes and the run's total are
  longer than the run alone takes (run 009's sign-off: 83 minutes).
