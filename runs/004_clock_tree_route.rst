.. ---------------------------------------------------------------------------
.. 004_clock_tree_route.rst : clock tree and routing of the stitched chip
.. ---------------------------------------------------------------------------

==============================================
Run 004: clock tree and routing
==============================================

The stitched placed database of run 003 (``make scan``) went through the
clock tree stage (flow/cts.tcl of commit 3e5f01f) and the routing stage
(flow/route.tcl of the same commit), at six threads. The clock check
(scripts/check_clocks.tcl) was run on the clock tree database with placement
parasitics, one session for each corner and mode.

The clock tree stage moved the five root gates beside the core_clk pad,
buffered the scan enable net (1,121 buffers, since both modes hold it
constant and no earlier stage sized it), built the trees with clusters of at
most eight sinks, brought the gated trees and the free tree to one mean
latency with buffer chains, hung each SRAM clock pin on a branch of its own
ahead of its unit's registers and the head_clk divider on its own branch of
the falling edge, and repaired setup and hold at slow and fast. Three further
sessions repaired hold in shift and sized the delay after the divider on the
head lanes, one corner at a time. The figures are given below.

=====================================  ==================  ==================
Item                                   Slow                Fast
=====================================  ==================  ==================
Setup WNS, func, head lanes aside      +0.63 ns            -
Hold WNS, func                         -                   +0.08 ns
Head lanes, setup and hold             +1.07 and +1.42 ns  +0.75 and +3.04 ns
Delay cells after the divider          3                   -
Hold buffers (func and shift)          307 + 191 cells     0.98% of cell area
Clock insertion, func, largest         3.02 ns             1.63 ns
Clock skew, func                       0.53 ns             0.43 ns
Clock skew, shift                      1.30 ns (miss)      0.77 ns (miss)
Standard-cell area                     831,670 um2
=====================================  ==================  ==================

The clock check passes in the functional mode at every corner (insertion at
most 3.02 ns against 3.5, skew at most 0.53 ns against 0.6, hold buffers 0.98%
against 8%) and fails in shift, where the test multiplexers put the host_clk
and spi_sck trees on core_clk about 1 ns ahead of the core_clk trees. Commit
1105142 adds a buffer chain on each multiplexer's core_clk input, which gave
a shift skew of 0.56 ns at slow on a development database; the final clock
tree has not been rebuilt with it yet. The check was also seen to fail on a
copy of the clock tree database with the clock buffer of u_band_ram0 removed
("u_band_ram0/u_macro/A_CLK has no clock", nine misses, exit 1).

Global routing found no overflow: usage 14.0% over Metal2 to Metal5, 33.9% on
Metal2. Setup at slow read -0.083 ns (TNS -0.141 ns) after global routing and
+0.095 ns after repair, with hold at +0.057 ns (slow) and +0.054 ns (fast).
Antenna repair took the 133 global-routing violations to none with 167 diodes
and jumpers, beside the 1,142 diodes placed at the SRAM inputs.

Detailed routing started at 23:47 and was stopped at 00:18, in its third
pass, when the shell that had started it ended. The violations fell from
10,376 after the first pass to 2,130 after the second and stood at 1,771 at
90% of the third. No routed database, GDS or sign-off run came of it. Routing
was restarted from the same clock tree database at 00:28; the next record
gives its result.
