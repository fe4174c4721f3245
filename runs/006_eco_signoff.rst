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

SIGNOFF_EXCERPT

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
scripts/check_em.py                         EM_RESULT                                                   EM_STATUS
==========================================  ==========================================================  ======

The shift skew comes from two sinks. The FIFO write-port clock pin is on
host_clk in the functional mode, scheduled 0.25 ns ahead of its registers,
and in shift it moves onto core_clk through the test multiplexer with that
lead still in place (2.138 ns). ``u_core/u_head_out/line_sent`` is the
latest sink (2.770 ns), 75 ps behind the next. Without either the spread is
0.56 ns. The fix is one delay step on the FIFO pin's branch and a shorter
leaf for the late flop in the clock step.

6.4 Not run or not checked
--------------------------

The kit's stricter antenna deck (the diode counted only where Metal1 reaches
it) was not run. The views of ``make views`` were read back in OpenROAD and
OpenSTA during their development on the clock tree database, not on these
final views.
