.. ---------------------------------------------------------------------------
.. 013_frame_done_eco.rst : release 1.1 ECO on run 012's database
.. ---------------------------------------------------------------------------

=======================================================
Run 013: the FRAME_DONE ECO on release 1.0's database
=======================================================

Run 013 makes release 1.1's change (Sitiawan-RIP Specification, section 13)
on the final database of run 012, the release run of 1.0, and signs it off
with ``sitiawan_rip_eco``. It ran in a copy of run 012's build folder, whose
release 1.0 stages were verified unchanged by their content stamps
(``sha256sum -c`` on each stage's ``inputs.sha256``), so make built only the
ECO. It is a development run: the stages were started one by one
(``make eco-views``, ``signoff run``, ``make eco-checks``), not as one
``make signoff`` from a clean clone. Release 1.1 is made only by such a run
(section 13.8).

It ran twice. The first ECO, at commit 199ad51, failed the sign-off's
electrical check (section 13.3). The second, at commit e0d8a23, is the one
recorded here unless the first is named.

13.1 Timeline
-------------

=====================================  ========  ========  =========
Stage                                  Start     End       Duration
=====================================  ========  ========  =========
Patched copy and its synthesis         17:13:30  17:14:46  1 min
Change (cones, placement, clock,       18:39:05  18:50:24  11 min
scan, incremental route)
Extraction and judgement               18:50:24  18:52:55  3 min
Fix stage, extraction and judgement    18:52:55  18:55:50  3 min
Finishing (fill, seal ring, GDS)       18:55:50  19:08:46  13 min
Views                                  19:08:49  19:13:14  4 min
``signoff run -j 12 --record``         19:11:51  20:54:24  103 min
Own scripts (``make -k``)              19:27:14  19:44:34  17 min
Fill-dependent checks (TM2, EM)        19:46     19:48     2 min
=====================================  ========  ========  =========

Times are UTC on 26 December 2026. The synthesis of the patched copy was
made once, for both tries, since its inputs did not change. The sign-off and
the own scripts shared the machine, and the strict antenna deck ran beside
them (section 13.7).

13.2 The change
---------------

``eco/cones.py`` simulated the next-state cones of every register of
``u_spi_regs`` in release 1.0's and the patched synthesis on 8,192 random
vectors. It found exactly the registers that the change of the
specification names.

.. code-block:: text

   module              spi_regs
   registers old/new   254 / 257
   changed registers   4: irq read_hold_q[0] read_hold_q[1] read_hold_q[4]
   new registers       3: busy_q irq_enable_q[4] sticky_q[4]
   cone cells copied   111

``eco/change.tcl`` then made the change on run 012's final database. Its
report, in brief:

.. code-block:: text

   Cells copied from the new cones: 111
   Cells removed from the old cones: 45
   New cells placed, largest move from their target 15.2 um
   Status registers' clock: clknet_leaf_23_core_clk_in_regs, searched below clkbalance_net_119693, 56 leaves, latest core_clk sink 3.057 ns at slow
       18 of them with room and arrival within the guard
       u_core/u_spi_regs/busy_q$_DFF_PN0_           on clknet_leaf_28_core_clk_in_regs  76.8 um from its buffer, leaf arrival 2.650 ns
       u_core/u_spi_regs/irq_enable_q\[4\]$_DFFE_PN0P_ on clknet_leaf_27_core_clk_in_regs  16.3 um from its buffer, leaf arrival 2.637 ns
       u_core/u_spi_regs/sticky_q\[4\]$_DFF_PN0_    on clknet_leaf_25_core_clk_in_regs   8.5 um from its buffer, leaf arrival 2.650 ns
       u_core/u_spi_regs/busy_q$_DFF_PN0_           scan ahead of u_core/u_spi_regs/irq_enable_q\[1\]$_DFFE_PN1P_
       u_core/u_spi_regs/irq_enable_q\[4\]$_DFFE_PN0P_ scan ahead of u_core/u_spi_regs/irq_enable_q\[1\]$_DFFE_PN1P_
       u_core/u_spi_regs/sticky_q\[4\]$_DFF_PN0_    scan ahead of u_core/u_spi_regs/irq_enable_q\[4\]$_DFFE_PN0P_
   Nets rerouted: 222
   Router violations: 0

The status registers' own leaf and its six siblings hold 8 registers each,
the fanout limit, so the search climbed the ungated tree to the root of its
balancing buffers and took the nearest leaves with room. The three leaves
already clock ``u_spi_regs`` registers and arrive 0.41 ns or more before the
latest core_clk sink. The new registers sit in chain 3, which grew from 1,515
to 1,518 registers (chains 1,515 / 1,515 / 1,514 / 1,518). No antenna diode
was needed: the change added 114 cells, the 111 cone cells and the three
registers.

The extraction and judgement by release 1.0's ECO steps found no violation,
so the fix stage, with every cell of release 1.0 held by dont_touch, changed
nothing, and its database is byte for byte the change's (MD5 sum
f5b18710197eb37707864360f6729abe).

.. code-block:: text

   cells held                 55694 of release 1.0, 114 of the change free
   change, func               setup slow   0.120  hold slow   0.207 (0)  hold fast   0.046 (0)  electrical 0
   no repair needed: no setup, hold or electrical violation

13.3 First try: a reset net over its fanout limit
-------------------------------------------------

The first ECO connected each boundary signal to the net on the first pin
that read it in the old netlist. For the reset that was
``u_core/u_spi_regs/net14838``, a buffered reset net of seven registers, and
the three new registers took it to ten loads. The sign-off failed on it in
both modes at every corner:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 230 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_core/u_spi_regs/place14838/X 10 (at most 8)

The fix stage should have caught it, but its electrical count matched
``VIOLATED`` in the return value of ``report_check_types``, which prints its
report and returns nothing, so it counted 0. Commit e0d8a23 reads the report
back from a file and, as release 1.0's tidy step does, leaves out clock nets
and the board side of the pads. On the first try's database the corrected
count reads 1 (the net above), so the check was seen to fail on a bad input.
The same commit gives each new load of a boundary signal the net with the
fewest loads under the limit among all the nets that read the signal, or a
net further up its buffers. In the second try every check of the sign-off's
electrical group passed.

The first try's sign-off was stopped after 26 checks (DRC, LVS, IR and the
project checks not yet run); every other check that had run passed, frozen,
equivalence and the clocks included.

13.4 Slack and clocks before and after
--------------------------------------

The table gives release 1.0's fix stage (run 012) and release 1.1's, each on
its extracted SPEF by the same judgement step (worst slack in ns, failing
endpoints in parentheses).

==============  ========================  ========================
Scene           Release 1.0 (run 012)     Release 1.1 (run 013)
==============  ========================  ========================
func, slow      setup 0.120, hold 0.207   setup 0.120, hold 0.207
func, fast      setup 2.982, hold 0.046   setup 2.982, hold 0.046
shift, slow     setup 7.109, hold 0.207   setup 7.107, hold 0.207
shift, fast     setup 8.927, hold 0.046   setup 8.926, hold 0.046
==============  ========================  ========================

The registers that the change made or changed have wide margins on the same
SPEF (setup at slow, hold at fast):

=====================  =========  ========  =============
Register (D pin)       Setup      Hold      Clock at slow
=====================  =========  ========  =============
``busy_q``             3.266      0.289     2.651
``sticky_q[4]``        1.450      0.523     2.646
``irq_enable_q[4]``    7.423      0.302     2.641
``irq``                8.225      0.270     2.633
``read_hold_q[0]``     7.145      0.284     2.648
``read_hold_q[1]``     6.552      0.271     2.647
``read_hold_q[4]``     6.957      0.298     2.649
=====================  =========  ========  =============

The clock check gives the same core_clk figures as run 012 at slow:

==================================  =======================  =======================
Figure                              Release 1.0 (run 012)    Release 1.1 (run 013)
==================================  =======================  =======================
core_clk skew, slow (func, shift)   0.589 ns (2.468, 3.057)  0.589 ns (2.468, 3.057)
core_clk skew, typical              0.405 ns                 0.405 ns
core_clk skew, fast (func, shift)   0.303, 0.313 ns          0.303, 0.313 ns
core_clk insertion, slow            3.057 ns                 3.057 ns
Hold buffers                        1.16% (606 cells)        1.15% (606 cells)
==================================  =======================  =======================

The first try's clock check read 0.589 ns too, from 2.477 to 3.066 ns: its
reroute moved the whole tree 9 ps later. The ten worst endpoints of each
path group are in ``runs/013_worst_paths.rpt``.

13.5 Sign-off
-------------

The sign-off ran ``signoff run signoff/sitiawan_rip_eco.toml -j 12 --record``
and ended:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 78 s
   PASS  electrical   19 of 19 items passed, 240 s
   PASS  slack        42 of 42 items passed, 243 s
   PASS  equiv        6 of 6 items passed, 271 s
   PASS  clocks       16 of 16 items passed, 296 s
   PASS  frozen       7 of 7 items passed, 402 s
   PASS  coverage     3 of 3 items passed, 404 s
   PASS  gatesim      24 of 24 items passed, 537 s
   PASS  mutants      2 of 2 items passed, 1210 s
   PASS  rtl          6 of 6 items passed, 1964 s
   PASS  lvs          28 of 28 items passed, 2794 s
   PASS  drc          3 of 3 items passed, 6140 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not co
   SIGNOFF PASS sitiawan_rip_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check compared the final database with release 1.0's (run 012's
``build/flow/final``) and allowed the 45 removed cells and the three added
registers that the configuration lists; its figures and the change's targets
are given below.

==================  ========  ======  ==================================================
Figure              Run 013   Target  Source of the target
==================  ========  ======  ==================================================
cells_added         114       142     the cones' 114 cells in the patched synthesis, a
                                      quarter more for repair and diodes
cells_removed       45        95      release 1.0's cones of the changed registers
nets_rerouted       301       426     three nets for each added cell
cells_resized       0         0       release 1.0's cells held
cells_moved         0         0       release 1.0's cells held
==================  ========  ======  ==================================================

The main figures, with run 012's for release 1.0:

==============================  ===================================  ===================================
Figure                          Release 1.0 (run 012)                Release 1.1 (run 013)
==============================  ===================================  ===================================
Setup func, slow/typ/fast (ns)  +0.1202 / +0.9170 / +0.8053          +0.1202 / +0.9170 / +0.8053
Setup shift (ns)                +7.1087 / +8.2587 / +8.8827          +7.1074 / +8.2578 / +8.8821
Hold func (ns)                  +0.2067 / +0.1142 / +0.0628          +0.2067 / +0.1142 / +0.0628
Hold shift (ns)                 +0.2066 / +0.1141 / +0.0628          +0.2066 / +0.1141 / +0.0628
Cell area (um2)                 865,226                              865,913
Logic cells (synthesis)         42,757                               42,724
Clock-pin slew, typical (ps)    80.306                               80.306
IR drop VDD, VSS                4.23 mV (0.35%), 4.68 mV (0.39%)     4.21 mV (0.35%), 4.66 mV (0.39%)
Power (mW)                      76.37                                76.03
DRC                             3 of 3 (6,845 s)                     3 of 3 (6,140 s)
LVS                             28 of 28                             28 of 28
==============================  ===================================  ===================================

The record check had no rows of ``sitiawan_rip_eco`` to compare with, so the
run wrote its 20 figures to ``runs/signoff.csv`` (``--record``); the release
run of 1.1 is compared with them.

13.6 Own scripts
----------------

Every own script passed on release 1.1's final database and views:

=================================  ============================================================
Script                             Result
=================================  ============================================================
reset_x.sh (patched RTL)           PASS
check_floorplan.tcl                PASS: 51.95% at the start, macros, pads, chains 1,515 /
                                   1,515 / 1,514 / 1,518, 6,062 of 6,063 flops in chains
scan_shift.sh                      PASS on all four chains of the final netlist
check_clocks.tcl                   PASS at every corner and mode (section 13.4)
check_views.tcl                    PASS, models within 0.026 ns of flat timing
power_windows.sh (patched bench)   PASS: idle 13.10% at slow (3.243 of 24.753 mW), 13.06% at
                                   typical (4.003 of 30.648 mW)
check_tm2_spacing.py               PASS
check_em.py                        PASS, worst 0.298 of the limit (Metal3, VSS)
=================================  ============================================================

13.7 Strict antenna deck
------------------------

The strict antenna deck (``scripts/antenna_strict.sh``, two threads) ran on
run 013's GDS beside the sign-off, from 19:12 to 21:21, and found no marker:

.. code-block:: text

   antenna_strict: deck took 7749 s
   antenna_strict: PASS, 0 markers, none over 220 (metal) or 22 (via)

The first try's deck was stopped with its sign-off.

13.8 What run 013 does not show
-------------------------------

Run 013 started from run 012's build, so it does not show that ``make
signoff`` from a clean clone builds release 1.0's database again before the
ECO; run 012 showed that for release 1.0 alone. The release run of 1.1 is one
uninterrupted ``make signoff`` from a clean clone, which lists the MD5 sum of
every stage database (``build/stage_sums.txt``) and runs release 1.0's clock
check for comparison with run 012. Its stages from the ECO on should equal
run 013's, since the flow's sessions repeat exactly at a fixed thread count.

A check of that: ``make eco-views`` in a fresh clone of commit 7f004c7, with
``build/`` holding only a copy of run 012's release 1.0 stages (stamps
verified unchanged) and no ``build/eco``, ran from 21:23 to 21:59 (35 min,
alone on the machine) and gave the same patched synthesis, change, fix and
final databases as run 013, byte for byte (the MD5 sums of section 13.9), and
the same change report. The two GDS files differ in their MD5 sums; a GDS
records the time it was written in its header, and they were not compared
further. The sign-off and own scripts were not run on that clone.

13.9 Stage databases
--------------------

The MD5 sums of the stage databases are listed below. Release 1.0's are run
012's own, since run 013 worked in a copy of run 012's build, so the release
run of 1.1 can compare its rebuilt stages with them byte for byte.

.. code-block:: text

   d9584911e0b85efb5f1944c9e816a3c4  build/flow/synth/sitiawan_rip.odb
   07d88e1302596e61641f6f062ddea860  build/flow/floorplan/sitiawan_rip.odb
   044be300d71bb9de10e36adf0f5552f2  build/flow/place/sitiawan_rip.odb
   3a6e80db015d839c46a0af0186c500ca  build/flow/scan/sitiawan_rip.odb
   ea19dcab0859468ca86f72f33c8083dd  build/flow/cts/sitiawan_rip.odb
   3334ce0b18c766ea85df22c042d26812  build/flow/route/sitiawan_rip.odb
   0352220aa16fe5e666729548c6f206ed  build/flow/eco_clock/sitiawan_rip.odb
   109f72fe4930b72731bde4cb6638a09a  build/flow/eco_func/sitiawan_rip.odb
   e5726105d206bd20de8675a1ff568589  build/flow/eco_shift/sitiawan_rip.odb
   b6d77e312106b827cdb1becee6c0cffe  build/flow/eco/sitiawan_rip.odb
   f07908b9b65f455fd406f65e1c596fa8  build/flow/fix/sitiawan_rip.odb
   11a46e2b1241a500f9b2b23250780d61  build/flow/final/sitiawan_rip.odb
   2fd28ab0b714b506d1bd2e703ef9ddaa  build/eco/synth/sitiawan_rip.odb
   f5b18710197eb37707864360f6729abe  build/eco/change/sitiawan_rip.odb
   f5b18710197eb37707864360f6729abe  build/eco/fix/sitiawan_rip.odb
   59df7a665a1155dc1162fff8d86deeb5  build/eco/final/sitiawan_rip.odb
