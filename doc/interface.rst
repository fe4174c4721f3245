=====================================
Sitiawan-RIP Interface Specification
=====================================

1. Ports
========

Sitiawan-RIP is seen through 48 signal pads. The host writes primitives on a
16-bit source-synchronous bus, a controller sets the transform and reads the
status over SPI, and the exposure head receives pixels on 16 DDR lanes with a
forwarded clock. All signal pads are 3.3 V CMOS. Every port is listed below.
While ``rst_n`` is low the outputs hold the values in the column "In reset".

=====================  ====  =====  ===================  ==========  ==================================================
Port                   Dir   Width  Timing               In reset    Function
=====================  ====  =====  ===================  ==========  ==================================================
``core_clk``           in    1      clock                            Core clock, 100 MHz
``rst_n``              in    1      asynchronous                     Chip reset, active low
``abort``              in    1      asynchronous                     Clears the raster pipeline and the FIFO, active
                                                                     high
``test_mode``          in    1      static                           1 in scan modes
``scan_en``            in    1      static                           1 while scan shifting
``host_clk``           in    1      clock                            Host bus clock, 100 MHz, asynchronous to
                                                                     core_clk
``host_data``          in    16     host_clk rising                  Host words. Scan inputs on [3:0]
``host_valid``         in    1      host_clk rising                  Word valid
``host_ready``         out   1      asynchronous level   0           The FIFO can take words
``spi_sck``            in    1      clock                            SPI clock, 25 MHz at most
``spi_cs_n``           in    1      spi_sck rising                   SPI chip select, active low
``spi_mosi``           in    1      spi_sck rising                   SPI data in
``spi_miso``           out   1      spi_sck rising       0           SPI data out
``irq``                out   1      core_clk level       0           Interrupt, active high
``head_clk``           out   1      forwarded clock      0           core_clk divided by 2
``head_data``          out   16     head_clk both edges  0           Pixels. Scan outputs on [3:0]
``head_valid``         out   1      head_clk both edges  0           Line data valid
``head_line_start``    in    1      asynchronous                     Start of a scanline, on its rising edge
=====================  ====  =====  ===================  ==========  ==================================================

The timing at the pads in the functional mode is given below. Delays are
measured at the pads against the named clock edge at its own pad, with 8 pF on
every output.

=========================================  =========================================================
Signal                                     Requirement
=========================================  =========================================================
``core_clk``                               Period 10 ns at least
``host_clk``                               Period 10 ns at least
``host_data``, ``host_valid``              Change between 1.0 ns and 4.5 ns after a rising edge of
                                           ``host_clk``
``head_data``, ``head_valid``              Valid 4.0 ns before each edge of ``head_clk`` and held
                                           until that edge at least
``spi_sck``                                Period 40 ns at least
``spi_mosi``                               Changes between 0 ns and 18 ns after a rising edge of
                                           ``spi_sck``
``spi_cs_n``                               Falls and rises as section 10.1 gives
``spi_miso``                               Valid 18 ns before the next rising edge of ``spi_sck``,
                                           held until that edge at least
``head_line_start``                        High and low for 20 ns and for two core_clk periods
                                           each, at least
``rst_n``                                  Low for 50 ns at least
``abort``                                  High for 30 ns and for three core_clk periods at
                                           least, with core_clk running
=========================================  =========================================================

In the ``shift`` mode (``test_mode`` = 1, ``scan_en`` = 1) core_clk runs at
25 MHz, host_clk and spi_sck are not used, and the four scan chains run from
``host_data[3:0]`` to ``head_data[3:0]``. Scan inputs change at most 10 ns
after a rising edge of core_clk, and scan outputs are valid 10 ns before the
next one. ``test_mode`` and ``scan_en`` are 0 in the functional mode and never
change while the chip is in use.


2. Host bus and FIFO
====================

2.1 Word transfer
-----------------

``host_data`` is sampled on every rising edge of ``host_clk`` at which
``host_valid`` is 1. Words are packed in pairs into 32-bit FIFO entries. The
first word of a pair becomes bits [15:0] and the second bits [31:16], and the
entry is written when the second word arrives. A single word waits in the pack
register until its partner arrives, so the host sends an even number of words
before it stops. Every command is a whole number of entries, so this holds
when the host sends only whole commands. The FIFO holds 256 entries and the
core reads them in order.

2.2 Ready and stop latency
--------------------------

``host_ready`` is 1 when all of the following hold:

* the FIFO holds at most 192 entries as the write side sees it (64 or more
  free),
* the host side and the core side are both out of reset,
* no abort or flush is in progress.

The write side counts entries against a read pointer that reaches it through a
synchroniser, so its count is never below the true fill level. ``host_ready``
is the AND of a host_clk register and a core_clk register. It falls within one
core_clk cycle of an abort being seen or of a core reset, even with host_clk
stopped, and it falls at once when ``rst_n`` goes low.

The host synchronises ``host_ready``. After it falls, the host may send at
most 32 more words, and none later than 32 host_clk cycles after the fall.
These words are accepted when the fall came from the fill level and discarded
when it came from an abort. Further words while ``host_ready`` is low are a
host error, and they are dropped when the FIFO is full. Words are never taken
while the host side is in reset, while the core side is in reset as the host
side sees it, or during a flush.

2.3 Flush
---------

An abort flushes the FIFO in the following order:

#. The core raises its flush request as soon as it sees ``abort``, and its
   ready register falls, so ``host_ready`` falls.
#. The host side sees the request through a synchroniser. It clears the write
   pointer, the capture register and the pack register, and discards every
   word for the next 32 host_clk cycles.
#. The host side raises its acknowledge. The core sees it, clears its read
   pointer and drops the request.
#. The host side sees the request low and drops the acknowledge.
#. The core sees the acknowledge low. When ``abort`` is also low, the core
   leaves the abort state and ``host_ready`` rises.

With both clocks running, ``host_ready`` rises no later than 48 host_clk
cycles plus 16 core_clk cycles after ``abort`` rises, or 5 core_clk cycles
after ``abort`` falls, whichever is later. The first word after the flush
must be the first half of a FRAME command.


3. Commands
===========

3.1 Command set
---------------

The host stream is a sequence of 32-bit entries. Bits [31:28] of the first
entry of a command hold its opcode. The commands are listed below.

======  ===========  ===========  ==========================================================
Opcode  Command      Entries      Function
======  ===========  ===========  ==========================================================
0x0     NOP          1            None (padding)
0x1     FRAME        1            Starts a frame, takes the pending settings, next band is 0
0x2     BAND         1            Closes the open band, if any, and opens the next one
0x3     EOF          1            Closes the open band and ends the frame
0x4     APERTURE     1 + m        Loads m aperture vertices
0x5     CONTOUR      1 + 2(n+1)   One contour piece of n edges
0x6     FLASH        3            Flashes a run of aperture edges at one point
0x7     DRAW         6            Draws a run of capsule edges from point A to point B
0x8-F   reserved     1            Ignored like NOP
======  ===========  ===========  ==========================================================

Band k of a frame is opened by the (k+1)-th BAND after FRAME and covers lines
8k to 8k+7. CONTOUR, FLASH and DRAW between a BAND and the next BAND or EOF
belong to that band. They are ignored when no band is open. BAND and EOF
outside a frame are ignored. A FRAME that arrives while a band is open closes
that band as EOF would, and then starts the new frame. APERTURE is carried out
wherever it appears, using the active matrix (section 4.2).

3.2 Entry formats
-----------------

The first entry of each command is laid out as given below. Bits not listed
are ignored and should be sent as 0.

=============  ==========  ============================================================
Command        Bits        Field
=============  ==========  ============================================================
all            [31:28]     Opcode
APERTURE       [15:8]      m, vertex count (0 = none)
               [7:0]       base, first table address
CONTOUR        [27:26]     layer
               [9:0]       n, edge count (0 = none)
FLASH          [27:26]     layer
               [25:18]     base, first table address of the aperture
               [17:12]     s, aperture size (vertices)
               [11:6]      first, first edge index
               [5:0]       count, number of edges
DRAW           [27:26]     layer
               [25:18]     base
               [17:12]     s
               [11:6]      lo, vertex index of one side of the capsule
               [5:0]       hi, vertex index of the other side
=============  ==========  ============================================================

The entries that follow the first are given below.

=============  =============================================================================
Command        Following entries
=============  =============================================================================
APERTURE       m vertex entries
CONTOUR        n+1 points Q0 to Qn
FLASH          1 point P
DRAW           Entry 1 with first in [15:8] and count in [7:0], then points A and B
=============  =============================================================================

A point takes two entries, x first. The point and vertex entries are laid out
as given below.

=============  ==========  ============================================================
Entry          Bits        Field
=============  ==========  ============================================================
Point x        [23:0]      x, signed, 1/16 pixel ([31:24] ignored)
Point y        [23:0]      y, signed, 1/16 pixel ([31:24] ignored)
Vertex         [31:16]     vy, signed, 1/16 pixel, relative to the shape's centre
               [15:0]      vx, signed, 1/16 pixel, relative to the shape's centre
=============  ==========  ============================================================

3.3 Apertures
-------------

APERTURE transforms vertices i = 0 to m-1 by the active matrix without the
offset (section 4.2) and writes them to table addresses (base + i) mod 256.
An aperture of size s (3 to 63) occupies addresses base to base+s-1, mod 256,
as polygon vertices v0 to v(s-1), and its edge j runs from v(j) to
v((j+1) mod s). A FLASH or DRAW with s below 3 produces no edges. The host
reloads the apertures after every FRAME that changes the matrix.

3.4 Edges of each primitive
---------------------------

A FLASH at point P produces edges j = first to first+count-1, each index taken
mod s. Edge j runs from v(j) + P to v((j+1) mod s) + P.

A DRAW from A to B uses the edge index space t = 0 to 2s+3 given below.
It produces edges t = first to first+count-1 without wrap, and indexes above
2s+3 produce nothing.

==================  =====================================
Index t             Edge
==================  =====================================
0 to s-1            Polygon edge t placed at A
s to 2s-1           Polygon edge t-s placed at B
2s                  A + v(lo) to B + v(lo)
2s+1                B + v(lo) to B + v(hi)
2s+2                B + v(hi) to A + v(hi)
2s+3                A + v(hi) to A + v(lo)
==================  =====================================

The host picks lo and hi as the aperture's two extreme vertices across the
direction of travel, with the bridge wound the same way as the polygon, so
that nonzero winding gives the union of the two end shapes and the bridge.

A CONTOUR piece produces edges Q(i) to Q(i+1) for i = 0 to n-1.

The sum of a vertex and a point is taken mod 2^24, with the vertex
sign-extended. Edges are filed in the order produced: contour order, then
index order for flashes and draws.


4. Coordinates and transform
============================

4.1 Coordinates
---------------

Coordinates are signed 24-bit integers in units of 1/16 pixel. Pixel column j
spans x = 16j to 16j+15 and its centre is at 16j+8. Line y spans y = 16y to
16y+15 and its centre is at 16y+8. Line 0 is the first line of the frame and
is sent first. After the transform every x must lie within -8,192 to 8,191
pixels (-131,072 to 131,071 units) and every y within 0 to 2^19 - 1 lines.
Outside these ranges the raster is undefined and no flag is set.

4.2 Transform
-------------

The settings are the matrix a, b, c, d (18-bit signed, 16 fraction bits, so
0x10000 is 1.0) and the offset tx, ty (24-bit signed, 1/16 pixel). A point
(x, y) of a CONTOUR, FLASH or DRAW is transformed as follows::

    x' = ((a*x + b*y + 2^15) >>> 16) + tx    (mod 2^24)
    y' = ((c*x + d*y + 2^15) >>> 16) + ty    (mod 2^24)

An aperture vertex (vx, vy) is transformed without the offset::

    vx' = (a*vx + b*vy + 2^15) >>> 16        (mod 2^16)
    vy' = (c*vx + d*vy + 2^15) >>> 16        (mod 2^16)

Products and sums are exact. ``>>>`` is an arithmetic shift, which rounds
towards minus infinity, so the result is rounded to nearest with ties upward.
The active settings are taken from the pending registers when a FRAME command
passes the transform, and they apply to every point and every APERTURE until
the next FRAME. The layer polarity is taken at the same moment and travels
with each band of the frame. The reset values give the identity (a = d = 1.0,
b = c = 0, tx = ty = 0) and all layers dark.


5. Edge setup
=============

The expander turns each transformed edge from (xa, ya) to (xb, yb) into one
edge record as follows. All values are integers.

#. If ya = yb there is no edge. If ya < yb, dir = 1 (+1), the top is
   (xt, yt) = (xa, ya) and the bottom is (xe, ye) = (xb, yb). Otherwise
   dir = 0 (-1), the top is (xb, yb) and the bottom is (xa, ya).
#. first = (yt + 7) >>> 4, end = (ye + 7) >>> 4 and lines = end - first. The
   edge covers lines first to end-1. If lines <= 0 there is no edge.
#. The edge is filed only if first lies in the open band k
   (8k <= first <= 8k+7). Otherwise it is dropped without a flag. lines is
   clamped to 512.
#. dx = xe - xt and dy = ye - yt, which is positive.
   slope = sign(dx) * floor(abs(dx) * 4096 / dy), saturated to
   abs(slope) <= 2^24 - 1. The slope is in 1/4096 pixel per line.
#. f = 16*first + 8 - yt, which lies in 0 to 15.
   xs = xt * 256 + ((slope * f) >>> 4), in 1/4096 pixel.
#. The bucket x is (xs + 128) >>> 8, in 1/16 pixel, kept as 18 bits signed.
#. The record enters the active table with x = bucket x * 256, in 1/4096
   pixel.
#. The bin is clamp(key(x) >> 10, 0, 7), with key() of section 7.1.

A line is thus covered by an edge when its centre lies at or below the top and
above the bottom. An edge longer than 512 lines is cut short, so the host
splits such edges.


6. Edge records
===============

6.1 Record formats
------------------

Both tables hold 64-bit records. The bucket record is given below.

=========  =======  ===========================================================
Bits       Field    Content
=========  =======  ===========================================================
[63:55]    next     Address of the next record in the list
[54:53]    layer    Layer 0 to 3
[52]       dir      1 = +1, 0 = -1
[51:43]    lines-1  Lines covered less one (0 to 511)
[42:18]    slope    25 bits signed, 1/4096 pixel per line
[17:0]     x        18 bits signed, 1/16 pixel, at the centre of the first line
=========  =======  ===========================================================

The active table record is given below.

=========  =======  ===========================================================
Bits       Field    Content
=========  =======  ===========================================================
[63:62]    layer    Layer 0 to 3
[61]       dir      1 = +1, 0 = -1
[60:52]    lines-1  Lines still to cover less one
[51:27]    slope    25 bits signed, 1/4096 pixel per line
[26:0]     x        27 bits signed, 1/4096 pixel, at the centre of the current
                    line
=========  =======  ===========================================================

6.2 Bucket banks
----------------

Bands are filed into the two bucket banks in turn, starting with bank 0 after
a reset or an abort. A bank is laid out as given below.

============================  ================================================================
Address                       Content
============================  ================================================================
0 to 479                      Records, in filing order
480 + 4*line + (bin >> 1)     List headers for line 0 to 7 of the band. Even bins in [31:0],
                              odd bins in [63:32]
============================  ================================================================

Each header half holds a nonempty flag in [18], the head address in [17:9]
and the tail address in [8:0]. The 32 header words are cleared when a band is
opened in the bank. Record r is appended to list L by writing the record with
next = 0. If L is empty its header becomes nonempty with head and tail r.
Otherwise the ``next`` field of the old tail is set to r by a masked write,
and the tail becomes r. A list ends at its tail, so the ``next`` field of the
tail is never followed.

A band takes at most 480 filed edges. Further records of the band are dropped,
status bit BANK_FULL is set, and filing continues up to the next BAND or EOF
without a stall.


7. Crossing order
=================

7.1 Merge and window
--------------------

For each band the crossing engine processes lines y = 8k + i, i = 0 to 7. The
active set is empty at the first band of a frame and is emptied after its last
band. Two streams feed each line:

* stream A, the active table records of line y in table order, with x already
  advanced to line y,
* stream N, the new records of line y, bins 0 to 7 in order, each bin's list
  in filing order.

The sort key of a record is::

    key(x) = clamp((x + 2047) >>> 12, 0, 8192)     (14 bits)

with x in 1/4096 pixel, so key(x) = ceil(x/4096 - 0.5). Pixel j lies right of
or on the crossing when j >= key, that is, when its centre is at or right of
x. The sentinel key is 16383.

The two streams are merged by taking the head of A if A is not empty and
either N is empty or key(A head) <= key(N head), and the head of N otherwise.

The merged records pass through a window of D = ``WINDOW_DEPTH`` records,
which is 16 in this design (the parameter allows 16 to 48). The window is kept
sorted by key and is stable, so a record goes after held records of equal key.
When a record arrives and the window holds D records, the window emits the
smallest of the D+1, which is the arriving record if its key is below every
held key, and keeps the rest. On equal keys the held record goes first. When
both streams are empty the window drains completely in key order.

7.2 Emission and clamp
----------------------

Let L be the last key emitted on the line, 0 at the start of each line. If an
emitted record's key is below L, its crossing is emitted at L and status bit
ORDER is set. Otherwise the crossing is emitted at its key and L takes that
key. Each crossing (position, dir, layer) goes to the span filler. The record
is then advanced (x = x + slope, lines-1 = lines-1 - 1) and written to the
other active table in emission order, unless its lines-1 was 0, in which case
it is retired. x wraps mod 2^27.

The host keeps this order rule. In the merged stream of each line (section
7.1), active records at their advanced x included, no record may be preceded
by more than D records of larger key, so edges that cross between lines
count. A line that keeps it is rastered without a clamp. When a clamp occurs
the table keeps the window's order, which heals over the following lines.

7.3 Limits of the host contract
-------------------------------

The host keeps the limits listed below. The last column gives what the chip
does when a limit is broken.

===============================================  ==========================  ===========================================
Limit                                            Value                       Breach
===============================================  ==========================  ===========================================
Filed edges in one band                          480                         Extra records dropped, BANK_FULL set
Larger keys ahead of a record on a line          D (section 7.2)             Crossing clamped, ORDER set
Records in the active table                      512                         Extra records dropped, no flag
Lines covered by one edge                        512                         Edge cut short, no flag
Transformed coordinates                          section 4.1                 Raster undefined, no flag
Words after ``host_ready`` falls                 32                          Dropped when the FIFO is full
===============================================  ==========================  ===========================================

The rate limits that keep up with a head running at one line every 512 core
cycles are listed below. Breaking them is no error, but the head then sees
underruns.

===============================================  ===========================================
Work                                             Limit
===============================================  ===========================================
Active and new records on one line               512 - 16 - D (480 at D = 16)
New records on a line with 384 active            96 at D = 16
Front-end cost of one band                       4,096 cycles
===============================================  ===========================================

The FIFO, parser, transform and expander take commands in order, so the host
bus and the expander share one budget. The cost of a command is the larger of
its host words and its expander cycles, and the sum over a band's commands is
at most 4,096. The expander cycles of each command are given below.

===============================================  ===========================================
Command                                          Expander cycles
===============================================  ===========================================
FLASH of c edges                                 c + 5, plus 1 for each time the aperture's
                                                 size s fits into its first edge index
DRAW of c edges                                  c + 12 at most
CONTOUR                                          1 a point
FRAME, BAND, EOF                                 1
APERTURE of m vertices                           m
===============================================  ===========================================

An entry is two host words, so a contour point costs 4 host words, a FLASH 6
and a DRAW 12. The FIFO holds 512 words, so at most 512 words of one band's commands can be
sent during the band before it, and expander cycles are never carried over.


8. Pixel coverage and compositing
=================================

Each line starts with a winding count w[l] = 0 for each layer l = 0 to 3
(10 bits signed, wrapping). Each crossing adds +1 (dir = 1) or -1 (dir = 0)
to the count of its layer. Pixel j of the line takes its value from the counts
after every crossing with key <= j. The value is the polarity bit of the
highest layer l with w[l] not 0, or 0 when every count is 0. A polarity bit of
1 makes a layer dark (pixel 1, exposed) and 0 makes it clear (pixel 0).

A pixel is therefore exposed when its centre has nonzero winding on the
topmost layer that covers it and that layer is dark. Crossings at key 8192
affect no pixel. Every pixel of every line is written, so a line with no
crossings is all 0.

Internally a band bitmap holds line i of the band at addresses 128i to
128i+127, and bit b of word w is pixel 64w + b.


9. Head output
==============

9.1 Line format
---------------

A line is sent in 512 consecutive core cycles c = 0 to 511. In cycle c,
``head_data[k]`` carries pixel 16c + k of the line and ``head_valid`` is 1.
At all other times ``head_valid`` and ``head_data`` are 0. Lines go out in
frame order, band k lines 0 to 7 and then band k+1, and continue from the last
line of one frame into the first line of the next.

9.2 DDR phase
-------------

``head_clk`` is core_clk divided by 2. It toggles at every falling edge of
core_clk, runs whenever the core is out of reset and is 0 in reset. Word c is
launched at a rising edge of core_clk, so each ``head_clk`` edge falls in the
middle of a word. Word 0 is always launched at the rising core_clk edge after
which ``head_clk`` rises, so the head samples even words on rising edges and
odd words on falling edges of ``head_clk``. The output stage waits up to one
cycle for this phase.

9.3 Line start
--------------

``head_line_start`` is synchronised into core_clk, and its rising edge starts
the next line. A line is being sent from the cycle in which its start is seen
until the cycle that launches word 511. The start latency from the edge at the
pad to the first pixel at the ``head_data`` pads is at most 8 core cycles,
made up as given below.

=========================================  ===========
Step                                       Core cycles
=========================================  ===========
Synchroniser                               2 to 3
Edge detection                             1
Wait for the ``head_clk`` phase            0 to 1
Launch of word 0                           1
Total, with pad delays                     8 at most
=========================================  ===========

Word 0 of the next line is read ahead, so the start needs no SRAM access. A
line start when the next line is not yet complete in a band bitmap with its
word 0 read ahead is an underrun. No data are sent, status bit UNDERRUN is set, and the line stays
next. A line start that is seen in the last 4 cycles of a line (word 508 to
word 511 on the lanes) is held, and the next line follows word 511 directly,
so line starts 512 cycles apart are served back to back. If the line after
the current one is not ready at that moment, the start is an underrun as
above. A line start seen earlier in a line is ignored and sets status bit
LINE_START_ERR. A line start while the core is in reset or aborting, or a
level held high across the end of either, is ignored and sets no bit. Every line sent completely adds 1 to LINES_SENT.


10. SPI
=======

10.1 Protocol
-------------

The SPI port is a slave in mode 0 with one transaction per ``spi_cs_n`` low
period. ``spi_mosi`` is sampled on the rising edge of ``spi_sck``, and
``spi_miso`` changes just after a rising edge, so the master samples it on the
next rising edge. Rising edges are counted from 0, the first after
``spi_cs_n`` falls. ``spi_cs_n`` high resets the bit counter, so a transaction
cut short has no effect. A write transaction is 40 edges long and a read 48,
laid out as given below.

===========  ==================================  ============================================
Edges        Write                               Read
===========  ==================================  ============================================
0            bit 7 = 0                           bit 7 = 1
1 to 7       address [6:0], MSB first            address [6:0], MSB first. At edge 7 the
                                                 register is copied to a holding register
8 to 15      data [31:24]                        dummy byte, ``spi_miso`` 0
16 to 39     data [23:0], MSB first. The write   data [31:8] sampled by the master at edges
             is done at edge 39                  16 to 39
40 to 47     ignored                             data [7:0] sampled at edges 40 to 47
===========  ==================================  ============================================

Bit 31 of read data is launched after edge 15 and bit 0 after edge 46.
``spi_miso`` is 0 at all other times. Edges after the last of a transaction
are ignored until ``spi_cs_n`` rises. ``spi_cs_n`` falls at least 22 ns before
edge 0 and rises at least 20 ns after the last edge of the transaction, which
is edge 39 of a write, edge 47 of a read or the last edge before a cut.
Between transactions it stays high for the minimum of section 12.1.

A write takes effect in core_clk within 5 core_clk cycles after edge 39. A
read returns the register as it was in the core_clk cycle that copied it,
within 4 core_clk cycles after edge 7.

10.2 Register map
-----------------

The registers are 32 bits wide and listed below. Unused bits and unused
addresses (0x0D to 0x7F) read 0, and writes to them are ignored. Writes to
read-only registers are ignored.

=======  ===================  ===========  ============  ==========================================
Address  Name                 Access       Reset         Fields
=======  ===================  ===========  ============  ==========================================
0x00     ID                   RO           0x51A70200    [31:16] part number, [15:8] base revision,
                                                         [7:0] metal revision
0x01     STATUS               RO, W1C      0             [0] ORDER, [1] BANK_FULL, [2] UNDERRUN,
                              on [4:0]                   [3] LINE_START_ERR, [4] FRAME_DONE,
                                                         [8] SETTINGS_PENDING, [9] BUSY
0x02     IRQ_ENABLE           RW           0x0000000F    [4:0] one enable per sticky status bit
0x03     POLARITY             RW pending   0x0000000F    [3:0] layer l is dark when bit l is 1
0x04     MATRIX_A             RW pending   0x00010000    [17:0] a
0x05     MATRIX_B             RW pending   0             [17:0] b
0x06     MATRIX_C             RW pending   0             [17:0] c
0x07     MATRIX_D             RW pending   0x00010000    [17:0] d
0x08     OFFSET_X             RW pending   0             [23:0] tx
0x09     OFFSET_Y             RW pending   0             [23:0] ty
0x0A     LINES_SENT           RO           0             [15:0] lines sent, wraps
0x0B     LINE_CYCLES_MAX      RO, write    0             [15:0] most core cycles on one line
                              clears
0x0C     ACTIVE_PEAK          RO, write    0             [9:0] most records on one line
                              clears
=======  ===================  ===========  ============  ==========================================

Registers marked pending hold the settings for the next FRAME and read back
the value last written. A write of any value to 0x03 to 0x09 sets
SETTINGS_PENDING, and a FRAME taking the set clears it. The host waits for
SETTINGS_PENDING to clear before it writes the settings of the next frame, and
it sends that frame's FRAME command only after those writes. The controller
writes at least one pending register before every FRAME (the same value
serves), so that SETTINGS_PENDING stays 1 until that FRAME has taken the set.

LINE_CYCLES_MAX holds the largest line time since it was last cleared. A line
time is counted in core cycles from the first read of the line to its last
emission, leaving out cycles in which the engine waits for a full span filler
input, and saturates at 0xFFFF. ACTIVE_PEAK holds the largest number of
records merged on one line (stream A and stream N together). A write of any
value clears either register.

From release 2.0 on, ID holds the part number 0x51A7, a base revision and a
metal revision. The base revision changes with a release that changes base
layers. The metal revision changes with a release made by a metal-only change
of that base, which keeps ID[31:8]. The IDs of earlier releases are whole
release numbers and carry no fields. The IDs are listed below.

============  =======  ===============  ===============  ==========
ID            Release  Base revision    Metal revision   FRAME_DONE
============  =======  ===============  ===============  ==========
0x51A70001    1.0      none             none             absent
0x51A70002    1.1      none             none             present
0x51A70200    2.0      0x02             0x00             present
============  =======  ===============  ===============  ==========

FRAME_DONE and IRQ_ENABLE[4] are present at every ID from 0x51A70002 up.
Software decides whether they are present from the whole ID, never from
ID[7:0] alone.

10.3 Status and interrupt
-------------------------

The status bits are given below.

====  ==================  ============================================================
Bit   Name                Set when
====  ==================  ============================================================
0     ORDER               A crossing was clamped (section 7.2). Sticky
1     BANK_FULL           A band had more than 480 filed edges. Sticky
2     UNDERRUN            A line start found the next line not ready. Sticky
3     LINE_START_ERR      A line start came while a line was being sent. Sticky
4     FRAME_DONE          BUSY fell while no abort was being handled. Sticky. From
                          release 1.1
8     SETTINGS_PENDING    A setting was written and no FRAME has taken it yet
9     BUSY                From the FRAME until the frame's last line has left (timing
                          below). Commands outside a frame leave BUSY and FRAME_DONE
                          unchanged
====  ==================  ============================================================

The sticky bits are cleared only by writing 1 to them or by ``rst_n``.
``irq`` is the OR of STATUS[4:0] AND IRQ_ENABLE[4:0], registered in core_clk,
so it follows a change of either register one core_clk cycle later and stays
high until the cause is cleared or disabled.

BUSY does not look at the FIFO. It stays 1 until the head has taken the last
line of the frame and then falls in a fixed core_clk cycle, provided that no
later entry has left the FIFO by then. Let L be the cycle in which word 511 of
that line is at the ``head_data`` pads (section 9.1). BUSY, FRAME_DONE and
``irq`` then change in the cycles given below. The output stage and the status
registers are both in the core_clk domain, so these cycles do not vary.

=====  ==============================================================
Cycle  Outcome
=====  ==============================================================
L      Word 511 of the frame's last line on ``head_data``
L+1    ``head_valid`` is 0
L+2    BUSY reads 0, for the first time
L+3    FRAME_DONE reads 1
L+4    ``irq`` is 1, when IRQ_ENABLE[4] is 1
=====  ==============================================================

An SPI read sees these values in the cycle that copies the register
(section 10.1). An abort is being handled from the cycle in which the
core sees ``abort`` until the flush of section 12.3 ends, and a fall of BUSY
in that time sets nothing. A frame whose successor's commands reach the
parser before its last line is sent keeps BUSY at 1, so frames sent back to
back give one FRAME_DONE, when the last of them has been sent. A frame without
bands sends no line, and FRAME_DONE is set once its EOF has been taken.
FRAME_DONE is not set while ``rst_n`` is low, nor by the first cycles after reset, since
BUSY is 0 there.

10.4 Changes from earlier releases
----------------------------------

Release 2.0 changes only the ID, which reads 0x51A70200 with the fields of
section 10.2. Every other register, bit and timing is that of release 1.1.

Release 1.1 adds FRAME_DONE and its enable and changes the ID. Software
written for release 1.0 sees the differences listed below. No other register,
bit or timing changes.

=============================================  ==============================================================
Release 1.0 software                           Outcome in release 1.1
=============================================  ==============================================================
Reads ID                                       0x51A70002 in place of 0x51A70001
Reads STATUS after a frame                     Bit 4 reads 1 until written with 1
Compares STATUS with an expected value         Must mask bit 4, or clear it after each frame
Writes ones to unused bits of IRQ_ENABLE       Bit 4 enables the FRAME_DONE interrupt, and ``irq`` stays high
                                               after every frame until STATUS[4] is cleared
Writes STATUS with all ones to clear it        Clears FRAME_DONE too
=============================================  ==============================================================


11. Frame example
=================

A frame of one band holding a single flashed square is sent as given below,
one row per entry.

=====  ============  =====================================================
Entry  Value         Meaning
=====  ============  =====================================================
0      0x10000000    FRAME
1      0x40000400    APERTURE, m = 4, base = 0
2      0xFFC0FFC0    v0 = (-64, -64), a square of 8 x 8 pixels
3      0xFFC00040    v1 = (64, -64)
4      0x00400040    v2 = (64, 64)
5      0x0040FFC0    v3 = (-64, 64)
6      0x20000000    BAND, opens band 0
7      0x60004004    FLASH, layer 0, base 0, s = 4, first 0, count 4
8      0x00000080    P.x = 128 (pixel 8)
9      0x00000040    P.y = 64 (line 4)
10     0x30000000    EOF
=====  ============  =====================================================

With the reset settings the square spans x = 64 to 192 and y = 0 to 128.
Its two vertical edges are filed and cover lines 0 to 7, and its horizontal
edges produce no edge. Pixels 4 to 11 are exposed on lines 0 to 7, because
their centres (64 + 8 to 176 + 8) lie at or right of the left edge at 64 and
left of the right edge at 192.


12. Resets and abort
====================

12.1 Minimum lengths
--------------------

Each reset input, its minimum length and what that length must cover are
given below.

==================  ===========  ====================================================================
Input               Minimum      Reason
==================  ===========  ====================================================================
``rst_n`` low       50 ns        Asserts every reset asynchronously. 50 ns covers the pad and the
                                 reset tree, with no clock needed
``abort`` high      30 ns        And three core_clk periods, so that the two-flop synchroniser sees
                                 it in every phase. With core_clk stopped, ``abort`` must stay high
                                 until core_clk has run for three periods
``spi_cs_n`` high   40 ns        One spi_sck period, for the bit counter reset
==================  ===========  ====================================================================

A shorter ``abort`` pulse may or may not be seen, and when seen it acts in
full. ``rst_n`` dominates ``abort``.

12.2 Outcome of rst_n
---------------------

While ``rst_n`` is low every register of every domain is at its reset value,
the FIFO is empty and the outputs hold the values of section 1. SRAM contents
are undefined and are not used before they are written. The settings and
status take their reset values. The outcome with each clock state is given
below.

=============================  ==========================================================================
Condition                      Outcome
=============================  ==========================================================================
All clocks running             The core leaves reset 2 to 3 core_clk edges after ``rst_n`` rises and
                               the host side 2 to 3 host_clk edges after. ``host_ready`` rises within 4
                               core_clk cycles plus 4 host_clk cycles. ``head_clk`` starts at the first
                               falling core_clk edge after the core leaves reset
core_clk stopped               Reset is asserted at once. After release the core stays in reset until
                               core_clk runs, ``host_ready`` stays 0 and the host side takes no word
host_clk stopped               Reset is asserted at once. After release the core runs and sees an empty
                               FIFO, SPI access works, and ``host_ready`` stays 0 until host_clk has run
                               for 4 cycles
spi_sck stopped                No effect on the outcome. ``spi_cs_n`` must be high when ``rst_n`` rises
A transaction in progress      The SPI side is reset at once and the transaction has no effect
=============================  ==========================================================================

The first word after ``host_ready`` rises is accepted. An SPI transaction
needs core_clk running and may start 100 ns after ``rst_n`` rises (counted
from the restart of core_clk where it was stopped at the release). A
transaction that starts earlier may be ignored as a whole, in which case a
read returns 0 and a write has no effect; it is never applied in part. A write
that completes while the core side is still in reset is discarded, and a read
then returns 0.

12.3 Outcome of abort
---------------------

An abort clears the parser's partial command, the open band, both bucket
banks, the active tables, the window and both band bitmaps. The head output
stops at once, with ``head_valid`` 0 from the next core cycle, and the cut
line is not counted in LINES_SENT. The next line sent is line 0 of the next
frame. The SPI registers, the pending and active settings, the status bits
and the counters keep their values, and BUSY falls. The outcome with each
clock state is given below.

=============================  ==========================================================================
Condition                      Outcome
=============================  ==========================================================================
All clocks running             Flush as in section 2.3. ``host_ready`` falls within one core_clk cycle
                               of the abort being seen
core_clk stopped               Nothing happens until core_clk runs. If ``abort`` is still high then for
                               three core_clk periods, the abort acts in full
host_clk stopped               The pipeline is cleared and ``host_ready`` falls. The core stays in the
                               abort state until host_clk runs and the flush is acknowledged
spi_sck stopped                No effect on the outcome
=============================  ==========================================================================

Status events, and the count of a line that ends, within four core_clk cycles
of ``abort`` rising may or may not be recorded. BUSY falls during the flush, so an abort sets no
FRAME_DONE, while a FRAME_DONE already set stays set. After the abort the
host starts again with FRAME.


13. Concurrent requests
=======================

Where two requests meet on one register, memory or output, the outcome is
fixed as given below.

+----------------------------------------------+----------------------------------------------------------------+
| Case                                         | Outcome                                                        |
+==============================================+================================================================+
| SPI write to a setting in the core cycle in  | The FRAME takes the value before the write. The written value  |
| which a FRAME takes the settings             | stays pending and SETTINGS_PENDING stays 1                     |
+----------------------------------------------+----------------------------------------------------------------+
| SPI write to a setting while a frame is      | Held as pending. The running frame keeps its active set and    |
| running                                      | each of its bands keeps its polarity                           |
+----------------------------------------------+----------------------------------------------------------------+
| W1C of a sticky bit in the cycle of an event | The bit stays 1                                                |
| of that bit                                  |                                                                |
+----------------------------------------------+----------------------------------------------------------------+
| W1C of one sticky bit and an event of        | Independent, the order is free                                 |
| another                                      |                                                                |
+----------------------------------------------+----------------------------------------------------------------+
| Write to LINE_CYCLES_MAX or ACTIVE_PEAK in   | The register holds that line's figure                          |
| the cycle in which a line completes          |                                                                |
+----------------------------------------------+----------------------------------------------------------------+
| SPI read and an update of the same register  | The read returns the value before the update if both fall in   |
|                                              | the copying cycle                                              |
+----------------------------------------------+----------------------------------------------------------------+
| Write to IRQ_ENABLE and an event in the same | ``irq`` follows both one cycle later                           |
| cycle                                        |                                                                |
+----------------------------------------------+----------------------------------------------------------------+
| W1C of FRAME_DONE in the first cycle in      | FRAME_DONE stays 1 (release 1.1)                               |
| which BUSY reads 0 after a frame             |                                                                |
+----------------------------------------------+----------------------------------------------------------------+
| BUSY falls while an abort is being handled   | FRAME_DONE is not set (release 1.1)                            |
+----------------------------------------------+----------------------------------------------------------------+
| FRAME of the next frame before the last line | One FRAME_DONE, when the last frame's last line has been sent  |
| of the previous one is sent                  | (release 1.1)                                                  |
+----------------------------------------------+----------------------------------------------------------------+
| ``rst_n`` while FRAME_DONE is set            | FRAME_DONE is 0 from the assertion, and stays 0 after the      |
|                                              | release until BUSY falls again (release 1.1)                   |
+----------------------------------------------+----------------------------------------------------------------+
| Line start and completion of the band        | A band that completes less than 4 cycles before the cycle in   |
| holding the next line                        | which the start is seen, or later, is not ready, because word  |
|                                              | 0 of its first line is not yet read ahead. The start is an     |
|                                              | underrun                                                       |
+----------------------------------------------+----------------------------------------------------------------+
| Line start while a line is being sent,       | Ignored, LINE_START_ERR set, unless it is seen in the last 4   |
| before its last 4 cycles                     | cycles, when it is held and the next line follows at once      |
+----------------------------------------------+----------------------------------------------------------------+
| Line start and ``abort``                     | The abort wins and no line is sent                             |
+----------------------------------------------+----------------------------------------------------------------+
| ``abort`` and ``rst_n``                      | ``rst_n`` wins. No flush remains pending after reset           |
+----------------------------------------------+----------------------------------------------------------------+
| ``abort`` during an SPI transaction          | The transaction completes normally and its write is applied    |
+----------------------------------------------+----------------------------------------------------------------+
| ``abort`` while SETTINGS_PENDING is 1        | The pending set is kept for the next FRAME                     |
+----------------------------------------------+----------------------------------------------------------------+
| APERTURE load and a FLASH or DRAW that uses  | Stream order. Items before the APERTURE use the old vertices   |
| the same entries                             | and items after it the new ones                                |
+----------------------------------------------+----------------------------------------------------------------+
| ``host_ready`` falling and a word in the     | The word is accepted (section 2.2)                             |
| same host_clk cycle                          |                                                                |
+----------------------------------------------+----------------------------------------------------------------+
| BAND when both bucket banks are in use       | The expander stalls and back-pressure reaches ``host_ready``.  |
|                                              | Nothing is lost                                                |
+----------------------------------------------+----------------------------------------------------------------+
| FRAME while the previous frame's lines are   | Allowed. Lines continue in order into the new frame            |
| being sent                                   |                                                                |
+----------------------------------------------+----------------------------------------------------------------+
| One SPI write while core_clk is stopped      | Applied within 5 core_clk cycles once core_clk runs            |
+----------------------------------------------+----------------------------------------------------------------+
| Two or more SPI writes while core_clk is     | Each written register keeps its old value or takes the last    |
| stopped                                      | value written to it                                            |
+----------------------------------------------+----------------------------------------------------------------+
