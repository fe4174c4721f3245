.. ---------------------------------------------------------------------------
.. 007_outline_closure.rst : 52% outline, repair by class and sign-off run
.. ---------------------------------------------------------------------------

=================================================
Run 007: 52% outline and violations by class
=================================================

Run 007 took the frozen RTL (a61e70a) from synthesis to a filled GDS on the
outline of the locked limits: a 2,660 um die with a 1,950 um core. Placement
and the clock tree ran with flow/ of commit be6430e, routing with f86243e,
the ECO steps with the commits named in section 7.6 below, and the GDS and
``signoff run`` with that of section 7.7.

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

The ECO steps were:

* clock (d4e93c0's eco.tcl, first run at cf5636a): no leaf buffer moved,
  5 added for registers apart from their leaf, and 5 SRAM branch cells
  retuned from the leads above;
* repair: repair_design on the SPEF (17 slew, 16 fanout and 17 capacitance
  misses, 27 buffers), then setup and hold in the functional mode (228 hold
  buffers), from -0.469 ns to +0.059 ns of setup and +0.100 ns of hold;
* shift: hold in the shift mode;
* antenna: a diode at each gate of nets still over the antenna limits.

Two ECO attempts stopped in legalisation (DPL-0033) because a cell that the
step had swapped or resized stayed locked and overlapped its neighbour;
such cells now move.

7.7 Fill, GDS and sign-off
--------------------------

7.8 Own scripts
---------------

7.9 Before and after
--------------------

7.10 Not run or not checked
---------------------------
