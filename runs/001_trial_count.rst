.. ---------------------------------------------------------------------------
.. 001_trial_count.rst : trial cell count before the first synthesis
.. ---------------------------------------------------------------------------

=============================================
Run 001: trial cell count of the whole chip
=============================================

The RTL of commit ccda482 was read with Yosys (read_slang, hierarchy kept),
synthesised with ``synth``, mapped with ``dfflibmap`` and ``abc`` to the slow
Liberty, and counted with ``stat`` once for each of ``WINDOW_DEPTH`` = 16, 32
and 48, and the whole chip once more flattened (44,421 cells at depth 32,
since each unit is then mapped as one netlist). This is a quick count, not the flow's synthesis, and it was run only
to see where the cells go before the depth is set.

The cells of each unit at depth 32 are given below (buffers and ties are not
in this netlist).

==========================  ==========
Unit                        Cells
==========================  ==========
xform (with its input)      13,748
sort_window                 10,966
expander and divider         7,422
crossing_engine and queues   3,671
span_filler                  2,468
bucket_mgr                     932
spi_regs                       930
host_if                        665
head_out                       647
cmd_parser                     644
pads, gates, macros, glue       183
Whole chip                  42,276
==========================  ==========

The window took 5,765, 10,966 and 16,893 cells at depths 16, 32 and 48, so
one entry costs (16,893 - 5,765) / 32 = 348 cells, against about 200 in the
plan. Every data bit of an entry pays for a hold multiplexer and a shift
multiplexer, because no flip-flop of the kit has an enable. The whole chip
came to 37,105, 42,276 and 48,104 cells at the three depths.

The transform held a third of the chip in four 18 x 24 multipliers, one a
product. The host bus brings at most one point every four core cycles (two
32-bit entries, four 16-bit words), so four multipliers are idle three
quarters of the time. The transform was rebuilt with two, each computing one
output coordinate over two cycles, which still takes a point every two
cycles. The depth is set at the first synthesis after that change (run 002).
