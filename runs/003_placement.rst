.. ---------------------------------------------------------------------------
.. 003_placement.rst : first placement on the designed floorplan
.. ---------------------------------------------------------------------------

=============================================
Run 003: first placement on the floorplan
=============================================

``make place`` was run on the RTL of commit a61e70a (depth 16, two-multiplier
transform) with the flow of commit 967b879: synthesis, the floorplan with the
72-pad ring, the eight macros at the plan's coordinates and orientations, scan
flops swapped in before the grid, the power grid, and timing-driven global
and detailed placement at the slow and fast corners with the functional SDC.
Clocks are ideal, since no tree is built yet.

The floorplan figures are given below (``scripts/check_floorplan.tcl``, which
passes).

===========================  =======================================
Item                         Value
===========================  =======================================
Die                          2,620 x 2,620 um
Core                         1,910.4 x 1,912.68 um at (355.2, 355.32)
Utilization at the start     54.1% (target 52, held to within 3)
Utilization after placement  55.2%
Macros                       8, all R0 or MX, pins toward the logic
Pads                         72 in the board order, I/O filler between
===========================  =======================================

The timing after placement is given below (``build/flow/place/timing.rpt``).

====================  ===========  ==========  ============
Clock                 Setup WNS    Setup TNS   Hold WNS
                      slow (ns)    slow (ns)   fast (ns)
====================  ===========  ==========  ============
core_clk              +0.062       0           -0.224
host_clk              +3.270       0           -0.265
spi_sck               +6.366       0           +0.228
bounded crossings     +3.284       0           -
head_clk (17 ports)   -4.126       -67.52      +6.440
====================  ===========  ==========  ============

The worst core_clk path starts at the read data of bucket bank 0 (6.76 ns
clock to output at the slow corner), passes the bank select of the bucket
manager and ends at the crossing engine's new-record queue, with 0.06 ns to
spare. The plan schedules each SRAM clock up to 0.3 ns early against its
unit's registers, which the clock tree stage adds to this path.

The head_clk figure comes from timing the forwarded clock as ideal. The edge
at the ``head_clk`` port then leaves out the divider register, the delay cell
and the 30 mA output pad, whose delay the lane data do pay, so the 17 lane
outputs read about 4.1 ns short. On a scratch netlist with every clock
propagated through its cells the same paths read -0.67 ns. The figure is
judged again on the clock tree, where the delay after the divider is sized.

Hold was not repaired in this run. The placed core_clk and host_clk hold
misses at the fast corner (264 and 37 endpoints) are left to the repair after
the clock tree.

The density map of the placed and stitched database (``make density-map``,
bins of 191 um, cell area over the area that macros leave free, north row
first, M for a bin that is mostly macro) is given below. No bin is over 51%,
the spine and the band of logic south of the FIFO carry the most, and the
macro channels stay near half that under their 50% soft blockages.

::

       M    M    M    M   14   10    M    M    M    M
       1    4   13   18   45   43   19   16    3    2
       0    0    2    5   42   41   20   19   20   14
       1   12   30   42   47   42   37   38   38   36
       9   21   23   36   47   44   45   44   44   36
      21   40   45   50   45   42   39   35   37   11
      33   47   49   48   47   45    M    M    M    M
      20   46   45   51   48   43   20   18   18   19
       2   35   44   43   44   43   17   11   11   11
       0    0   24   39   41   36    M    M    M    M

The check of the placed database (``make check-place``) passes in both modes
for the SDC's names, macros, legal cells and supply pins. The scan enable and
scan inputs of the 6,060 scan flops are not driven until the chains are
stitched, so ``check_setup`` lists 12,120 scan pins as unconstrained and the
chain targets are not yet checked.

The bench's mutant run on this RTL (``make function``) first caught 26 of 30
and 15 of 20 mutants. A frame whose transformed points sit on the rounding
boundary of the transform (bench run transform) then caught the stuck bit in
the rounding preset (rtl/xform.sv:287), which gave 27 of 30 and 15 of 20 at
commit adad48e. The other survivors were read against the RTL, and no input
in functional mode shows them at the ports, for the reasons below.

=====================================  ===============================================
Survivor                               Why no port shows it
=====================================  ===============================================
rtl/head_out.sv:121, underrun term     the band of the line being sent is always
                                       ready, so the term with ``!sending_q`` stuck at
                                       1 is never true
rtl/sort_window.sv:53, entry 7         a drain step carries the sentinel key, and a
                                       real insert at entry 7 finds entry 8 occupied
rtl/slope_divider.sv:112, saturation   inside the specified coordinate range the
                                       unsaturated quotient already reads 0xFFFFFF
rtl/slope_divider.sv:158, activity     only keeps the unit's clock request high
rtl/expander.sv:256 and 127            every FLASH and DRAW header reloads the run
                                       state, and the offset term is redundant
rtl/crossing_engine.sv:310, no reset   the header register is loaded before each
                                       list walk
rtl/sitiawan_rip.sv:152, scan select   shows only in scan mode, which the scan shift
                                       simulation covers
=====================================  ===============================================
