.. ---------------------------------------------------------------------------
.. 011_skew_fix.rst : the fix stage's skew step, from the fix stage to the end
.. ---------------------------------------------------------------------------

=========================================================
Run 011: the skew step of the fix stage, fix stage to end
=========================================================

Run 011 is ``make signoff THREADS=12`` in a fresh clone of commit 8603083,
which changes only the fix stage (flow/fix.tcl, the core_clk skew step of
section 10.7 of the run 010 record) and a comment of the Makefile. Its
``build/`` folder started with copies of run 010's stage folders from
synthesis to the ECO, whose content stamps ``sha256sum -c`` found unchanged
at 8603083 (synthesis, floorplan, placement, scan, tree, route, ECO), so
make ran the fix stage, finishing, the views, ``signoff`` and the project's
own scripts, and reused the rest. ``HOME`` was an empty folder. The run is
thus not a clean-clone run: its stages up to the ECO are run 010's, which
ran from scratch at ba65ca3.

11.1 Timeline
-------------

=====================================  ========  ========  =========
Stage                                  Start     End       Duration
=====================================  ========  ========  =========
Fix stage, extraction and judgement    06:00:23  06:22:52  22 min
Finishing (fill, seal ring, GDS)       06:22:53  06:40:39  18 min
Views                                  06:40:40  06:45:21  5 min
``signoff run -j 12``                  06:45:23  08:27:54  103 min
Own scripts (``make -k``)              08:27:54  08:43:47  16 min
=====================================  ========  ========  =========

Times are UTC on 26 December 2026. The run shared the machine with the end
of run 010's sign-off and both strict antenna runs, so its stages took
longer than alone. Beside the sign-off, the strict antenna deck ran on this
run's GDS (06:40 to 08:42, 7,282 s): no marker. make ended with ``make:
*** [Makefile:109: signoff] Error 1``, from the sign-off's verdict.

11.2 Fix stage
--------------

The stage gave the lines of the trial on run 010's ECO database (section
10.7 of that record) again:

.. code-block:: text

   eco, func                  setup slow  -0.191  hold slow   0.207 (0)  hold fast   0.061 (0)
   core_clk skew, slow         0.619 ns (2.438 to 3.056)
   leaf buffers resized        0
   leaf buffers removed        1
   SRAM branches retuned       2
   core_clk skew, slow         0.551 ns (2.468 to 3.020), estimate
   weak drivers buffered      1
   buffered, func (estimate)  setup slow  -0.206  hold slow   0.207 (0)  hold fast   0.047 (0)
   detailed route             router violations 0, nets rerouted 17
   fix      func_slow    setup   0.124 (0)  hold   0.207 (0)
   fix      func_fast    setup   2.988 (0)  hold   0.046 (0)
   fix      shift_slow   setup   7.103 (0)  hold   0.207 (0)
   fix      shift_fast   setup   8.925 (0)  hold   0.046 (0)

Against run 010's fix stage, setup at slow rose from +0.121 to +0.124 ns and
hold at fast fell from +0.061 to +0.046 ns: the two bucket banks' clock
pins, now 30 and 78 ps later at slow, have the worst hold paths, into
``A_DIN[24]`` of u_bkt_ram1 and u_bkt_ram0 (``runs/011_worst_paths.rpt``);
the step keeps 0.02 ns of hold margin into each macro it retunes.

11.3 Sign-off
-------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 66 s
   PASS  electrical   19 of 19 items passed, 315 s
   PASS  slack        42 of 42 items passed, 324 s
   FAIL  clocks       14 of 16 items passed, 451 s
   PASS  gatesim      22 of 22 items passed, 651 s
   PASS  mutants      2 of 2 items passed, 1405 s
   PASS  ir           2 of 2 items passed, 1904 s
   PASS  lvs          28 of 28 items passed, 3310 s
   PASS  drc          3 of 3 items passed, 6150 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL sitiawan_rip (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults

The two failing items:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 188.3 ps (at most 150), u_core/u_head_out/bm_rd_en$_DFF_PN0_/CLK; 2 of 6060 pins over
   fail slew/shift/typ_1p20V_25C: 188.3 ps (at most 150), u_core/u_head_out/bm_rd_en$_DFF_PN0_/CLK; 2 of 6060 pins over

(Excerpt; the other checks passed.) The two pins are the registers that the
skew step took off ``clkleaf_9`` onto the leaf's input net,
``clknet_5_17_0_u_core/clk_output``. The tree stage had split them off that
net because they stand far from it; on the net again, the routed wire
reaches them with a 188 ps edge at typical. The step judged the move on the
ECO's SPEF, which holds no wire to them before the reroute, so it could not
see the edge. The record check compared the run's main figures with
``runs/signoff.csv`` (run 008's) and passed.

=========================  ==============  ==============  ==============
Slack (ns)                 slow            typical         fast
=========================  ==============  ==============  ==============
Setup, func                +0.1240         +0.9159         +0.8045
Hold, func                 +0.2067         +0.1142         +0.0628
Setup, shift               +7.1030         +8.2550         +8.8804
Hold, shift                +0.2066         +0.1141         +0.0628
=========================  ==============  ==============  ==============

Other figures of the run: cell area 865,251 um2 (utilisation 56.2%), wire
length 2,744,121 um, 363,097 vias, clock-pin slew 188.304 ps at typical, IR
drop VDD 4.23 mV (0.35%) and VSS 4.68 mV (0.39%), power 76.36 mW in the
workload at the power corner.

11.4 Own scripts
----------------

==========================================  ==========================================================  ======
Script                                      Result                                                      Verdict
==========================================  ==========================================================  ======
scripts/reset_x.sh                          no control output unknown after reset                       PASS
scripts/check_floorplan.tcl                 51.95% at the floorplan, macros and pads as planned         PASS
scripts/scan_shift.sh (final netlist)       all four chains shift their pattern                         PASS
scripts/check_floorplan.tcl (final)         chains 1,515 / 1,515 / 1,514 / 1,515 flops                  PASS
scripts/check_clocks.tcl                    core_clk skew 0.559 / 0.394 / 0.299 ns, insertion 3.020 ns  PASS
scripts/check_views.tcl                     every view reads back; models within 0.026 ns               PASS
scripts/check_tm2_spacing.py                no pair breaks TM2.bR                                       PASS
scripts/check_em.py                         worst 0.299 of the limit (Metal3, Metal5)                   PASS
scripts/power_windows.sh                    idle 13.05% of load at slow, 13.01% at typical              PASS
scripts/antenna_strict.sh                   0 markers (7,282 s)                                         PASS
==========================================  ==========================================================  ======

Every own script passes on run 011's database; the clock check does not
measure clock-pin edges against the sign-off's 150 ps cap (the functional
SDC sets no clock-path transition), so it did not see the miss above.

11.5 Worst paths
----------------

``runs/011_worst_paths.rpt`` holds the ten worst endpoints of every path
group in each mode at slow (setup) and fast (hold), as the fix stage's
judgement step wrote them on its extracted parasitics (flow/eco.tcl, step
judge, stage fix).

11.6 The skew step without the leaf move, a trial
--------------------------------------------------

The move that broke the clock-pin slew is withdrawn from the fix stage:
a late leaf now only takes the size that gives the smallest spread, and each
size is also judged by the clock-pin edge of its registers (at most 0.15 ns
at slow). The stage ran again on the copy of run 010's ECO database (section
10.7 of the run 010 record):

.. code-block:: text

   eco, func                  setup slow  -0.191  hold slow   0.207 (0)  hold fast   0.061 (0)
   core_clk skew, slow         0.619 ns (2.438 to 3.056)
   leaf buffers resized        1          (clkleaf_9: buf_16 to buf_8, clock edge 0.039 ns)
   SRAM branches retuned       2          (u_bkt_ram0 and u_bkt_ram1, as in run 011)
   core_clk skew, slow         0.583 ns (2.468 to 3.051), estimate
   weak drivers buffered      1
   detailed route             router violations 0, nets rerouted 8
   fix      func_slow    setup    0.12 (0)  hold   0.207 (0)
   fix      func_fast    setup   2.982 (0)  hold   0.046 (0)
   fix      shift_slow   setup   7.109 (0)  hold   0.207 (0)
   fix      shift_fast   setup   8.927 (0)  hold   0.046 (0)

``scripts/check_clocks.tcl`` on that database passed at every corner in both
modes: core_clk skew 0.589 ns at slow (2.468 to 3.057 ns), 0.405 ns at
typical, 0.303 and 0.313 ns at fast; insertion 3.057 ns at most; SRAM leads
0.011 to 0.209 ns; hold buffers 1.16%. The clock-pin edges at typical, read
by a probe with the check's extraction (the probe reads 188.3 ps on run
011's final database, as the sign-off did), are 80.3 ps at most, as the
sign-off measured on run 010. The skew passes by 11 ps. Finishing, the
views and the sign-off have not run on this database.

11.7 Not run and open
---------------------

* Run 011 fails the sign-off on two clock pins; its database is not a
  hand-off candidate. Run 010's database, which passes the sign-off, stays
  the best routed one.
* Run 011 is not a clean-clone run: its stages up to the ECO are run 010's
  (commit ba65ca3), reused by their unchanged content stamps.
* The skew row ``clock_skew_func`` stays in ``signoff/pending`` until one
  uninterrupted ``make signoff`` from a clean clone of a commit with the
  skew step passes. Without the leaf move the skew at slow passes by 11 ps
  (0.589 ns); where no branch cell fits (u_aet_ram1 here: 2.468 ns
  with its cell, 2.771 ns with the next slower one), the pin stays as it is
  and the stage says so.
* ``runs/signoff.csv`` still holds run 008's figures.
