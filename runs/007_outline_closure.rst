.. ---------------------------------------------------------------------------
.. 007_outline_closure.rst : 52% outline, repair by class and sign-off run
.. ---------------------------------------------------------------------------

=================================================
Run 007: 52% outline and violations by class
=================================================

Run 007 took the frozen RTL (a61e70a) from synthesis to a filled GDS on the
outline of the locked limits: a 2,660 um die with a 1,950 um core. Placement
and the clock tree ran with flow/ of commit be6430e, routing with f86243e,
the ECO steps with the commits named in section 7.6, and the finishing stage
and ``signoff run -j 12 --record`` at commit 4cf6530.

7.1 Outline
-----------

At the frozen RTL the standard cells with scan flops take 0.702 mm2 and the
eight SRAMs 1.274 mm2 at the floorplan. The specification (section 8.1) now
derives a core of 4,063 sites by 516 rows (1,950.24 by 1,950.48 um) and a die
of 2,660 um (7.076 mm2, inside the locked 7.03 to 7.12 mm2). The macro places
were derived again (section 8.2): the spine gains the 40 um added across, the
bucket-bank and active-table channels the 40 um added in height, and the FIFO
now faces south toward its writer and reader. In run 006 its read data went
round the macro to the parser below it (189.6 fF on ``B_DOUT`` against the
SRAM's 64 fF).

scripts/check_floorplan.tcl now holds the starting utilization to
52 +- 0.5%. It failed on the database of the old outline and passes on the
new one.

.. code-block:: text

   FAIL utilization at start       54.08 % (target 52.0 +- 0.5)     (run 006 outline)
   PASS utilization at start       51.95 % (target 52.0 +- 0.5)     (run 007)
   PASS channel blockages          3 at 50 % or less (3 facing pairs)

7.2 Wire RC against the extraction
----------------------------------

scripts/wire_rc_compare.tcl timed 531 long nets of run 006's routed database
(400 SRAM outputs, 58 expander nets over 200 um, 18 head lanes and the 53
longest others) on the extracted SPEF at slow, on the placement estimate and
on the global-route estimate. The table gives the ratio of extracted to
estimated wire capacitance and wire delay for each group, with the kit's
values and with the values now set in flow/wire_rc.tcl (placement) and
flow/layer_rc.tcl (global route).

=============  =========  ==============  ==============  ==============  ==============
Estimate       Group      C, kit          Delay, kit      C, set          Delay, set
=============  =========  ==============  ==============  ==============  ==============
Placement      SRAM       1.080           0.670           1.000           0.813
Placement      Expander   1.670           1.582           1.546           1.966
Placement      Head       0.641           0.424           0.594           0.542
Placement      Longest    0.936           0.393           0.866           0.482
Global route   SRAM       0.840           0.448           0.840           0.603
Global route   Expander   1.066           0.772           1.066           1.044
Global route   Head       0.617           0.394           0.617           0.525
Global route   Longest    0.947           0.688           0.947           0.926
=============  =========  ==============  ==============  ==============  ==============

Placement takes 8% more capacitance and 25% less resistance than the kit
(the mean of the groups is then 1.00 in capacitance and 0.95 in delay).
Global routing keeps the kit's capacitance and takes 27% less resistance on
Metal2 to Metal5, which brings the long logic nets within 7%; the worst
setup slack on run 006 then read +0.23 ns against +0.20 ns extracted. No
single value fits every group: the expander's nets detour and stay heavier
than estimated, the SRAM outputs and head lanes lighter.

7.3 Placement
-------------

Placement gives every tied load its own tie cell (1,163 tie-low and 334
tie-high) and every SRAM output a buffer 12 um outside the macro (448), then
runs repair_design with 20% margins on slew and capacitance. With ideal
clocks at slow, core_clk misses by 0.407 ns on two paths from band bitmap 0
to the output stage, where a weak gate drives 0.12 pF; the tree stage's
repair mends them. The path that bound run 003, bucket bank 0's read data
across the spine to the crossing engine's new-record queue, has +0.19 ns.
It is held by the SRAM's 6.76 ns clock-to-output on its light output net,
and by one gate (``_0816_``, 0.84 ns) that drives 0.06 pF across the spine.

.. code-block:: text

   Setup at slow           core_clk -0.407 (2), head_clk -4.155 (17, forwarded clock still ideal)
   bkt_ram0/A_DOUT[0] -> u_new_queue/head_data[8]   arrival 9.17, required 9.36, slack +0.19

7.4 Clock tree
--------------

The tree stage now places each leaf buffer at the centre of its registers
(flow/clock_leaves.tcl, shared with the ECO), which moved 30 leaves and
added 11 buffers for registers apart from the rest. The SRAM leads were
aimed at 0.25 ns on the placement estimate. After the tree and its repair,
setup was +0.15 ns and hold +0.08 ns on the estimate, and the head lanes had
0.935 ns of setup at slow and 3.135 ns of hold at fast.

7.5 Routing
-----------

Global routing found no overflow (Metal2 33.1%, Metal3 26.1%, Metal4 8.2%,
Metal5 4.1%). repair_design on the global routes mended 57 slew, 18 fanout
and 2 capacitance misses with 76 buffers, and the repair that followed took
setup from -0.323 ns to +0.086 ns and hold to +0.051 ns with 23 hold
buffers. Detailed routing reached no violation. One net kept an antenna
ratio over the limit (section 7.6).

The first attempt stopped before global routing: a diode for the head_clk
pad joined the forwarded clock's dont_touch net (ODB-0373). The second
stopped at antenna repair on an SRAM output net. Placement had set
dont_touch on the net that insert_buffer leaves with the loads rather than
on the short net at the macro, so the long nets behind the 448 SRAM output
buffers were held through placement and the tree, and repair first reached
them at global routing. Routing now frees both kinds; placement is mended
for the next run (section 7.9).

7.6 ECO on the extracted parasitics
-----------------------------------

The extraction of the routed database read setup 0.55 ns worse than the
global-route estimate. The difference sits on one net: ``u_expander/_09200_``
(nand2_1) drives 0.31 pF on the detailed routes, against 0.14 pF on the
global routes, with 2.88 ns of slew.

.. code-block:: text

   route    func_slow    setup  -0.469 (4)  hold  -0.009 (2)
   route    func_fast    setup   2.937 (0)  hold  -0.016 (1)
   route    shift_slow   setup   6.934 (0)  hold  -0.015 (3)
   route    shift_fast   setup   8.868 (0)  hold  -0.223 (3)

The SRAM leads on the extracted routes came out at 0.116 to 0.347 ns at
slow and 0.020 to 0.170 ns at fast, four of them over the 0.3 ns cap at slow.

The ECO steps were these (flow/eco.tcl as committed at the step's run):

* clock (926e2dc): no leaf buffer moved, 5 added for registers apart from
  their leaf, and 5 SRAM branch cells retuned from the leads above;
* repair (cf5636a): repair_design on the SPEF (17 slew, 16 fanout and 17
  capacitance misses, 27 buffers), then setup and hold in the functional
  mode (228 hold buffers), from -0.469 ns to +0.059 ns of setup and +0.100 ns
  of hold;
* shift (4ca6491): hold in the shift mode, from -0.222 ns to +0.100 ns at
  fast;
* final (4cf6530): setup once more in the functional mode, since the shift
  step's hold buffers took the scan input into ``u_bucket_mgr/record_q[8]``
  from +0.58 ns to -0.117 ns under its crossing bound (to +0.070 ns), and the
  hold-chain net ``u_host_if/net20057`` (Metal2 ratio 689 against 200) cut by
  four buffers along its wire.

.. code-block:: text

   eco      func_slow    setup    0.07 (0)  hold   0.111 (0)
   eco      func_fast    setup    2.94 (0)  hold   0.078 (0)
   eco      shift_slow   setup   6.935 (0)  hold   0.111 (0)
   eco      shift_fast   setup   8.869 (0)  hold   0.078 (0)
   [INFO ANT-0002] Found 0 net violations.

Two ECO attempts stopped in legalisation (DPL-0033), because a cell that the
step had swapped or resized stayed locked and overlapped its neighbour; such
cells now move. The first shift step stopped at its first timing report with
STA-0515 (positional arguments not supported) and passed when run again
unchanged; the cause was not found. An antenna step (d4e93c0) placed a diode
at the gate of the antenna net, which left the ratio that check_antennas
reads unchanged (ten diodes from repair_antennas were already on the net), so
the final step cuts the net instead. The steps before each restart
are unchanged by these fixes, so their databases were kept and the ECO's
content stamp was renewed. The ten worst endpoints of every path group,
in each mode at slow and fast, are in ``runs/007_worst_paths.rpt``.

7.7 Fill, GDS and sign-off
--------------------------

The finishing stage took 831 s, most of it in flow/fill.py. Its Metal1 to
Metal5 bars had first been judged on run 006's layout. There the drc check
passed every density rule but failed on Metal5 fill 0.24 um from 0.2 um
routing wires (M5Fil.c, 15,317 markers) and on fill off the 5 nm grid
(metal1/3/4/5_filler_Offgrid, 53,700 markers), because a keep-out smaller
than half the fill spacing shrank narrow wires away and the fill arrays took
origins on the 1 nm grid. With both mended (f86243e), the drc check on the
same layout passed (3 of 3 items, 4,717 s). On run 007's GDS it passed again
(3 of 3 items, 5,886 s), with no marker in any density window, and LVS
passed (28 of 28 items).

``signoff run signoff/sitiawan_rip.toml -j 12 --record`` on the final
database ended as given below. The lines are taken from its log.

.. code-block:: text

   OPEN  electrical   11 of 19 items passed, 156 s
           fail slew/func/slow_1p08V_125C: 18 pins over; worst u_core/u_expander/_11058_/B 4.237 ns (at most 2.507), u_core/u_expander/_11046_/A2 4.237 n
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_core/u_expander/u_input/out_data[24]$_DFFE_PN0P_/Q 341.9 fF (at most 300), u_core/
           fail slew/func/typ_1p20V_25C: 3 pins over; worst u_core/u_expander/_11058_/B 2.518 ns (at most 2.507), u_core/u_expander/_11046_/A2 2.518 ns (
           fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_core/u_expander/u_input/out_data[24]$_DFFE_PN0P_/Q 308.2 fF (at most 300) [open: 32
           fail slew/shift/slow_1p08V_125C: 18 pins over; worst u_core/u_expander/_11058_/B 4.237 ns (at most 2.507), u_core/u_expander/_11046_/A2 4.237
           fail capacitance/shift/slow_1p08V_125C: 3 pins over; worst u_core/u_expander/u_input/out_data[24]$_DFFE_PN0P_/Q 341.9 fF (at most 300), u_core
           fail slew/shift/typ_1p20V_25C: 3 pins over; worst u_core/u_expander/_11058_/B 2.518 ns (at most 2.507), u_core/u_expander/_11046_/A2 2.518 ns
           fail capacitance/shift/typ_1p20V_25C: 1 pins over; worst u_core/u_expander/u_input/out_data[24]$_DFFE_PN0P_/Q 308.2 fF (at most 300) [open: 32
   FAIL  clocks       14 of 16 items passed, 234 s
           fail slew/func/typ_1p20V_25C: 376.84 ps (at most 150), u_core/u_crossing_engine/write_record_q[46]$_DFFE_PN0P_/CLK; 7 of 6060 pins over
           fail slew/shift/typ_1p20V_25C: 376.84 ps (at most 150), u_core/u_crossing_engine/write_record_q[46]$_DFFE_PN0P_/CLK; 7 of 6060 pins over
   PASS  drc          3 of 3 items passed, 5886 s
   PASS  lvs          28 of 28 items passed, 2687 s
   SIGNOFF FAIL sitiawan_rip (not signed off): 27 passed; failed: clocks; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

=======  ======================  ===========  ==========
Mode     Corner                  Setup (ns)   Hold (ns)
=======  ======================  ===========  ==========
func     slow_1p08V_125C         +0.0701      +0.1113
func     typ_1p20V_25C           +0.9626      +0.1291
func     fast_1p32V_m40C         +0.8177      +0.0950
shift    slow_1p08V_125C         +6.9346      +0.1113
shift    typ_1p20V_25C           +8.1534      +0.1291
shift    fast_1p32V_m40C         +8.8179      +0.0949
=======  ======================  ===========  ==========

The static drop was 4.46 mV on VDD (0.37%) and 4.62 mV on VSS (0.39%), fed
at the six supply pads of each rail. The electrical misses lie on nets that
the reroutes of the ECO's repair and shift steps detoured after its
repair_design had run (``u_expander/_05437_``, 0.28 pF on an o21ai_1, 4.24 ns
of slew). The clock-slew miss is ``clknet_6_51_0`` of clk_engine, an upper
level of the tree whose buffer stands 650 um from the five leaf buffers and
one register that it drives. The mutant draw of this netlist left three
survivors, which are not yet analysed: rtl/slope_divider.sv:158 (the
``in_valid & shift`` term stuck at 1), rtl/sitiawan_rip.sv:152 (the bucket
gate's test enable stuck at 0 at a scan-out multiplexer) and
rtl/crossing_engine.sv:310 (``bin_head_q`` never reset).

7.8 Own scripts
---------------

The project's scripts ran on the same final database. They are given below.

==========================================  ==========================================================  ======
Script                                      Result                                                      Status
==========================================  ==========================================================  ======
scripts/check_clocks.tcl                    core_clk insertion 3.043 ns at most; skew 0.870 ns (func)   FAIL
                                            and 0.896 ns (shift) at slow, 0.604 ns at typical;
                                            host_clk and spi_sck within their caps in both modes;
                                            SRAM leads of u_bkt_ram1, u_aet_ram0 and u_band_ram1
                                            outside 0 to 0.3 ns; hold buffers 1.41%
scripts/power_windows.sh                    idle 13.19% of load at slow, 13.15% at typical               PASS
scripts/scan_shift.sh (final netlist)       all four chains shift a 1,771-bit pattern                   PASS
scripts/check_floorplan.tcl (final)         chains 1,515 / 1,515 / 1,514 / 1,515 flops                  PASS
scripts/check_tm2_spacing.py (final)        no pair breaks TM2.bR                                       PASS
scripts/check_em.py                         worst 0.296 of the limit (Metal3, Metal5)                   PASS
scripts/reset_x.sh                          no control output unknown after reset                       PASS
scripts/pad_list.tcl                        72 pads in the board order                                  PASS
scripts/check_views.tcl                     5 hold port groups at slow 0.054 to 0.077 ns off            FAIL
scripts/antenna_strict.sh                   the deck ran 7,985 s, but its report was written relative   FAIL
                                            to the GDS's folder and lost (no result)
==========================================  ==========================================================  ======

7.9 Before and after
--------------------

The misses of run 006 and run 007 are compared below by class.

==============================  ==========================================  ==========================================
Class                           Run 006                                     Run 007
==============================  ==========================================  ==========================================
Starting utilization            54.1% (1,910 um core)                       51.95% (1,950 um core)
Setup, func slow                +0.1975 ns                                  +0.0701 ns
Hold, func fast                 +0.0747 ns                                  +0.0950 ns
Slew pins over the limit        59 at slow, 41 at fast                      18 at slow, 3 at typical, none at fast
Capacitance pins over           32 at slow (189.6 fF on FIFO B_DOUT)        3 at slow, 1 at typical (341.9 fF worst)
Clock-pin slew at typical       met                                         7 pins at 376.8 ps
Metal density (800 um windows)  M2.j and M2-M5Fil.h fail                    every rule passes
core_clk skew at slow           0.588 ns func, 0.632 ns shift               0.870 ns func, 0.896 ns shift
SRAM leads outside 0 to 0.3 ns  2 pins (typical and fast)                   3 pins
Idle power                      13.26% at typical                           13.19% at slow, 13.15% at typical
Antenna (check_antennas)        clean                                       clean after the ECO's cut
Static IR drop                  0.36% / 0.35%                               0.37% / 0.39%
==============================  ==========================================  ==========================================

Two changes were made after the run for the next one and have not run in
the flow: placement now sets dont_touch on the net at each SRAM output
(section 7.5), and the final ECO step runs repair_design on its own SPEF
before the setup repair, which answers the electrical misses above.

7.10 Not run or not checked
---------------------------

The project's ``make signoff`` from a clean checkout was not run on this
flow: the sign-off command and the scripts were run by hand on the build of
the stages above, whose stages ran from the commits named in this record.
The core_clk skew and the SRAM leads, which the ECO's clock step was meant
to hold, were measured only after the whole ECO; the clock step's own table
of cell delays missed by up to 0.1 ns. The wire RC of section 7.2 was fitted
on run 006's layout and not measured again on run 007's. The stricter
antenna deck gave no result on run 007's GDS: scripts/antenna_strict.sh
passed KLayout a relative report path, which KLayout took from the GDS's
folder, and the script failed on the missing report as it should. The script
now makes its folder absolute and has not been run since.
