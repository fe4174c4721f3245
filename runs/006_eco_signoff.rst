.. ---------------------------------------------------------------------------
.. 006_eco_signoff.rst : routed-database ECO, GDS and the first full sign-off
.. ---------------------------------------------------------------------------

=================================================
Run 006: routed-database ECO and first sign-off
=================================================

The routed database of run 005 went through the ECO stage (flow/eco.tcl of
commit 3113a02), the finishing stage with the project's front-end fill and
the kit's metal fill, and ``signoff run signoff/sitiawan_rip.toml -j 8
--record`` in a clean worktree of that commit. The project's own scripts were
run on the same final database.

6.1 ECO stage
-------------

Every database is extracted in a session of its own, written to SPEF with
capacitance 12% up at slow and 12% down at fast (the sign-off corners), and
judged in both modes at both corners. The judgement of the routed database
agreed with the sign-off probe of run 005 to within 11 ps.

The clock step moved 27 leaf buffers of the clk_output tree, each 410 to
800 um away, to the centre of their registers, and gave 8 groups of one or
two registers far from the rest a buffer of their own. The repair step then
inserted 24 hold buffers and resized one cell on the extracted SPEF. Each
step rerouted what it touched with no router violation.

.. code-block:: text

   route    func_slow    setup  -0.225 (1)  hold  -0.126 (13)
   route    func_fast    setup   3.017 (0)  hold  -0.059 (22)
   eco      func_slow    setup   0.198 (0)  hold   0.272 (0)
   eco      func_fast    setup   3.028 (0)  hold   0.073 (0)
   eco      shift_slow   setup   5.564 (0)  hold   0.272 (0)
   eco      shift_fast   setup   8.609 (0)  hold   0.073 (0)

The counts of rerouted nets in the stage's summary read 0 for the repair
step and 43 for the clock step, because the count takes only nets that still
had wires when it ran. The incremental global route had already released the
changed nets, and the router rerouted them, as a look at a moved buffer's
wires confirmed.

6.2 Sign-off
------------

The run ended "SIGNOFF FAIL sitiawan_rip (not signed off): 27 passed;
failed: drc, electrical" and wrote runs/signoff.csv (``--record``). It passed
lock, design, size, structure, bench, antenna, placement,
crossings, parasitics, slack, corners, grid, equiv, coverage, constrained,
clocks, exceptions, sdc, macros, routing, gatesim, power, ir, mutants, rtl
and lvs. The lines below are taken from its log.

.. code-block:: text

   FAIL  electrical   9 of 19 items passed, 198 s
         fail slew/func/slow_1p08V_125C: 59 pins over; worst u_core/u_expander/_08926_/A 3.571 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 32 pins over; worst u_core/u_host_if/u_fifo_ram/u_macro/B_DOUT[16] 189.6 fF (at most 64)
         fail slew/func/fast_1p32V_m40C: 41 pins over; worst u_core/u_crossing_engine/u_aet_ram1/u_macro/A_BIST_DIN[63] 0.4268 ns (at most 0.38)
         note: 21 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged
   PASS  slack        42 of 42 items passed, 202 s
   PASS  clocks       16 of 16 items passed, 302 s
   PASS  ir           2 of 2 items passed, 2045 s
   PASS  mutants      2 of 2 items passed, 2206 s
   PASS  lvs          28 of 28 items passed, 3210 s

The worst slacks in the timing reports are given below.

=======  ======================  ===========  ==========
Mode     Corner                  Setup (ns)   Hold (ns)
=======  ======================  ===========  ==========
func     slow_1p08V_125C         +0.1975      +0.2716
func     typ_1p20V_25C           +0.7026      +0.1511
func     fast_1p32V_m40C         +0.6872      +0.0747
shift    slow_1p08V_125C         +5.5636      +0.2716
shift    typ_1p20V_25C           +7.4500      +0.1511
shift    fast_1p32V_m40C         +8.5020      +0.0747
=======  ======================  ===========  ==========

The static drop was 4.35 mV on VDD (0.36%) and 4.22 mV on VSS (0.35%), fed
at the six supply pads of each rail.

The electrical misses have two causes. No design repair runs after routing,
and the placement estimate read the long nets of the FIFO read port and the
expander light, so the SRAM's 64 fF output limit and the 2.5 ns slew limit
are broken there. At fast, one tie cell drives the BIST inputs of each
SRAM (143 pins), and its slew passes the SRAM's 0.38 ns. The fixes are
repair_design on the extracted SPEF in the ECO repair step and
repair_tie_fanout at the floorplan; neither has been run.

The drc check took 102 minutes and failed only on density. Every other rule
of the kit's decks is clean, beside the 993 markers where a bond pad meets
its I/O cell, which sign-off leaves out as inside black boxes. Activ,
GatPoly and Metal1 density now pass, which the probe of run 005 failed.

.. code-block:: text

   density.lyrdb: 'M2.j' 1, 'M2Fil.h' 8, 'M3Fil.h' 7, 'M4Fil.h' 7, 'M5Fil.h' 1

The metal fill of commit ff89021 is made for these windows; it has not been
run in the flow.

6.3 Own scripts
---------------

==========================================  ==========================================================  ======
Script                                      Result                                                      Status
==========================================  ==========================================================  ======
scripts/check_clocks.tcl                    insertion 2.770 ns, func skew 0.588 ns, shift skew          FAIL
                                            0.632 ns at slow; two SRAM pins 5 to 17 ps late at typical
                                            and fast; hold buffers 1.26%
scripts/power_windows.sh                    idle 3.953 mW of 29.815 mW, 13.26%                          PASS
scripts/scan_shift.sh (final database)      all four chains shift a 1,771-bit pattern                   PASS
scripts/check_floorplan.tcl (final)         chains 1,515 / 1,515 / 1,514 / 1,515 flops, start 54.1%     PASS
scripts/check_tm2_spacing.py (final)        145 TopMetal2 polygons, no pair breaks TM2.bR               PASS
scripts/check_em.py                         VDD and VSS from sign-off's ir, worst 0.322 of the limit     PASS  
==========================================  ==========================================================  ======

The shift skew comes from two sinks. The FIFO write-port clock pin is on
host_clk in the functional mode, scheduled 0.25 ns ahead of its registers,
and in shift it moves onto core_clk through the test multiplexer with that
lead still in place (2.138 ns). ``u_core/u_head_out/line_sent`` is the
latest sink (2.770 ns), 75 ps behind the next. Without either the spread is
0.56 ns. The fix is one delay step on the FIFO pin's branch and a shorter
leaf for the late flop in the clock step.

The chain check now follows scan connections through hold buffers. It was
seen to fail on a copy of the final database with the scan input of
``u_head_out/lane_data[9]`` cut ("FAIL scan chain 2, 1513 flops", exit 1).

6.4 Not run or not checked
--------------------------

A stricter copy of the kit's antenna deck, which counts a diode only where
Metal1 reaches it, was not run. The views of ``make views`` were read back in OpenROAD and
OpenSTA during their development on the clock tree database, not on these
final views.
