.. ---------------------------------------------------------------------------
.. 009_release_run.rst : make signoff from a clean clone, release 1.0
.. ---------------------------------------------------------------------------

=======================================
Run 009: release run from a clean clone
=======================================

Run 009 is the release run: ``make signoff THREADS=12`` in a fresh clone of
the repository with ``build/`` an empty folder and ``HOME`` an empty folder,
rebuilding every result from synthesis. It ran in one build folder, in two
parts:

* Part 1, commit ab92c75: synthesis, floorplan, placement, scan, clock tree,
  routing and the ECO. The ECO ended with one setup endpoint at -0.237 ns at
  slow (section 9.2), so ``signoff`` would have failed on slack; the run was
  stopped during the finishing stage that followed.
* Part 2, commit 6ecc11e, which adds the fix stage after the ECO (section
  9.3): the clone was advanced to it and ``make signoff THREADS=12`` run
  again in the same build folder. Commit 6ecc11e and the two before it leave
  the inputs of every stage up to the ECO unchanged (``sha256sum -c`` on
  each stage's content stamp: synthesis, floorplan, placement, scan, tree,
  route and ECO all unchanged), so make ran the fix stage, finishing, the
  views, ``signoff`` and the project's scripts, and reused the rest.

An uninterrupted ``make signoff`` from a clean clone of 6ecc11e has not been
run. Its stages up to the ECO are those of part 1, which ran from scratch.

9.1 Timeline
------------

=====================================  ========  ========  =========
Stage                                  Start     End       Duration
=====================================  ========  ========  =========
Part 1 (ab92c75)                       21:47:51
Synthesis                              21:47:51  21:48:50  1 min
Floorplan, placement, scan             21:48:50  21:52:10  3 min
Clock tree (four sessions)             21:52:10  22:01:08  9 min
Routing                                22:01:08  22:31:54  31 min
ECO (18 steps)                         22:31:54  00:03:07  91 min
Finishing, stopped                     00:03:29  00:06
Part 2 (6ecc11e)                       00:29:33
Fix stage, extraction and judgement    00:29:33  00:37:44  8 min
Finishing (fill, seal ring, GDS)       00:37:49  00:49:10  11 min
Views                                  00:49:10  00:52:16  3 min
``signoff run -j 12``                  00:52:41  02:15:51  83 min
Own scripts (``make -k``)              02:15:51  02:32:52  17 min
=====================================  ========  ========  =========

Times are UTC on 25 and 26 December 2026. The run took 2 h 15 min to the end
of the ECO and 2 h 3 min from the fix stage to the end of the own scripts,
about four and a half hours in all; the part of the finishing stage that
was stopped is not counted. Beside the sign-off, the strict antenna deck ran
on the GDS (00:49 to 02:34, 6,273 s), and after the run the pad list and the
picture were made from the final database.

9.2 Part 1: synthesis to the ECO
--------------------------------

Synthesis gave the netlist of run 007 again (the same cells and nets; only
the source paths in its attributes differ), and placement the same timing
as run 007 (core_clk -0.407 ns, head_clk -4.155 ns at slow before the tree).
The tree stage, which had run only in a trial on run 007's scan database
before, moved 30 leaf buffers, added 11 leaf splits and hung 41 registers on
branch nets under leaf buffers of their own; its timing on the estimate was
+0.18 ns setup and +0.08 ns hold, the head lanes +0.916 ns setup and +1.488 ns
hold at slow. Global routing had no overflow (+0.132 ns after its repair),
and detailed routing ended with no router violation.

The ECO's summary lines (setup slow, hold slow and fast, failing endpoints
in brackets):

.. code-block:: text

   route, func                setup slow  -0.532  hold slow  -0.078 (7)  hold fast  -0.009 (2)
   leaf buffers moved          0
   leaf buffers added          0
   branch registers hung       0
   SRAM branches retuned       4
   tree root stages            2
   repaired, func             setup slow  -0.361  hold slow   0.295 (0)  hold fast   0.100 (0)
   repaired, shift            setup slow   6.624  hold slow   0.138 (0)  hold fast   0.101 (0)
   repaired setup, func       setup slow  -0.195  hold slow   0.313 (0)  hold fast   0.098 (0)
   antenna cuts                9
   nets buffered              6
   tidied, func               setup slow  -0.239  hold slow   0.313 (0)  hold fast   0.101 (0)
   eco      func_slow    setup  -0.237 (1)  hold   0.314 (0)
   eco      shift_fast   setup   8.833 (0)  hold   0.088 (0)

The clock step moved no leaf buffer and hung no register: the tree stage had
placed them. One endpoint failed at the end, at -0.237 ns. Its path, read on
the database of the ECO's final step with that step's extracted SPEF (the
tidy step after it left the path as it was):

.. code-block:: text

   u_band_ram0/u_macro/A_CLK            2.628
   u_band_ram0/u_macro/A_DOUT[9]        7.588   10.216 v
   u_band_ram0/sram_out_36618416/X      0.125   10.341 v   (sg13g2_buf_4)
   u_span_filler/_2846_/X               0.279   10.621 v   (sg13g2_mux2_2)
   u_head_out/_0978_/Y   0.200 pF  1.294    1.013   11.634 ^   (sg13g2_nor2_2)
   u_head_out/place14082/X              0.503   12.136 ^   (sg13g2_buf_2)
   u_head_out/_0979_/Y                  0.061   12.197 v   (sg13g2_a21oi_2)
   fetch_data_q[9]/D  required 11.960                       slack -0.237

A nor2_2 drives a 0.200 pF wire across to u_head_out at 1.294 ns of slew,
1.013 ns in one stage. The edge is inside the Liberty limit, so the tidy
step does not see it, and the repair steps, which time their own edits on
wire-load estimates (EST-0027), found no move for it ("Unable to repair all
setup violations").

9.3 Fix stage
-------------

The fix stage (flow/fix.tcl, ``make fix``) reads the ECO's database and its
extracted SPEF, takes every setup path at slow within 0.05 ns, and gives each
standard-cell driver on it whose output edge is slower than 0.4 ns a buf_8
beside it, so that the gate drives only the buffer. The new cells are
legalised with every other cell locked, the touched nets rerouted, and the
result extracted and judged by the ECO's own steps. On run 009's ECO
database it buffered two nets, the nor2_2 above and its twin on
fetch_data_q[8] (1.017 ns of slew), and rerouted four nets:

.. code-block:: text

   eco, func                  setup slow  -0.237  hold slow   0.314 (0)  hold fast   0.101 (0)
   weak drivers buffered      2
   detailed route             router violations 0, nets rerouted 4
   fix      func_slow    setup   0.035 (0)  hold   0.314 (0)
   fix      func_fast    setup    2.99 (0)  hold   0.101 (0)
   fix      shift_slow   setup   6.788 (0)  hold   0.148 (0)
   fix      shift_fast   setup   8.833 (0)  hold   0.088 (0)

The same stage was first run on a copy of the ECO database in a scratch
folder and gave the same lines. Its first try there locked only the placed
cells and counted the others (taps, pads, macros, clock cells) as moved, so
2,491 nets lost their wires; the locations of every cell are now recorded
before the edit, and four nets are rerouted.

9.4 Sign-off
------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  bench        16 of 16 items passed, 32 s
   PASS  electrical   19 of 19 items passed, 179 s
   PASS  slack        42 of 42 items passed, 184 s
   PASS  clocks       16 of 16 items passed, 264 s
   PASS  gatesim      22 of 22 items passed, 438 s
   PASS  mutants      2 of 2 items passed, 1276 s
   PASS  ir           2 of 2 items passed, 1415 s
   PASS  lvs          28 of 28 items passed, 2393 s
   PASS  drc          3 of 3 items passed, 4989 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sitiawan_rip: 30 passed; not applicable: frozen, rebuilt, levels, faults

(Excerpt; the other sixteen checks passed as well.) The record check
compared the run's main figures with ``runs/signoff.csv``, which holds run
008's, and all 22 lie within 2%; the file was not recorded again.

=========================  ==============  ==============  ==============
Slack (ns)                 slow            typical         fast
=========================  ==============  ==============  ==============
Setup, func                +0.0347         +0.8228         +0.7576
Hold, func                 +0.3136         +0.1817         +0.1005
Setup, shift               +6.7881         +8.0746         +8.7796
Hold, shift                +0.1481         +0.1114         +0.0948
=========================  ==============  ==============  ==============

Other figures of the run: cell area 866,634 um2 (utilisation 56.3%), wire
length 2,743,514 um, 363,392 vias, clock-pin slew 71.356 ps at typical, IR
drop VDD 4.23 mV (0.35%) and VSS 4.68 mV (0.39%), power 76.42 mW in the
workload at the power corner, coverage 99.78% of lines and 99.60% of
branches, mutants 28 of 30 and 15 of 20.

9.5 Own scripts
---------------

==========================================  ==========================================================  ======
Script                                      Result                                                      Verdict
==========================================  ==========================================================  ======
scripts/reset_x.sh                          no control output unknown after reset                       PASS
scripts/check_floorplan.tcl                 51.95% at the floorplan, macros and pads as planned         PASS
scripts/scan_shift.sh (final netlist)       all four chains shift a 1,771-bit pattern                   PASS
scripts/check_floorplan.tcl (final)         chains 1,515 / 1,515 / 1,514 / 1,515 flops                  PASS
scripts/check_clocks.tcl                    5 misses: core_clk skew 0.604 ns func and 1.148 ns shift    FAIL
                                            at slow, 0.648 ns shift at typical; insertion 3.611 ns
                                            shift at slow (host_clk registers)
scripts/check_views.tcl                     every view reads back; models within 0.026 ns               PASS
scripts/check_tm2_spacing.py                no pair breaks TM2.bR                                       PASS
scripts/check_em.py                         worst 0.300 of the limit (Metal3, Metal5)                   PASS
scripts/power_windows.sh                    idle 13.08% of load at slow, 13.03% at typical              PASS
scripts/pad_list.tcl                        72 pads in the board order                                  PASS
scripts/antenna_strict.sh                   8 markers, worst ratio 200.5, none over 220 (6,273 s)       PASS
==========================================  ==========================================================  ======

The clock check passes everything else: the host_clk and spi_sck trees in
the functional mode (1.832 and 1.722 ns from their pads, skew 0.445 and
0.121 ns at slow), every SRAM lead at every corner (0.005 ns at u_band_ram0
to 0.238 ns at u_bkt_ram1, both at slow), the functional skew at typical
(0.421 ns) and fast (0.355 ns), and hold buffers at 1.30% of cell area.

The shift-mode misses come from one net. In the shift mode the host_clk
registers take core_clk through the test multiplexer, behind the chain of
six buf_2 that the tree stage adds to land that branch on the core_clk
trees. The tree stage's step that hangs held sinks on the tree took the
chain's last net as a tree net and hung clkbranch_21 on it, 180 um away:

.. code-block:: text

   Net u_core/u_clk_rst/u_host_clk_mux/net19723
    Wire capacitance: 0.2163
    u_core/u_clk_rst/u_host_clk_mux/clkshift_3119724/X output (sg13g2_buf_2) (727, 1400)
    clkbranch_21/A input (sg13g2_buf_4) (695, 1223)
    u_core/u_clk_rst/u_host_clk_mux/u_cell/A1 input (sg13g2_mux2_1) (739, 1390)

   clkshift_3119724/X   0.223 pF  slew 0.712   0.561   2.112 ^
   u_host_clk_mux/u_cell/X         slew 0.144   0.448   2.560 ^
   ...
   u_host_if/low_held_q/CLK                             3.611

The buf_2 spends 0.561 ns on that load and the multiplexer 0.448 ns on its
slow input edge, where each chain stage is meant to add about 0.1 ns, so the
host_clk registers land at 3.167 to 3.611 ns in the shift mode, against
2.464 to 3.068 ns for the other core_clk sinks. The functional skew at slow
misses by 4 ps (0.604 ns, from 2.464 ns to 3.068 ns at
u_expander/vertex_data_q[16]).

9.6 Against the README's figures
--------------------------------

Every figure in the README's table was taken from run 009 in this commit.
Against run 008, the figures the README gave before:

============================  ===========================  ===========================
Figure                        Run 008                      Run 009
============================  ===========================  ===========================
Sign-off verdict              PASS, 29 (record n/a)        PASS, 30 (record passes)
Setup func slow / typ / fast  +0.0366 / +0.9804 / +0.8319  +0.0347 / +0.8228 / +0.7576
Hold func slow / typ / fast   +0.1287 / +0.1389 / +0.1004  +0.3136 / +0.1817 / +0.1005
Hold shift fast               +0.0821                      +0.0948
Cell area (um2)               866,891                      866,634
Clock-pin slew, typical       73.787 ps                    71.356 ps
core_clk skew, slow           0.543 func, 0.562 shift      0.604 func, 1.148 shift
core_clk insertion, max       3.051 ns                     3.611 ns (shift)
SRAM leads                    0.007 to 0.282 ns            0.005 to 0.238 ns
Hold buffers                  1.33% (699 cells)            1.30% (682 cells)
Idle power, slow / typical    13.10% / 13.06%              13.08% / 13.03%
IR drop VDD / VSS             0.38% / 0.39%                0.35% / 0.39%
Electromigration, worst       0.300                        0.300
DRC, LVS                      3 of 3, 28 of 28             3 of 3, 28 of 28
Strict antenna deck           0 markers                    8 markers, worst 200.5
Views check                   PASS (views written again)   PASS
============================  ===========================  ===========================

The bench figures (485 cycles a line, 464 active edges, a start latency of
4 cycles), coverage, mutants, die, utilisation, cell count, scan chains and
pad order are the same in both runs.

9.7 Not run and open
--------------------

* The clock check's five misses stay open in ``signoff/pending``
  (``clock_shift_branch`` and ``clock_skew_func``). The tree stage now
  leaves the shift chains out of the nets that held sinks may hang on
  (section 9.8); that change has not run through routing and sign-off.
* Run 009 ran in two parts. An uninterrupted ``make signoff`` from a clean
  clone of one commit has not been run.
* ``runs/signoff.csv`` still holds run 008's figures, which run 009's lie
  within 2% of; it was not recorded again.
* The fix stage repeats some lines of the ECO script (the timing summary and
  the legalisation and rerouting), since moving them into a shared file
  would change the ECO's stamp and rerun the ECO in every build.

9.8 Tree stage: the shift chains left out, a trial
--------------------------------------------------

The branch on the shift chain is the FIFO's core_clk port,
``u_fifo_ram/u_macro/B_CLK``, which the tree stage holds off the tree and
hangs back on the tree net whose latency lands nearest its target. In run
009 it chose the chain's last net (``trial 0 sg13g2_dlygate4sd3_1 on
u_core/u_clk_rst/u_host_clk_mux/net19722 latency 2.557 target 2.650``); the
ECO's SRAM branch retune later made its buffer a buf_4. The tree stage now
leaves the nets driven by the shift chains' buffers out of the candidates.

That stage alone was run again on run 009's scan database in a scratch
folder (main session only, not the later shift, slow and fast sessions):
the FIFO port then hangs on ``clknet_2_0_0_core_clk_in_regs`` (latency
2.616 ns, target 2.650 ns), the chain's last net drives the multiplexer
alone (0.005 pF on the placement estimate, against 0.037 pF with the
branch), and the host_clk registers' shift-mode arrival at slow on the
estimate falls from 3.150 to 3.030 ns; the stage's slack is unchanged
(+0.18 ns setup, +0.08 ns hold). The trial did not go on to routing, so the
extracted figures of a tree built this way are not known yet.
