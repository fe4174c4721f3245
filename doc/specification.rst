==========================
Sitiawan-RIP Specification
==========================

1. Design
=========

Sitiawan-RIP is a raster image processor for laser direct imaging. It sits
between a PCB imaging controller (the host) and the exposure head, and turns a
stream of Gerber-derived primitives into the pixels of the head's scanlines.
The chip is one flat level named ``sitiawan_rip`` in IHP SG13G2, with a
72-pad ring around the core module ``rip_core``.

The host streams one band of eight scanlines at a time. Each band holds the
flashed apertures, drawn segments and polygon contours whose edges start in
it, each tagged with one of four layers. The chip applies the panel's scale
and skew correction, expands every primitive into straight edges, files the
edges by starting scanline, sweeps each scanline with an active edge table and
fills spans by nonzero winding into a band bitmap. The output stage sends each
scanline to the head on 16 double data rate (DDR) lanes with a forwarded
clock.

The main figures of the design are given below.

=============================  ==========================================
Item                           Value
=============================  ==========================================
Core clock                     100 MHz
Scanline                       8,192 pixels, 1 bit each (1 = exposed)
Band                           8 scanlines
Layers                         4, composited in order (layer 3 on top)
Line period                    512 core cycles at least
Active edges                   384 per line at the full line rate
New edges                      96 per line at 384 active edges
Filed edges                    480 per band
Head output                    16 DDR lanes at 50 MHz, 1.6 Gpixel/s
Host input                     16-bit words at 100 MHz
Insertion window depth         ``WINDOW_DEPTH`` = 16 (see section 2.3)
Standard cells                 42,757 logic cells (run 002)
SRAM macros                    8
Pads                           72 (48 signal, 24 supply)
Die                            2,660 um square
Supplies                       1.2 V core, 3.3 V I/O
=============================  ==========================================

A pixel (column j, line y) is exposed when its centre (j + 0.5, y + 0.5) has
nonzero winding on the topmost layer that covers it and that layer is dark.
The exact arithmetic, the command set and the register map are given in the
Sitiawan-RIP Interface Specification.


2. Units and pipeline
=====================

2.1 Units
---------

The units are listed below in data-flow order. Each unit is one or more RTL
modules, one module per file, instantiated in ``rip_core``.

==================  ============================  =============  ===============================================
Unit                Module (instance)             Clock          Function
==================  ============================  =============  ===============================================
Host interface      ``host_if`` (u_host_if)       host_clk,      Captures host words, packs pairs into FIFO
                                                  core_clk       entries and drives ``host_ready``
Register interface  ``spi_regs`` (u_spi_regs)     spi_sck,       SPI slave, settings, status, counters and
                                                  core_clk       the interrupt
Command parser      ``cmd_parser``                clk_front      Decodes frame and band markers, primitives
                    (u_cmd_parser)                               and aperture loads
Transform           ``xform`` (u_xform)           clk_front      Applies the 2x2 matrix and the offset in
                                                                 fixed point, pipelined
Expander            ``expander`` (u_expander)     clk_bucket     Turns flashes, round draws and contours into
                                                                 edges, with the slope division
Bucket manager      ``bucket_mgr``                clk_bucket     Files edge records into per-line lists of
                    (u_bucket_mgr)                               the band being loaded
Crossing engine     ``crossing_engine``,          clk_engine     Advances active edges, merges new ones and
                    ``sort_window``                              orders crossings in the insertion window
                    (u_crossing_engine)
Span filler         ``span_filler``               clk_filler     Winding per layer, layer compositing and
                    (u_span_filler)                              64-pixel word assembly
Output stage        ``head_out`` (u_head_out)     clk_output,    Line-start handling, band read, 16 DDR lanes
                                                  core_clk       and the forwarded clock divider
Clock and reset     ``clk_rst`` (u_clk_rst)       all            Test clock muxes, root clock gates and reset
                                                                 synchronisers
==================  ============================  =============  ===============================================

The top ``sitiawan_rip`` holds the pads, the supply pads, the four scan-out
multiplexers and ``rip_core`` (instance ``u_core``). SRAMs, clock gates,
clock multiplexers, clock delay cells, synchronisers and pads are used only
through wrappers (``sram_2p_256x32``, ``sram_1p_256x32``, ``sram_1p_512x64``,
``sram_1p_1024x64``, ``clock_gate``, ``clock_mux``, ``clock_delay``,
``sync_2ff``, ``pad_in``, ``pad_out16`` and ``pad_out30``).

2.2 Pipeline
------------

The raster pipeline runs one band ahead of the head. While the output stage
sends band k from one band bitmap, the crossing engine and the span filler
build band k+1 in the other, and the bucket manager files band k+2 into the
free bucket bank. Every unit stalls on a full downstream buffer, so
back-pressure reaches the FIFO and then ``host_ready``. No unit drops data
because of a stall.

Edges reach the crossing engine through the bucket banks. Each band has 64
lists, one for each of its 8 lines and each of 8 bins of 1,024 pixels in x.
The engine reads a line's bins in x order, merges them with the line's active
records and passes the merged stream through the insertion window, which emits
the crossings in x order. An advanced record is written to the other active
table in emission order, so the table stays nearly sorted from line to line.
The window therefore only has to order edges inside one bin and edges that
cross between adjacent lines.

2.3 Window depth
----------------

``WINDOW_DEPTH`` is the sizing parameter of ``sort_window`` and
``crossing_engine``, allowed from 16 to 48. It was set once, at the first
synthesis, so that the chip comes nearest to 32,000 cells as counted by the
sign-off figure ``logic_cells`` (buffers and tie cells left out). The first
synthesis gave 51,598 cells at depth 32 and 42,757 at depth 16 (run 002), so
the depth is 16 and the planned cell count is corrected to 42,757. The order
bound (15 places) and the drain time (16 cycles) follow from it (section 4).
Nothing was padded or removed to reach a size.

The cost of one window entry is derived below.

=========================================  ===================================
Item                                       Value
=========================================  ===================================
Flops per entry                            65 (64-bit record and a valid bit)
Cells per entry                            553 in the synthesised netlist (79
                                           flops with a hold and a shift
                                           multiplexer each, 14-bit comparator)
Flop area per entry                        65 x 63.5 um2 (``sg13g2_sdfrbpq_1``)
                                           = 4,128 um2
Flop area at depth 16                      0.066 mm2
Cell change over the range 16 to 48        32 x 553 = 17,700 cells
=========================================  ===================================


3. Memories
===========

The eight SRAMs are the kit's single-port and dual-port macros, listed below
with their owners and contents.

================  ===============  =================================  ====================  =================  ================================
Instance          Unit             Kit macro                          Size (um)             Clock pins         Contents
================  ===============  =================================  ====================  =================  ================================
u_fifo_ram        host_if          RM_IHPSG13_2P_256x32_c2_bm_bist    702.83 x 136.97       A_CLK host_clk,    Host words, two per entry
                                                                                            B_CLK core_clk
u_aper_ram        expander         RM_IHPSG13_1P_256x32_c2_bm_bist    416.64 x 118.78       A_CLK core_clk     Transformed aperture vertices
u_bkt_ram0, 1     bucket_mgr       RM_IHPSG13_1P_512x64_c2_bm_bist    784.48 x 191.34       A_CLK core_clk     480 edge records and 32 list
                                                                                                               header words of one band
u_aet_ram0, 1     crossing_engine  RM_IHPSG13_1P_512x64_c2_bm_bist    784.48 x 191.34       A_CLK core_clk     Active edge records, read from
                                                                                                               one and written to the other
u_band_ram0, 1    span_filler      RM_IHPSG13_1P_1024x64_c2_bm_bist   784.48 x 336.46       A_CLK core_clk     One band, 8 lines of 128 words
================  ===============  =================================  ====================  =================  ================================

The macro inside each wrapper is named ``u_macro``. The wrappers hold every
BIST input inactive and tie ``A_DLY`` and ``B_DLY`` to 1. The bit mask is tied
to all ones except in the bucket banks, which use it to write the ``next``
field of a list's old tail and one half of a header word. Address and control
are registered, and read data appear one cycle after the access edge. Read
data are registered in the reading unit at once, with one exception. The
``next`` field of a bucket record may drive the bank address directly, so
that the engine walks a list at one record per cycle.

The macros cover 1.274 mm2 in total, made up as follows: 0.096 mm2 (FIFO),
0.049 mm2 (aperture table), 4 x 0.150 mm2 (bucket banks and active tables)
and 2 x 0.264 mm2 (band bitmaps).


4. Host contract and throughput
===============================

4.1 Host contract
-----------------

The host sends a FRAME command, then for each band a BAND marker followed by
the items whose edges start in that band, and ends the frame with EOF. Band
membership is decided on transformed coordinates, which the host computes
with the chip's own transform and edge setup, bit for bit. A flash or draw is
sent in every band where one of its edges starts, naming only the run of
edges that start there. A contour is sent as pieces, each a run of consecutive
edges that start in the band, so every contour edge crosses the host bus once.
Edges that started in earlier bands are already in the active edge table.
Aperture shapes are loaded by a command in the stream, so loads stay in order
with the flashes and draws that use them.

The host keeps two limits. A band holds at most 480 filed edges, and in the
merged stream of each line, active records at their advanced x included, no
record may be preceded by more than ``WINDOW_DEPTH`` records of larger key.
The chip flags each breach in a sticky status bit
and raises ``irq``, and it never stalls on one. Extra records are dropped, and
an out-of-order crossing is clamped to the last emitted position. The exact
rules are given in the Sitiawan-RIP Interface Specification, sections 7 and 8.

4.2 Line budget
---------------

The chip must deliver one scanline every 512 core cycles with 384 active
edges. The work of each stage for one line is given below.

=================  =================================================  ================================
Stage              Work per line                                      Cycles per line
=================  =================================================  ================================
Crossing engine    Reads 384 active and up to 96 new records, one     384 + 96 + 16 + 16 = 512
                   a cycle, drains the window (16) and spends 16
                   cycles of fixed overhead
Insertion window   Drains completely behind a sentinel at the end     ``WINDOW_DEPTH`` (16)
                   of every line, while the table port writes the
                   last records
Span filler        One crossing a cycle, then 128 words through a     max(384, 128) plus overhead
                   word writer behind a small FIFO
Output stage       128 reads of 64 bits, one every 4 cycles, 16       8,192 / 16 = 512
                   pixels a cycle
=================  =================================================  ================================

The crossing engine sets the line rate. Its 16 cycles of fixed overhead cover
the four header reads of the line and the read and write pipeline of the
tables. With depth D the engine takes 384 + new + D + 16 cycles a line at
most, so a line may hold up to 512 - 16 - D = 480 active and new records in
total at the full rate with D = 16. At 384 active edges this leaves 96 new
edges a line.

The window emits a record once it holds ``WINDOW_DEPTH`` records, and at the
end of every line it drains behind a sentinel key above every x. A short line,
the last line of a band whose successor is still loading and the last line of
a frame therefore complete without waiting for more input.

4.3 Band budget
---------------

A band lasts 8 x 512 = 4,096 core cycles at the full line rate. The budgets
per band are given below.

=================  =================================================  ================================
Stage              Work per band                                      Budget
=================  =================================================  ================================
Host bus           16-bit words at 100 MHz, two per FIFO entry        4,096 cycles shared with the
                                                                      expander, each command costing
                                                                      the larger of its host words
                                                                      and its expander cycles
Expander           One vertex a cycle, c + 5 cycles for a FLASH and   The same 4,096 cycles
                   at most c + 12 for a DRAW of c edges, slope
                   division for filed edges only
Bucket manager     About 4 bank accesses for each filed record        480 x 4 = 1,920 accesses
Bucket bank        480 records and 32 header words                    480 + 32 = 512 words
=================  =================================================  ================================

A band has 8 lines and 8 bins, so 64 lists. Two list headers fit in one
64-bit word, so the headers take 32 words at the top of the bank and leave
480 records. That is 60 filed edges a line on average, and any one line may
take up to the 96 new edges of the line budget. The host splits edges longer
than 512 lines. The slope keeps 12 fraction bits, so the drift over 512 lines
is at most 512 x 2^-12 = 1/8 pixel.

4.4 Output rate
---------------

The head takes 1.6 Gpixel/s on 16 lanes, each carrying 100 Mbit/s as a
50 MHz DDR signal. At 16 pixels a core cycle this sets the core clock at
1.6 G / 16 = 100 MHz, and an 8,192-pixel line at 512 cycles.


5. Clocks
=========

5.1 Clock sources
-----------------

The clocks are listed below. Their SDC names equal their port names.

==========  ==================================  ============================  ======================================
Clock       Source                              Period                        Reaches
==========  ==================================  ============================  ======================================
core_clk    pad ``core_clk``, middle of the     10 ns (func), 40 ns (shift)   All core logic and every SRAM clock
            south edge                                                        pin except FIFO port A
host_clk    pad ``host_clk``, west edge         10 ns, asynchronous           Capture registers, FIFO write pointer
                                                                              and port A, ``host_ready`` register
spi_sck     pad ``spi_sck``, north edge         40 ns, asynchronous           SPI shift logic and its register copy
head_clk    divide by 2 of core_clk on port     20 ns (func), 80 ns (shift)   The head
            ``head_clk``
==========  ==================================  ============================  ======================================

In test mode host_clk and spi_sck are replaced by core_clk through clock
multiplexers, so core_clk is the only clock inside the chip during scan.

5.2 Clock gating
----------------

``clk_rst`` makes five gated clocks from core_clk with ``sg13g2_slgcp_1``
integrated clock gates, listed below. The test enable of every gate is
``scan_en``.

============  =============================================
Gated clock   Units
============  =============================================
clk_front     ``cmd_parser``, ``xform``
clk_bucket    ``expander``, ``bucket_mgr``
clk_engine    ``crossing_engine``, ``sort_window``
clk_filler    ``span_filler``
clk_output    ``head_out`` (all but the divider)
============  =============================================

The core side of ``host_if`` and of ``spi_regs``, the synchronisers, the
status registers and the head_clk divider run on the ungated core_clk. Each
gated unit drives a ``clock_request`` output, which the gate samples while the
clock is low, so the request of cycle n decides whether the unit sees edge
n+1. The request must be 1 in every cycle after which a register or SRAM of
the unit changes or is accessed, and it is 0 only while the unit waits for
input that has not come or for a full downstream buffer. Reset and
``abort_clear`` force every request to 1 inside ``clk_rst``.

5.3 Clock tree
--------------

The tree starts at the ``core_clk`` pad at the middle of the south edge. Its
trunk runs north on Metal5 up the spine between the two macro columns. The
five root gates sit near the root so that an idle chip stops almost all of
its clock tree, not only the leaves. Every sink of core_clk, the SRAM clock
pins and the divider included, must lie within the caps given below,
measured from the pad pin at every corner.

===================================  ===============
Cap                                  Value
===================================  ===============
Insertion delay, pad to any sink     3.5 ns at most
Skew between any two sinks           0.6 ns at most
Hold buffer area                     under 8% of cell area
===================================  ===============

SRAM clock scheduling. The kit's SRAMs need 1.05 ns of data-input hold at the
slow corner, against 0.38 ns of scan-flop clock-to-output. Each SRAM clock pin
is therefore placed at the early side of the skew window, at most 0.3 ns
before the mean arrival at the registers of its unit. This gives the read data
more time and takes 0.3 ns of the hold. The rest is met by one
``sg13g2_dlygate4sd3_1`` (0.7 to 0.8 ns at the slow corner) on each driven
SRAM input, placed beside its launching register and outside the macro
channels. The SRAMs have 600 to 1,100 driven inputs in total, so these cells
take 2 to 3% of the cell area. A larger offset was rejected because 0.5 ns
early, with the unit's flops spread over 0.15 ns, already breaks the skew cap.

Divider branch. The head_clk divider is a single flop on the falling edge of
core_clk. The kit's input pad is 0.55 ns slower falling than rising at the
slow corner (0.13 to 0.37 ns rising, 0.68 to 0.94 ns falling) and 0.25 ns
slower at the fast corner. A divider on the common tree would arrive late by
that much and use up the skew cap alone. It therefore hangs on its own shorter
branch, which offsets the pad's fall delay, and the SDC gives core_clk its
input transition so that the difference is timed. The divider sits beside the
``head_clk`` pad, and each of the 17 lane registers (``head_data``,
``head_valid``) sits beside its own pad. The tree balances these 18 sinks
against each other. A ``clock_delay`` wrapper of ``STAGES`` delay cells
after the divider moves the head_clk edge about 1 ns later, because only setup
is tight on this interface (section 10).

host_clk and spi_sck. The host capture registers cluster at the ``host_clk``
pad, and the host_clk tree is kept to the pad, the test multiplexer and three
buffer levels (about 1.05 ns at the slow corner). spi_sck drives a small tree
near the north SPI pads.

5.4 Clock-domain crossings
--------------------------

Every crossing is listed below. Each one is bounded by ``set_max_delay`` of
at most 10 ns, with the hold check removed.

=========  =========  =========================================  =================================================
From       To         Signal                                     Scheme
=========  =========  =========================================  =================================================
host_clk   core_clk   FIFO write pointer                         Gray code, ``sync_2ff``
core_clk   host_clk   FIFO read pointer                          Gray code, ``sync_2ff``
core_clk   host_clk   Flush request, core ready level            Levels through ``sync_2ff``, flush acknowledged
                                                                 back through ``sync_2ff``
spi_sck    core_clk   Register write                             Toggle through ``sync_2ff``, data held stable
core_clk   spi_sck    Register read                              Request toggle at the last address bit, value
                                                                 copied to a holding register in core_clk, one
                                                                 dummy byte before the data
core_clk   spi_sck    Arming level of the SPI side               ``sync_2ff``, taken once by each transaction at
                                                                 edge 2
pad        core_clk   ``head_line_start``, ``abort``, release    ``sync_2ff``
                      of ``rst_n``
pad        host_clk   Release of ``rst_n``                       ``sync_2ff``
=========  =========  =========================================  =================================================

``host_ready`` is the AND of a host_clk register and a core_clk register. It
is an asynchronous level that the host synchronises, and it is constrained as
an output with a bound, not against a clock.


6. Resets and modes
===================

6.1 Resets
----------

The reset inputs are listed below. Their outcomes, alone and with a clock
stopped, are given in the Sitiawan-RIP Interface Specification, section 12.

==============  ============  ====================================  ====================================  ============================
Input           Level         Clears                                Release                               Minimum length
==============  ============  ====================================  ====================================  ============================
``rst_n``       active low    Every register of every domain,       ``sync_2ff`` into core_clk and        50 ns
                              asynchronously                        host_clk, direct in spi_sck
``abort``       active high   Raster pipeline and FIFO, through     Ends when the flush is acknowledged   30 ns and 3 core_clk periods
                              ``abort_clear`` and a flush           and ``abort`` is low
``spi_cs_n``    active high   SPI bit counter and arming            Asynchronous                          40 ns
                              synchroniser
==============  ============  ====================================  ====================================  ============================

``rst_n`` dominates ``abort``. After an abort the core asks host_clk for a
flush, which clears both FIFO pointers, the capture register and the pack
register together and is acknowledged back. ``host_ready`` stays low from
``rst_n`` or ``abort`` until both FIFO sides are out of reset and the flush
is acknowledged, so no word is accepted while the logic behind the FIFO is in
reset. The host restarts with a FRAME command. The settings, status bits and
counters survive an abort.

6.2 Modes
---------

The chip has two timing modes, set by two static pads as given below.

=======  =============  ===========  ===========  ================================================
Mode     ``test_mode``  ``scan_en``  core_clk     Notes
=======  =============  ===========  ===========  ================================================
func     0              0            100 MHz      Normal operation
shift    1              1            25 MHz       Four scan chains from ``host_data[3:0]`` to
                                                  ``head_data[3:0]``
=======  =============  ===========  ===========  ================================================

In test mode host_clk and spi_sck are replaced by core_clk, the reset
synchronisers are bypassed and ``rst_n`` drives the resets directly. Each
scan output leaves through a kit multiplexer (``u_scan_out_mux_0`` to
``u_scan_out_mux_3``) in front of its ``head_data`` pad, selected by
``scan_en``. No chain ends on the first stage of a synchroniser.


7. Pads
=======

The ring has 72 pads: 48 signal pads and 6 each of VDD, VSS, VDDIO and VSSIO,
spread over all four edges. The order on each edge is given below, west and
east from south to north, north and south from west to east. It follows the
package of the previous board.

=========  ======  ==================================================================================
Edge       Pads    Order
=========  ======  ==================================================================================
West       23      VSS, host_ready, host_data[15:8], VDDIO, host_valid, host_clk, VSSIO,
                   host_data[7:0], VDD
North      17      VDDIO, test_mode, scan_en, VSS, rst_n, abort, VDD, VSSIO, irq, VDDIO, VDD,
                   spi_sck, spi_cs_n, VSS, spi_mosi, spi_miso, VSSIO
East       23      VSS, head_data[15:8], VDDIO, head_valid, head_clk, head_line_start, VSSIO,
                   head_data[7:0], VDD
South      9       VDDIO, VSSIO, VDD, VSS, core_clk, VSS, VDD, VSSIO, VDDIO
=========  ======  ==================================================================================

Buses are listed from their high bit, so ``host_data[15]`` is the second pad
from the south on the west edge. The pad cells are given below.

=======================  =====================================================  ======
Kit cell                 Pads                                                   Count
=======================  =====================================================  ======
``sg13g2_IOPadIn``       Every input                                            27
``sg13g2_IOPadOut30mA``  ``head_data``, ``head_valid``, ``head_clk``            18
``sg13g2_IOPadOut16mA``  ``host_ready``, ``irq``, ``spi_miso``                  3
``sg13g2_IOPadVdd``      VDD (1.2 V core)                                       6
``sg13g2_IOPadVss``      VSS                                                    6
``sg13g2_IOPadIOVdd``    VDDIO (3.3 V I/O)                                      6
``sg13g2_IOPadIOVss``    VSSIO                                                  6
``sg13g2_Corner``        Corners                                                4
=======================  =====================================================  ======

The head pads use the 30 mA driver for the 8 pF board load at 100 Mbit/s.
Pads on each edge are spread evenly between the corner cells, with I/O filler
cells in the gaps and between abutting supply pads.


8. Floorplan
============

8.1 Die and core
----------------

The core size is set by area and the die by the core, as derived below. The
cell area is that of the frozen RTL after scan replacement, at the floorplan.

=====================================================  ================================
Item                                                   Value
=====================================================  ================================
SRAM macros                                            1.274 mm2
Standard cells with scan flops (run 006)               0.702 mm2
Starting utilization (cells and macros over core)      52%
Core area                                              (1.274 + 0.702) / 0.52 = 3.80 mm2
Core                                                   4,063 sites by 516 rows,
                                                       1,950.24 x 1,950.48 um (3.804 mm2)
Ring depth per side                                    35 gap + 180 pad + 70 bond pad
                                                       + 70 seal ring = 355 um
Die side                                               1,950 + 2 x 355 = 2,660 um
                                                       (7.076 mm2)
Core origin                                            (354.72, 355.32) um
Pad row between the corners                            2,660 - 2 x (140 + 180) = 2,020 um
=====================================================  ================================

The longest pad row needs 23 x 80 = 1,840 um of pads, less than the 2,020 um
between the corners, so the die is set by the core. The window's flops take
0.066 mm2 of the cell area at depth 16. The outline is fixed at RTL freeze.

The pads of an edge are spread by equal gaps, rounded down to whole
micrometres, with the rest split between the two ends, as given below.

=========  ======  ========  ==========
Edge       Pads    Gap (um)  Ends (um)
=========  ======  ========  ==========
West       23      7         13
North      17      36        42
East       23      7         13
South      9       130       130
=========  ======  ========  ==========

8.2 Macro placement
-------------------

Every SRAM has all its signal pins on its bottom edge, on Metal2. The macros
are placed in two columns flush with the west and east edges of the core,
with their pins toward the logic that they serve, and are oriented R0 (pins
south) or MX (pins north) only. The facing pairs are the two bucket banks,
the two active tables and the two band bitmaps. The FIFO faces south, toward
the host capture and the command parser that write and read it, and the
aperture table faces south into the expander. Their places are given below in
core coordinates (lower-left corner of the macro, um).

=======================  ===============  ========  ========  ===========
Macro                    Instance         x         y         Orientation
=======================  ===============  ========  ========  ===========
Bucket bank 1            u_bkt_ram1       0         1759.1    R0
Bucket bank 0            u_bkt_ram0       0         1377.3    MX
Aperture table           u_aper_ram       0         1218.5    R0
FIFO                     u_fifo_ram       0         882.0     R0
Active table 1           u_aet_ram1       1165.0    1759.1    R0
Active table 0           u_aet_ram0       1165.0    1227.4    MX
Band bitmap 1            u_band_ram1      1165.0    486.5     R0
Band bitmap 0            u_band_ram0      1165.0    0         MX
=======================  ===============  ========  ========  ===========

The top macros end at y = 1950.44 and the east column at x = 1949.86 (the
macros are placed at x = 1165.38 on their pin grid), inside the core. The
40 um that the larger core adds across goes to the spine, where the crossing
engine spills over from its channel. The 40 um that it adds in height goes to
the two northern facing channels. The bucket banks move 40 um apart, so that
the read pins of bucket bank 0 (y = 1568.6) sit at the height of the
active-table channel (1418.7 to 1759.1), which the crossing engine fills. The
western column below bucket bank 0 keeps its places. The arrangement is
sketched below (not to scale).

::

              north: test, reset, abort, irq, SPI
     +-------------------------------------------------------+
     | BKT1 R0             |         | AET1 R0               |
     |   bucket manager    | engine  |   crossing engine     |
     | BKT0 MX             | to      |   and window          |
     | APER R0             | bucket  | AET0 MX               |
     |   expander          | path    |                       |
   W | FIFO R0             |         |   span filler         | E
     |   host capture,     |         |                       |
     |   parser,           |         | BAND1 R0              |
     |   transform         |         |   word writer, output |
     |                     | clock   | BAND0 MX              |
     |                     | root    |                       |
     +-------------------------------------------------------+
              south: core_clk at the middle

8.3 Channels and unit placement
-------------------------------

The channels follow the data flow. Their sizes and contents are given below.

=====================================  =================  ============  ==========================================
Channel                                Extent (um)        Pins facing   Contents
=====================================  =================  ============  ==========================================
Bucket pair, west                      784 x 190          both          Bucket manager
Aperture table to FIFO, west           417 x 200          one           Expander
Below the FIFO, west                   785 x 882          one           Parser and transform, host capture at
                                                                        the ``host_clk`` pad, FIFO ports
Spine                                  381 x 1,950        none          Engine-to-bucket path in the north,
                                                                        clock root and trunk in the south
Active table pair, east                784 x 340          both          Crossing engine and window, spilling
                                                                        into the spine beside it
Active table 0 to band bitmap 1, east  784 x 404          none          Span filler
Band pair, east                        784 x 150          both          Word writer and output stage
=====================================  =================  ============  ==========================================

The host capture registers sit at the ``host_clk`` pad and feed the FIFO at
the middle of the west side. The engine reaches the bucket banks across the
north of the spine, and the bank read data are registered beside the banks.
Each head lane register sits beside its own pad on the east edge, and the
divider sits beside the ``head_clk`` pad. The 340 um channel of the active
tables was chosen because the window, engine and filler take 0.26 to
0.31 mm2, which would fill a single spine to 52 to 62% before the clock tree
and repair.

8.4 Keep-outs
-------------

The placement blockages are given below.

==============================================  ===================================================
Area                                            Blockage
==============================================  ===================================================
10 um halo around every SRAM                    Hard, for pin access and the macro power grid
40 um gap, aperture table to bucket bank 0      Hard, because no pins face it and the halos leave
                                                a 20 um sliver
The three facing macro channels                 Soft, 50% density, so that repair and hold buffers
                                                do not crowd the SRAM pins
==============================================  ===================================================

Signals route on Metal1 to Metal5. TopMetal1 and TopMetal2 carry only the
power grid and the pad straps.


9. Power grid
=============

The grid joins the 6 VDD and 6 VSS pads to the core through a ring and
straps. Its layers are given below.

=============  ==========  ===================================================
Layer          Direction   Use
=============  ==========  ===================================================
TopMetal2      horizontal  Core ring (north and south sides), straps, pad
                           straps from the west and east pads
TopMetal1      vertical    Core ring (west and east sides), straps, pad straps
                           from the north and south pads
Metal5         both        Grid over each SRAM, joined to its Metal4 ``VDD!``,
                           ``VDDARRAY!`` and ``VSS!`` pins
Metal1         horizontal  Standard-cell rails, joined to TopMetal1 by via
                           stacks
=============  ==========  ===================================================

Static IR drop must stay within 3% per rail, that is 36 mV on VDD and 36 mV
on VSS at 1.2 V. It is judged at the power of the workload run with the
supply pads as the only feed points. The strap width and pitch are set by
that run. TopMetal2 lines wider than 5 um keep 5 um apart wherever they run
side by side for more than 50 um (the kit's rule TM2.bR). This applies to the
ring and to pairs of straps as well. DC current density must stay within the
limits of the kit's LEF.


10. Timing budgets
==================

The budgets below come from the kit's slow Liberty (1.08 V, 125 C). Every
path also carries 0.3 ns of setup uncertainty and a 5% derate.

=======================  ====================================================  ============================================
Path                     Budget and derivation                                 Plan
=======================  ====================================================  ============================================
SRAM read, 1024x64       7.27 to 7.5 ns clock-to-output, about 7.7 ns          Read data registered beside the macro with
                         derated, against 10 - 0.3 = 9.7 ns                    no logic, SRAM clock early by up to 0.3 ns
SRAM read, 512x64        6.4 ns clock-to-output                                Registered at once
SRAM read, 256x32        5.1 to 5.3 ns clock-to-output                         Registered at once
SRAM data-input hold     1.05 ns at slow and 0.41 ns at fast, against          SRAM clock at most 0.3 ns early, then one
                         0.38 ns of scan-flop clock-to-output                  delay cell for each driven input
Head lanes               head_clk edge 5 ns after the launch, 4.0 ns output    A delay of about 1 ns after the divider
                         delay. 5.0 - 4.0 - 0.3 uncertainty - 0.2 pad rise     gives about 1.1 ns of setup, and hold
                         and fall mismatch (3.87 and 3.73 ns at 8 pF) -        keeps about 4 ns
                         0.4 derate leaves under 0.1 ns
Host inputs              4.5 ns max and 1.0 ns min input delay against         About 1.2 ns of delay cells on
                         host_clk at its pad. host_clk latency about 1.05 ns   ``host_data`` and ``host_valid`` meet hold,
                         at slow, so hold is tight at slow as well as fast     and setup keeps about 4.6 ns
SPI                      18 ns input and output delay at 40 ns, so 22 ns       ``spi_miso`` launched on the rising edge of
                         remain for each path on chip                          spi_sck
Clock                    Insertion 3.5 ns at most, skew 0.6 ns at most         Pad 0.13 to 0.37 ns rising and 0.68 to
                                                                               0.94 ns falling at slow, trunk on Metal5,
                                                                               gates near the root
=======================  ====================================================  ============================================

Three logic paths need watching at 100 MHz. These are the window insert (one
key broadcast to every entry, a compare and a shift), the winding update of
the span filler (one layer's counter, the nonzero test and the layer priority
in one cycle) and the multipliers of the transform, which are pipelined.


11. Power
=========

The chip is idle when the host has stopped sending and the head has stopped
issuing line starts. The pipeline then fills and waits, every unit drops its
clock request and the root gates stop the five gated clocks. Only the root of
the tree, the synchronisers, the FIFO pointers, the SPI logic, the status
registers and the head_clk divider stay clocked.

Idle standard-cell power must be at most 15% of the figure for the sustained
workload at the slow corner (1.08 V, 125 C), where the targets of the chip are
stated, and it is also reported at the typical corner. Both figures are taken
in the functional mode from the same activity, that of the workload run of the
testbench on the final netlist with extracted parasitics. The idle figure is
taken in the run's head stall: after four lines the head issues no more line
starts, back pressure stops the host in mid-frame with the pipeline full,
host_clk is stopped, and 4,000 core cycles are measured once the chip has
settled. The workload figure is taken after the stall, while the head takes
one line every 512 cycles to the end of the frame.


12. Sign-off figures
====================

The sign-off level is ``sitiawan_rip``, with the modes ``func`` and ``shift``
and the clocks of section 5. The testbench prints the figures given below.

==========================  ==============================================================  ===================================
Figure                      Definition                                                      Limit
==========================  ==============================================================  ===================================
``line_cycles``             Most core cycles that the crossing engine spent on one line,    512 at most in the workload run
                            leaving out cycles stalled by a full span filler input
``active_edges``            Peak number of active edges on one line                         384 at least in the workload run
``start_latency_cycles``    Most core cycles from a ``head_line_start`` edge at its pad     8 at most in every run
                            to the first pixel at the ``head_data`` pads
==========================  ==============================================================  ===================================

The workload run also fails on any underrun. Every output is loaded with
8 pF, the board load of the head lanes, and every input is driven by a
``sg13g2_buf_4``.

The figures that the sign-off command does not judge are measured by the
project's own scripts, listed below.

===========================================  ==============================================
Figure                                       Limit
===========================================  ==============================================
Utilization at the start of placement        52%
Clock insertion, every flop and SRAM pin     3.5 ns at most, at each corner
Clock skew over the same pins                0.6 ns at most, at each corner
Clock-path slew where the SDC limits it      The SDC's limit, at each corner and mode
Hold-buffer area                             under 8% of cell area
Idle standard-cell power                     15% of the workload figure at most
DC electromigration                          within the kit's LEF limits
TopMetal2 spacing (TM2.bR)                   5 um between wide parallel lines
Scan shift through every chain               passes
Four-state reset simulation                  no control output unknown after reset
===========================================  ==============================================


13. Release 1.1: FRAME_DONE by ECO
==================================

13.1 The change
---------------

Release 1.1 adds one functional change to release 1.0, which is signed off.
STATUS[4] FRAME_DONE is set when BUSY falls while no abort is being handled,
IRQ_ENABLE[4] enables it with a reset value of 0, ``irq`` covers STATUS[4:0],
and the ID reads 0x51A70002. The Sitiawan-RIP Interface Specification gives
the registers (sections 10.2 and 10.3), the differences that software written
for release 1.0 sees (section 10.4) and the concurrent requests (section 13).

The change sits in ``u_spi_regs``. It adds three registers: ``busy_q``, which
holds BUSY one cycle so that its fall is seen, ``sticky_q[4]`` and
``irq_enable_q[4]``. ``abort_clear`` becomes an input of the unit. The next
state of ``irq`` and of ``read_hold_q[0]``, ``read_hold_q[1]`` and
``read_hold_q[4]`` changes, and that of every other register stays.

13.2 How the change is made
---------------------------

The change is made on release 1.0's own routed database, as a block takes a
late change after sign-off, so that the placement, the clock tree and the
closure of release 1.0 are kept. Release 1.0's RTL, testbench, model,
constraints and flow scripts stayed as they were, and make rebuilt release
1.0's database from them. The RTL, testbench and model changes were patches in
``eco/`` that make applied to a copy under ``build/eco/src`` (commit 44ccb14).
Release 2.0 takes the patched sources as its own (section 14).

The ECO stage then works in the steps given below.

===  ==============================================================================
No.  Step
===  ==============================================================================
1    Synthesise the patched copy with release 1.0's synthesis settings
2    Find the registers whose next state differs from release 1.0's netlist, by
     simulating both cones of every register of ``u_spi_regs`` on random vectors
3    Copy the cones of the changed and new registers into release 1.0's final
     database, read back to register outputs, unit ports and synchroniser
     outputs, and remove the old cells that then drive nothing
4    Place the new cells at the mean of the cells that they connect, with every
     cell of release 1.0 locked, and legalise them into free sites
5    Hook each new register to a leaf of the ungated core_clk branch that clocks
     the unit's status registers (below)
6    Insert each new register in the scan chain of the nearest scan register,
     ahead of it
7    Reroute the touched nets incrementally and repair antennas
8    Extract, judge every mode at both corners, and repair only the change's
     cells where a margin or limit is missed
9    Place fillers, stream out and fill again, as release 1.0 does
===  ==============================================================================

The sign-off equivalence check proves the result against the patched
synthesis, so a change that the random vectors of step 2 miss fails there.

13.3 Clocking of the change
---------------------------

The new registers must be clocked whenever STATUS can be written. The output
stage's gate closes after a frame, so a new register on a gated leaf would
miss the write of 1 that clears FRAME_DONE. The ECO finds the clock net of the
status registers, walks up the ungated core_clk tree through its buffers and
takes the leaves below that branch, never a net behind a clock gate. A leaf may
take a new register only while it has fewer than 8 sinks (the Liberty fanout
limit) and only if its registers arrive 0.10 ns or more before the latest
core_clk sink at slow, because release 1.0's skew has 11 ps of margin there.
Each register then takes the nearest such leaf.

13.4 Sign-off of release 1.1
----------------------------

Release 1.1 has a sign-off configuration of its own with the chip's limits, a
``frozen`` table and targets for the change. The frozen table starts from
release 1.0's final database built in the same run and keeps ports, pins, pin
order, outline, placement and the clock tree, except for the three registers
added to the tree and the old cone cells removed from placement. The targets
bound the cells added (142, a quarter over the 114 cells of the synthesised
cones and registers), the cells removed (95, the size of release 1.0's cones of
the changed registers), the nets rerouted (426, three for each added cell)
and hold the cells of release 1.0 unmoved and unresized.

14. Release 2.0: a base for metal-only changes
==============================================

14.1 Sources and identity
-------------------------

Release 2.0 implements release 1.1's function afresh, on the same floorplan,
pads, grid, clock plan, constraints and budgets, with a population of spare
cells and a metal-programmable revision field, so that later fixes can be
made in the metal layers alone. Release 1.1's patched RTL, testbench and model
are the sources in ``rtl/``, ``tb/`` and ``model/``. Every later 2.x release
is one cumulative metal change on release 2.0's final database.

From release 2.0 on, the ID register holds three fields, given in the table
below. Release 2.0 reads 0x51A70200. The earlier IDs, 0x51A70001 and
0x51A70002, are whole release numbers and not these fields.

==========  =================  =======================================
Bits        Field              Release 2.0
==========  =================  =======================================
ID[31:16]   Part number        0x51A7
ID[15:8]    Base revision      0x02, set in the RTL
ID[7:0]     Metal revision     0x00, set by the revision straps
==========  =================  =======================================

14.2 Revision straps
--------------------

Each bit of the metal revision comes from its own pair of tie cells, one
``sg13g2_tiehi`` and one ``sg13g2_tielo``, in the module ``revision_straps``
(instance ``u_core/u_spi_regs/u_revision_straps``). The bit's net is joined to
one cell of the pair, and a metal-only change flips the bit by moving the net
to the other cell. The module is kept whole through synthesis, and the flow
marks its cells and nets dont_touch from the floorplan on, so that no constant
is folded into the read multiplexer and the tie repair leaves the pairs alone.
The spare stage places the eight pairs abutted in one row, in bit order, at
the centre of ``u_spi_regs``'s cells.

14.3 Spare cells
----------------

A spare module holds the 17 cells listed below and its own tie cells. The
delay cells and the diode are there because a metal-only change can add no
cell. A new path into an SRAM input needs 0.5 to 0.7 ns of hold delay at the
slow corner, which one spare gate (about 0.12 ns) does not give, and a long
new route may need a diode.

=================  ======  ==========================================
Cell               Count   Use
=================  ======  ==========================================
``inv_2``          2       Inversion, small repeater
``nand2_2``        2       Logic
``nor2_2``         2       Logic
``dlygate4sd3_1``  2       Hold delay on a new path
``and2_2``         1       Logic
``or2_2``          1       Logic
``xor2_1``         1       Logic
``mux2_2``         1       Select
``a21oi_2``        1       Logic
``o21ai_1``        1       Logic
``buf_4``          1       Repeater of a long new net
``antennanp``      1       Antenna diode of a long new net
``sdfrbpq_1``      1       Register
``tielo``          4       Ties of the gate and flop inputs
``tiehi``          1       Tie of the flop's reset
=================  ======  ==========================================

Every gate input, the diode and the flop's D, SCD and SCE are tied low, and
the flop's RESET_B high, each tie cell driving at most eight pins (the
Liberty fanout limit). The outputs are left open. The gates and ties are
dont_touch. The flop is not, because the tree builder stops on a dont_touch
flop. The flop stays out of the scan chains.

The core is divided into 10 by 10 bins of 195 um. A bin receives one module
when the area of its standard cells is at least 10% of its free area (the
bin less the macros and their 10 um halos). The stage reads both from the
placed database after scan stitching, places the module's cells at the
centroid of the bin's cells and legalises them with the rest. The plan
expected about 70 modules, about 1,600 cells with their ties and a module
within about 150 um of every logic cell.

On this floorplan the fill rule alone gives 68 modules and leaves the sparse
logic along the SRAM pin rows up to 487 um from a module, because those bins
are mostly empty channel. A bin below the fill therefore also receives a
module while one of its logic cells lies more than 150 um from every module,
provided it holds cells of a unit with a core_clk net for the flop (section
14.4). The farthest such cell is served first. The stage then gives the
figures below.

===============================  ============  ==================================
Figure                           Plan          Spares stage (run 020)
===============================  ============  ==================================
Modules                          about 70      75 (67 by fill, 8 for reach)
Cells with their ties            about 1,600   1,650
Largest distance to a module     about 150 um  382 um (382 um on the final
                                               database)
===============================  ============  ==================================

The largest distance is held by ``u_host_if`` logic in the core's
south-west bin, beside the west pads, whose registers are on host_clk or on
the ungated core_clk net. Such a bin may not take a spare flop of its own
(section 14.4), so it has no module, and the nearest module is 382 um away.
The revision straps are left out of the bin figures, since the stage moves
them beside the SPI registers.
A change there routes its nets that far or uses the host side's own
registers.

A later change finds the spares by name, in the netlist or the database.
Module ``spare_CC_RR`` serves bin column CC and row RR, counted from the
core's lower left corner, and its cells are named ``spare_CC_RR_KIND_N``
(``spare_04_04_nand2_2_1``, for example). The stage's report
``build/flow/spares/spares.tsv`` gives each module's bin, centroid, unit and
clock net, and a query such as ``get_cells spare_*_sdfrbpq_1_*`` lists the
spare flops.

14.4 Clocking of the spare flops
--------------------------------

Before the clock tree is built, each spare flop's clock pin is connected to
the clock net of the unit that fills its bin, that is, the unit with the most
cell area in the bin among those with core_clk registers. The net is found
from the clock pins of the unit's registers, behind the unit's root gate, so
the flop idles with its unit and a register added to a gated unit holds while
the unit's gate is closed. Only the bins of ``u_spi_regs`` and ``u_clk_rst``
use the ungated core_clk net. The host_clk and spi_sck domains have no spare
flop of their own. The spare flops stand alone, up to 200 um from the other
registers of their unit, and the tree builder hung them 0.1 to 0.2 ns behind
their branch on long wires, so the tree stage holds them off the builder and
hangs each back on its unit's tree with a branch buffer of its own, at the
tree's mean arrival. They are core_clk sinks like any register and count in
its skew, insertion and idle power (in run 020 they arrived from 2.595 to
3.068 ns at slow, inside the span of the registers, 2.568 to 3.090 ns).

14.5 What a metal-only change may do
------------------------------------

A metal-only change connects spare gates, spare flops and revision straps,
and reroutes nets on Metal1 to Metal5. It keeps every cell, fill cell and
position of the base, which the sign-off's ``frozen`` table checks with
``base_layers``, and it has its own sign-off configuration with the chip's
limits. A new register in a gated unit uses a spare flop of one of that unit's
bins.

