.. ---------------------------------------------------------------------------
.. 008_clock_closure.rst : clock tree closure ECO and sign-off run
.. ---------------------------------------------------------------------------

=====================================
Run 008: clock tree closure
=====================================

Run 008 repeated the ECO of run 007 on its routed database (the same
synthesis, placement, clock tree and routing) with the clock steps of
commit 2ee7815, then the finishing stage, ``signoff run -j 12 --record``
and the project's own scripts on the final database. The stages before the
ECO were not run again: the tree stage's script changed with this run
(section 8.2), and ``make`` rebuilds from that stage, so the ECO, finishing
and check scripts were called directly in the order of flow/back.mk and the
Makefile's ``signoff`` target. The extraction, judgement and lead reports of
the routed database are run 007's.

8.1 The misses at the start
---------------------------

Run 007 ended with seven register clock pins over 150 ps at typical, core_clk
skew of 0.870 ns at slow, three SRAM leads outside 0 to 0.3 ns, and slew and
capacitance misses on a few long nets. On the extracted SPEF of run 007's
ECO clock step, the six core_clk trees ranged as below at slow (late
arrival, ns).

=============  ======  ======  ======  ===================================
Tree           Min     Mean    Max     Earliest SRAM pin
=============  ======  ======  ======  ===================================
bucket         2.526   2.774   2.998   u_bkt_ram0 2.593
engine         2.402   2.608   2.879   u_aet_ram1 2.486
filler         2.327   2.504   2.545   u_band_ram1 2.147
front          2.606   2.733   2.761
output         2.542   2.657   3.018
ungated        2.608   2.775   2.984
=============  ======  ======  ======  ===================================

8.2 Clock tree changes
----------------------

Three faults were found and mended in flow/clock_leaves.tcl, which the tree
stage and the ECO clock step share.

* Registers on upper-level nets. The tree builder leaves a few registers on
  nets that drive leaf buffers, one buffer earlier than their neighbours and
  on the long wire to the leaves. ``u_crossing_engine/write_record_q[46]``
  stood 650 um from ``clkbuf_6_51_0`` (376.8 ps at typical). Each such
  register now gets a leaf buffer beside it, and registers far apart on one
  net get one each. Clock gates stay on their nets.
* Leaf splits that inserted nothing. Splitting a leaf passed several pin
  names with the database's escaped bus-bit brackets to get_pins, which
  matched none of them, and insert_buffer only warned (RSZ-3015). In run
  007 the tree stage reported 11 splits and made 6, and the ECO reported 5
  and made none. Names are now passed unescaped, and a pin count stops the
  flow on a mismatch.
* Tree balance on the estimate. The tree stage balances the six trees by
  their mean arrival on the placement estimate, which the extracted wires
  then spread as in the table above. The ECO clock step now spreads them on
  the SPEF by their extremes: while one more buffer at the root of the tree
  that holds the earliest pin narrows the range, it takes one, its delay
  taken from the stage before.

The SRAM branch retune of run 007 predicted each cell's delay from a table,
which missed by up to 0.1 ns. Each candidate cell is now timed in place, by
late arrival for the slow corner and early arrival for the fast one.

A first attempt moved every tree buffer to the centre of its loads, deepest
level first. On run 007's routed database the ECO clock step moved 173
buffers, up to 608 um, and the trees came out later and wider on the
extraction (bucket 2.998 to 3.301 ns at most, engine 2.879 to 3.196, output
3.018 to 3.316), so the change was dropped. The long wire then sat on the
upper nets, which drive more buffers. A second attempt missed
``u_head_out/bm_rd_addr[8]`` (0.202 ns at slow), whose leaf buffer carries
the unit's hierarchy in its name. The run was stopped after the clock step
and started again with the fix.

8.3 Mutant survivors
--------------------

The mutant draw of run 007's netlist left three survivors. The bench gains
run ``scan`` (seed 11) for the second of them. It plays a frame, switches to
the shift mode at 25 MHz in the middle of a line with zeros on the scan
inputs, keeps line starts coming so that the head lanes carry pixels, and
after 2,048 shift cycles (the longest chain holds 1,515 flops) checks that
``head_data[3:0]`` reads 0 in each of the next 1,100 cycles. It then returns
to the functional mode through a reset and checks two lines of a new frame.
``signoff run --only lock,design,bench,coverage,mutants -j 4`` on the bench
passed all five checks (518 s) with the same draw.

================  ====================  ====================
Figure            Before                With run scan
================  ====================  ====================
Bench runs        10 of 10 pass         11 of 11 pass
Mutants, all      27 of 30 (90%)        28 of 30 (93.3%)
Mutants, control  15 of 20 (75%)        15 of 20 (75%)
Line coverage     99.775%               99.775%
Branch coverage   99.063%               99.598%
================  ====================  ====================

The two others change nothing that a pin shows, for the reasons below, so
no test was added for them.

* rtl/crossing_engine.sv:310, ``bin_head_q`` never reset. The register is
  read only as the walk address of a bin whose ``bins_left_q`` bit is set.
  ``bins_left_q`` is cleared by reset and abort and loaded only from
  ``bin_nonempty_q``, which is reset and written in the same assignment, from
  the same header word, as the matching ``bin_head_q``. A bin is therefore
  walked only after its head has been written. The bench's ``reset`` and
  ``reset_cross`` runs reset the chip in the middle of a frame and run a new
  one, and the mutant survives them.
* rtl/slope_divider.sv:158, ``in_valid & shift`` stuck at 1. The term feeds
  only the unit's clock request, which then holds the bucket group's root
  gate open in idle cycles. In those cycles every register update and SRAM
  enable of the group is held by its own condition, except the slope
  divider's stage data, which then load values in stages whose valid bit is
  low and which are rebuilt from each item's own input as it moves down. The
  difference is idle clock power alone, which no pin shows.

8.4 ECO on the extracted parasitics
-----------------------------------

The ECO steps ran as given below on run 007's routed database, each with
flow/eco.tcl of the commit named. The clock step added a leaf buffer beside
the registers of 42 groups on branch nets, split 5 leaves, retuned four SRAM
branches and put three stages at the roots of the filler (two) and engine
(one) trees. On its SPEF at slow the trees then spread from 2.488 to
3.032 ns, and the worst register clock pin read 0.117 ns of slew.

.. code-block:: text

   clock (2ee7815)   leaf buffers added 5, branch registers hung 42, SRAM branches retuned 4, tree root stages 3
                     Spread round 0: 2.323 to 3.011, skew 0.688, earliest on the filler tree
                     Spread round 3: 2.496 to 3.011, skew 0.515, earliest on the bucket tree (stop)
   repair (2ee7815)  eco_clock  setup slow -0.485  hold slow -0.356 (6)  hold fast -0.108 (15)
                     repaired   setup slow -0.054  hold slow  0.108 (0)  hold fast  0.101 (0)
   shift (2ee7815)   eco_func   hold fast -0.221 (2)  ->  0.100 (0)
   final (70ab22d)   eco_shift  setup slow -0.161  ->  0.053, antenna cuts 6 (two nets)
   tidy (11a51e3)    eco        setup slow -0.003  ->  0.052, 7 nets buffered
   tidy (e4e2d68)    eco        setup slow  0.014  ->  0.053, test_mode_in buffered, one pin swap
   tidy (1540c14)    eco        setup slow -0.003  ->  0.035, 5 cells sized up

The tree's new stages moved the band bitmaps' clock 0.17 ns later (their
lead came down from 0.33 to 0.18 ns), so the repair step closed setup only
to -0.054 ns in place and -0.161 ns on the SPEF that followed, on an
expander net that the step's reroute had detoured (``_09331_``, 0.23 pF on
an o21ai_1). The final step first stopped on an antenna net with two gates
(section 8.2 gives the fix) and then brought setup to +0.053 ns. Its
extraction still read -0.003 ns on one endpoint, and the project's check of
the limits on that SPEF found the expander net ``_05437_`` at 4.18 ns of
slew and two FIFO data inputs at 0.94 and 0.82 ns. repair_design in these
sessions buffers on wire-load models (EST-0027) and had passed them, so a
tidy step now buffers every net still over a limit on the final SPEF beside
its driver, then repairs setup once more.

A first sign-off of this database (section 8.5) failed electrical on one pin
only, the core-side output of the test_mode pad (1.314 ns against 1.2 at
slow), which the tidy step had left out with the other pad nets. The second
tidy pass buffered it, but its setup repair swapped two pins of a gate on
the path into ``u_head_out/fetch_data_q[9]``, timed on the SPEF of the pins
it left (+0.053 ns), and the extraction then read -0.003 ns. The third pass
sizes and buffers only, with a margin of 0.1 ns, and sized five cells up.
After it no pin breaks a slew or capacitance limit at slow on the ECO's
extraction, and timing is met in both modes.

.. code-block:: text

   eco      func_slow    setup   0.037 (0)  hold   0.129 (0)
   eco      func_fast    setup   3.008 (0)  hold   0.096 (0)
   eco      shift_slow   setup   7.053 (0)  hold   0.129 (0)
   eco      shift_fast   setup   8.908 (0)  hold   0.074 (0)

The SRAM leads on the final SPEF are 0.007 to 0.282 ns at slow and 0.015 to
0.118 ns at fast, inside their window. A driver of the ECO, started again at
the tidy step, overlapped the tail of the driver before it, whose finishing
stage and sign-off had started on the database before the tidy step; those
were stopped and their results discarded.

8.5 Fill, GDS and sign-off
--------------------------

The first ``signoff run -j 12 --record`` ran on the database of the first
tidy pass (commit 11a51e3) and was stopped after its first 25 checks, once
electrical had failed on the one pad pin. Its lines are given below.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 186 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pad_test_mode/u_cell/p2c 1.314 ns (at most 1.2)
           fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_pad_test_mode/u_cell/p2c 1.314 ns (at most 1.2)
   PASS  slack        42 of 42 items passed, 191 s
   PASS  clocks       16 of 16 items passed, 287 s
   PASS  gatesim      22 of 22 items passed, 483 s
   PASS  routing      6 of 6 items passed, 645 s

The second run ran on the database of the third tidy pass (commit 1540c14)
for 6,085 s and passed every check. The main lines of its log are given
below.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 166 s
   PASS  slack        42 of 42 items passed, 172 s
   PASS  clocks       16 of 16 items passed, 264 s
   PASS  mutants      2 of 2 items passed, 1247 s
   PASS  ir           2 of 2 items passed, 1980 s
   PASS  lvs          28 of 28 items passed, 2993 s
   PASS  drc          3 of 3 items passed, 6074 s
   SIGNOFF PASS sitiawan_rip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=======  ======================  ===========  ==========
Mode     Corner                  Setup (ns)   Hold (ns)
=======  ======================  ===========  ==========
func     slow_1p08V_125C         +0.0366      +0.1287
func     typ_1p20V_25C           +0.9804      +0.1389
func     fast_1p32V_m40C         +0.8319      +0.1004
shift    slow_1p08V_125C         +7.0530      +0.1287
shift    typ_1p20V_25C           +8.2230      +0.1388
shift    fast_1p32V_m40C         +8.8612      +0.0821
=======  ======================  ===========  ==========

The worst register clock pin reads 73.8 ps at typical
(``u_head_out/word_rest_q[35]``), the static drop is 4.51 mV on VDD
(0.38%) and 4.66 mV on VSS (0.39%), and the standard cells take
866,891 um2.

8.6 Own scripts
---------------

The project's scripts ran on the same final database, beside the sign-off
run. They are given below.

==========================================  ==========================================================  ======
Script                                      Result                                                      Status
==========================================  ==========================================================  ======
scripts/check_clocks.tcl                    core_clk insertion 3.051 ns at most; skew 0.543 ns (func)   PASS
                                            and 0.562 ns (shift) at slow, 0.374 ns at typical, 0.302
                                            ns at fast; host_clk and spi_sck within their caps; every
                                            SRAM lead 0.007 to 0.282 ns; hold buffers 1.33%
scripts/power_windows.sh                    idle 13.10% of load at slow, 13.06% at typical               PASS
scripts/scan_shift.sh (final netlist)       all four chains shift a 1,771-bit pattern                   PASS
scripts/check_floorplan.tcl (final)         chains 1,515 / 1,515 / 1,514 / 1,515 flops                  PASS
scripts/check_tm2_spacing.py (final)        no pair breaks TM2.bR                                       PASS
scripts/reset_x.sh                          no control output unknown after reset                       PASS
scripts/pad_list.tcl                        72 pads in the board order                                  PASS
scripts/check_views.tcl                     5 hold port groups at slow 0.054 to 0.072 ns off            FAIL
scripts/check_em.py                         worst 0.300 of the limit (Metal3, Metal5)                   PASS
scripts/antenna_strict.sh                   0 markers on the GDS, none over 220 or 22 (7,530 s)         PASS
==========================================  ==========================================================  ======

8.7 Before and after
--------------------

The misses of run 007 and run 008 are compared below by class.

==============================  ==========================================  ==========================================
Class                           Run 007                                     Run 008
==============================  ==========================================  ==========================================
Sign-off verdict                FAIL (clocks), electrical open              PASS, 29 checks
Slew, capacitance (sign-off)    18 slew and 3 capacitance pins at slow,     none at any corner
                                3 and 1 at typical
Clock-pin slew (sign-off)       7 pins, 376.8 ps at typical                 none over, 73.8 ps at most
core_clk skew, slow             0.870 ns (func), 0.896 ns (shift)           0.543 ns (func), 0.562 ns (shift)
core_clk skew, typical          0.604 ns                                    0.374 ns
SRAM leads outside 0 to 0.3 ns  3 pins                                      none
Setup, func, slow               +0.0701 ns                                  +0.0366 ns
Hold, fast                      +0.0950 ns (func)                           +0.1004 ns (func), +0.0821 ns (shift)
Mutants                         27 of 30, 15 of 20                          28 of 30, 15 of 20
Timing models, hold at slow     0.054 to 0.077 ns off                       0.054 to 0.072 ns off
Strict antenna deck             no result (report lost)                     0 markers (7,530 s)
==============================  ==========================================  ==========================================

8.8 Not run and open
--------------------

The stages before the ECO were not run again, so the tree stage's new
handling of registers on branch nets and of leaf splits has run only in a
trial on run 007's scan database (30 registers hung, 11 splits made, setup
+0.18 ns and hold +0.08 ns on the estimate) and not through routing. HEAD's
``make signoff`` therefore builds a different tree from run 008's, and has
not been run from a clean checkout. The views model check fails as before
(pending). The strict antenna deck ran on run 008's GDS beside the sign-off
and found no marker, and on run 007's GDS, run again this session, none
either (8,388 s). The first attempt at moving every tree buffer, and the sign-off
and own scripts started by an overlapping driver on the database before the
tidy step, were stopped and are not counted.


8.9 Views again, with the pads' capacitance ranges
---------------------------------------------------

The views of run 008's final database were written again by
flow/views.tcl of commit 29631e4, which adds input capacitance ranges to the
models (one session a corner, as ``make views`` runs it), and ``scripts/check_views.tcl``
was run on them against the same database. Nothing else of run 008 was
rerun.

The cause was read from one port at slow, ``host_valid``, timed flat and
through the model with derates off (``report_checks -format
full_clock_expanded``). Flat timing gives the board's driver (buf_4) the
pad pin's early capacitance on early paths and its late one on late paths;
the model has one capacitance, the largest:

==================================  ==========================  ==========================
Item at slow                        Flat                        Model before
==================================  ==========================  ==========================
host_clk at the capture, setup      0.1947 pF, 0.2296 ns        0.2440 pF, 0.2833 ns
host_clk at the capture, hold       0.2440 pF, 0.2833 ns        0.2440 pF, 0.2833 ns
host_valid launched, hold (rise)    0.1947 pF, 0.2296 ns        0.2440 pF, 0.2833 ns
host_valid launched, setup (fall)   0.2328 pF, 0.2345 ns        0.2440 pF, 0.2450 ns
Slack, setup / hold                 +1.4743 / +3.7320 ns        +1.5180 / +3.7866 ns
==================================  ==========================  ==========================

The kit's ``sg13g2_IOPadIn`` pad pin has a rising range of 0.194715 to
0.244025 pF and a falling range of 0.196944 to 0.232784 pF at slow. Each
input pin of the models now carries these ranges (summed over the cells on
its net, with the net's wire), and the edge file gives early edges beside
the late ones. The check's slow table on the new views:

.. code-block:: text

   Group            Check          Ports      Flat     Model Difference    OCV  Verdict
   head_data        output setup      16     2.248     2.274     +0.026  0.744  PASS
   head_data        output hold       16     2.281     2.285     +0.023  0.747  PASS
   host_data        input setup       16     1.057     1.057     +0.000  0.321  PASS
   host_data        input hold        16     3.223     3.223     +0.000  0.286  PASS
   host_valid       input hold         1     3.732     3.732     +0.000  0.294  PASS
   spi_cs_n         input hold         1     1.561     1.561     +0.000  0.224  PASS
   spi_miso         output hold        1     6.671     6.689     +0.018  0.336  PASS
   spi_mosi         input hold         1     2.291     2.291     -0.000  0.259  PASS
   PASS views

Every judged group at typical and fast passes as well (inputs within 0.001
ns, outputs within 0.019 ns at typical and 0.016 ns at fast). The groups
bounded only by ``set_max_delay`` are listed and not judged, as before. The
``views_model`` row is removed from the pending list.

=========================  ==============================  ==============================
Class                      Views before                    Views with the ranges
=========================  ==============================  ==============================
Input hold, slow           0.054 to 0.070 ns optimistic    within 0.001 ns
Input setup, slow          0.044 ns optimistic             within 0.001 ns
spi_miso hold, slow        0.072 ns optimistic             0.018 ns optimistic
Other outputs              within 0.026 ns                 within 0.026 ns
scripts/check_views.tcl    FAIL                            PASS
=========================  ==============================  ==============================
