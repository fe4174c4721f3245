==============================
Sitiawan-RIP Integration Notes
==============================

1. Design
=========

Sitiawan-RIP is a complete chip in IHP SG13G2 with its own 72-pad ring and
seal ring, 2,660 um square. It is handed over as a placed and routed layout
with fill, together with the abstract and timing views that a package and
board integrator needs. The function, ports and registers are given in the
Sitiawan-RIP Interface Specification, and the floorplan and clocking in the
Sitiawan-RIP Specification.

The chip has two supplies, given below.

========  =======  ===========================  =======
Supply    Nominal  Pads                         Count
========  =======  ===========================  =======
VDD       1.2 V    ``sg13g2_IOPadVdd``          6
VSS       0 V      ``sg13g2_IOPadVss``          6
VDDIO     3.3 V    ``sg13g2_IOPadIOVdd``        6
VSSIO     0 V      ``sg13g2_IOPadIOVss``        6
========  =======  ===========================  =======


2. Hand-off views
=================

``make views`` builds every view from the final database and writes it to
``build/flow/views/``, beside the GDS of ``make gds``
(``build/flow/final/sitiawan_rip.gds``). The views are listed below.

=========  ==================================================  ==============================================
View       File                                                Content
=========  ==================================================  ==============================================
GDS        ``sitiawan_rip.gds`` (final folder)                 Full layout with pad ring, seal ring and fill
LEF        ``sitiawan_rip.lef``                                Abstract with the outline, the bond pads as
                                                               pins on TopMetal2 and obstructions
Liberty    ``sitiawan_rip_slow.lib``,                          Timing model of the ports at each corner in
           ``sitiawan_rip_typ.lib``,                           the functional mode, one corner a session
           ``sitiawan_rip_fast.lib``
Netlist    ``sitiawan_rip.v``,                                 Final netlist with pads, scan chains and the
           ``sitiawan_rip_physical.v``                         clock tree, without and with physical cells
SPEF       ``sitiawan_rip_slow.spef``,                         Extracted parasitics, capacitance 12% up at
           ``sitiawan_rip_typ.spef``,                          slow and 12% down at fast
           ``sitiawan_rip_fast.spef``
SDC        ``sitiawan_rip_func.sdc``,                          Constraints of each mode with propagated
           ``sitiawan_rip_shift.sdc``                          clocks
=========  ==================================================  ==============================================

No view is committed to the repository. Each one is rebuilt from a clean
checkout with the installed tools and the kit. The Liberty models time the
ports only and carry no power tables. The check of the views against the
layout is described in section 10.


3. Pad list
===========

Every signal pad is listed below. Slots are counted from 1 on each edge, west
and east from the south corner and north and south from the west corner. A
bus takes consecutive slots from its high bit.

=====================  ======  ==========  ===========================  =====
Pad                    Edge    Slot        Kit cell                     Dir
=====================  ======  ==========  ===========================  =====
``host_ready``         West    2           ``sg13g2_IOPadOut16mA``      out
``host_data[15:8]``    West    3 to 10     ``sg13g2_IOPadIn``           in
``host_valid``         West    12          ``sg13g2_IOPadIn``           in
``host_clk``           West    13          ``sg13g2_IOPadIn``           in
``host_data[7:0]``     West    15 to 22    ``sg13g2_IOPadIn``           in
``test_mode``          North   2           ``sg13g2_IOPadIn``           in
``scan_en``            North   3           ``sg13g2_IOPadIn``           in
``rst_n``              North   5           ``sg13g2_IOPadIn``           in
``abort``              North   6           ``sg13g2_IOPadIn``           in
``irq``                North   9           ``sg13g2_IOPadOut16mA``      out
``spi_sck``            North   12          ``sg13g2_IOPadIn``           in
``spi_cs_n``           North   13          ``sg13g2_IOPadIn``           in
``spi_mosi``           North   15          ``sg13g2_IOPadIn``           in
``spi_miso``           North   16          ``sg13g2_IOPadOut16mA``      out
``head_data[15:8]``    East    2 to 9      ``sg13g2_IOPadOut30mA``      out
``head_valid``         East    11          ``sg13g2_IOPadOut30mA``      out
``head_clk``           East    12          ``sg13g2_IOPadOut30mA``      out
``head_line_start``    East    13          ``sg13g2_IOPadIn``           in
``head_data[7:0]``     East    15 to 22    ``sg13g2_IOPadOut30mA``      out
``core_clk``           South   5           ``sg13g2_IOPadIn``           in
=====================  ======  ==========  ===========================  =====

The supply pads take the remaining slots, given below.

=======  ==================  ==================  ==================  ==================
Edge     VDD                 VSS                 VDDIO               VSSIO
=======  ==================  ==================  ==================  ==================
West     23                  1                   11                  14
North    7, 11               4, 14               1, 10               8, 17
East     23                  1                   10                  14
South    3, 7                4, 6                1, 9                2, 8
=======  ==================  ==================  ==================  ==================


4. Board timing
===============

The chip is timed at its pads in the functional mode. Every delay below is
measured at the pad against the named clock edge at its own pad, with a board
load of 8 pF on every output (``set_load 8.0`` in both SDCs). In the SDCs
every input other than ``core_clk`` is driven by a ``sg13g2_buf_4``, with
``host_clk`` and ``spi_sck`` included. The clocks are given below.

==============  =====  ================  ===========================  ====================================================
Clock           Dir    Frequency (func)  Period                       Requirement
==============  =====  ================  ===========================  ====================================================
``core_clk``    in     100 MHz           10 ns at least (func),       Input transition 0.4 ns in the SDC
                                         40 ns (shift)
``host_clk``    in     100 MHz           10 ns at least               Asynchronous to core_clk
``spi_sck``     in     25 MHz            40 ns at least               Asynchronous to core_clk
``head_clk``    out    50 MHz            20 ns (func), 80 ns (shift)  core_clk divided by 2, toggling at each falling
                                                                      edge of core_clk, 0 in reset
==============  =====  ================  ===========================  ====================================================

The signals are given below by interface. A bound is a ``set_max_delay`` of
10 ns that ignores clock latency, with the hold check removed. It keeps the
route to or from the pad short on chip and places no requirement on the
board.

+------------+---------------------------+-----+-------------------+-----------------------------------+-------------------------------+
| Interface  | Signal                    | Dir | Reference         | Requirement at the pads           | SDC (func)                    |
+============+===========================+=====+===================+===================================+===============================+
| Host bus   | ``host_data``,            | in  | ``host_clk``      | Change between 1.0 ns and 4.5 ns  | Input delay 4.5 ns max,       |
|            | ``host_valid``            |     | rising            | after the edge                    | 1.0 ns min                    |
|            +---------------------------+-----+-------------------+-----------------------------------+-------------------------------+
|            | ``host_ready``            | out | none              | Asynchronous level, synchronised  | Bound                         |
|            |                           |     |                   | by the host                       |                               |
+------------+---------------------------+-----+-------------------+-----------------------------------+-------------------------------+
| SPI        | ``spi_mosi``,             | in  | ``spi_sck``       | Change between 0 ns and 18 ns     | Input delay 18 ns max,        |
|            | ``spi_cs_n``              |     | rising            | after the edge                    | 0 ns min                      |
|            +---------------------------+-----+-------------------+-----------------------------------+-------------------------------+
|            | ``spi_miso``              | out | ``spi_sck``       | Valid 18 ns before the next       | Output delay 18 ns max,       |
|            |                           |     | rising            | rising edge and held until that   | 0 ns min                      |
|            |                           |     |                   | edge                              |                               |
+------------+---------------------------+-----+-------------------+-----------------------------------+-------------------------------+
| Head       | ``head_data``,            | out | ``head_clk``,     | Valid 4.0 ns before each edge and | Output delay 4.0 ns max,      |
|            | ``head_valid``            |     | both edges        | held until that edge              | 0 ns min, at each edge        |
|            +---------------------------+-----+-------------------+-----------------------------------+-------------------------------+
|            | ``head_line_start``       | in  | none              | High and low for 20 ns each at    | Bound                         |
|            |                           |     |                   | least                             |                               |
+------------+---------------------------+-----+-------------------+-----------------------------------+-------------------------------+
| Control    | ``rst_n``                 | in  | none              | Low for 50 ns at least            | Bound                         |
|            +---------------------------+-----+-------------------+-----------------------------------+-------------------------------+
|            | ``abort``                 | in  | none              | High for 30 ns at least, with     | Bound                         |
|            |                           |     |                   | core_clk running                  |                               |
|            +---------------------------+-----+-------------------+-----------------------------------+-------------------------------+
|            | ``irq``                   | out | none              | Level registered in core_clk,     | Bound                         |
|            |                           |     |                   | synchronised by the host          |                               |
+------------+---------------------------+-----+-------------------+-----------------------------------+-------------------------------+
| Test       | ``test_mode``,            | in  | static            | 0 in the functional mode, never   | Case analysis, 0 (func) and   |
|            | ``scan_en``               |     |                   | changed while the chip is in use  | 1 (shift)                     |
+------------+---------------------------+-----+-------------------+-----------------------------------+-------------------------------+

The head lanes and ``head_clk`` must be routed as a matched group on the
board, because the timing at the pads assumes equal board delay on all 18
lines. The head samples even words of a line on rising edges of ``head_clk``
and odd words on falling edges (Sitiawan-RIP Interface Specification,
section 9.2).

``spi_cs_n`` falls at least 22 ns before the first rising edge of
``spi_sck`` in a transaction, rises no earlier than 20 ns after the last edge
and stays high for 40 ns at least. The host's stop latency after
``host_ready`` falls is given in the Sitiawan-RIP Interface Specification,
section 2.2.

The tester timing of the ``shift`` mode is given in section 9.


5. Power-up and reset
=====================

``rst_n`` asserts the reset of every clock domain asynchronously, so no clock
is needed to enter reset. Its release is synchronised by a two-register
synchroniser (``sync_2ff``) into core_clk and another into host_clk, and the
SPI logic leaves reset directly with ``rst_n``. No order between the VDD and
VDDIO supplies is specified. The chip is brought up in the following order:

#. Both supplies are brought up with ``rst_n`` low, and ``rst_n`` is held low
   for at least 50 ns once they are stable. ``spi_cs_n`` is held high.
#. core_clk and host_clk are started. Neither is needed while ``rst_n`` is
   low, but each side leaves reset only on its own clock.
#. ``rst_n`` rises, with ``spi_cs_n`` still high. The core leaves reset 2 to
   3 core_clk edges later and the host side 2 to 3 host_clk edges later.
   ``head_clk`` starts at the first falling core_clk edge after the core
   leaves reset.
#. ``host_ready`` rises within 4 core_clk cycles plus 4 host_clk cycles, and
   the first word after it rises is accepted.
#. The first SPI transaction starts no earlier than 100 ns after ``rst_n``
   rises, with core_clk running.

If core_clk is stopped when ``rst_n`` rises, the core stays in reset until
core_clk runs, and the 100 ns are counted from the restart of core_clk. If
host_clk is stopped, ``host_ready`` stays 0 until host_clk has run for 4
cycles. The minimum lengths and waits are given below.

==========================================  ==================================  ===============================
Item                                        Length                              Condition
==========================================  ==================================  ===============================
``rst_n`` low                               50 ns at least                      No clock needed
Core out of reset after ``rst_n`` rises     2 to 3 core_clk edges               core_clk running
Host side out of reset after ``rst_n``      2 to 3 host_clk edges               host_clk running
rises
``host_ready`` high after ``rst_n`` rises   4 core_clk plus 4 host_clk cycles   Both clocks running
                                            at most
First SPI transaction after ``rst_n``       100 ns at least                     core_clk running
rises
``spi_cs_n`` high                           40 ns at least                      High when ``rst_n`` rises
``abort`` high                              30 ns (3 core_clk cycles) at least  core_clk running
==========================================  ==================================  ===============================

The outputs during and after reset are given below.

=============================  =======================================  ==========================================
Output                         While ``rst_n`` is low                   After the release
=============================  =======================================  ==========================================
``host_ready``                 0, falling at once when ``rst_n`` goes   1 once both FIFO sides are out of reset
                               low
``head_clk``                   0                                        Toggles from the first falling core_clk
                                                                        edge after the core leaves reset
``head_data``, ``head_valid``  0                                        0 until the first line is sent
``irq``                        0                                        0 until an enabled status bit is set
``spi_miso``                   0                                        0 outside the data bits of a read
=============================  =======================================  ==========================================

Every register of every domain takes its reset value, the FIFO is empty and
the SRAM contents are undefined until they are written. ``rst_n`` dominates
``abort``. In test mode the reset synchronisers are bypassed and ``rst_n``
drives the resets directly. The outcome of each reset with a clock stopped is
given in the Sitiawan-RIP Interface Specification, section 12.


6. Programming before the first frame
=====================================

After reset the settings hold values that give the identity transform
(a = d = 1.0, b = c = 0, tx = ty = 0) with all four layers dark, and
IRQ_ENABLE enables every sticky status bit. A frame with these settings needs
no SPI access. The registers that may be written before the first frame are
given below (Sitiawan-RIP Interface Specification, section 10.2).

=======  ===============  ============  =======  ==================================================
Address  Name             Reset         Pending  Written when
=======  ===============  ============  =======  ==================================================
0x02     IRQ_ENABLE       0x0000000F    no       Some sticky status bit must not raise ``irq``
0x03     POLARITY         0x0000000F    yes      Some layer is clear
0x04     MATRIX_A         0x00010000    yes      The panel needs scale or skew correction
0x05     MATRIX_B         0             yes      The panel needs scale or skew correction
0x06     MATRIX_C         0             yes      The panel needs scale or skew correction
0x07     MATRIX_D         0x00010000    yes      The panel needs scale or skew correction
0x08     OFFSET_X         0             yes      The panel needs an offset
0x09     OFFSET_Y         0             yes      The panel needs an offset
=======  ===============  ============  =======  ==================================================

The controller and the host take the following steps:

#. The controller waits until 100 ns after ``rst_n`` rises, with core_clk
   running (section 5). A read of ID (0x00) returns 0x51A70001.
#. The controller writes IRQ_ENABLE, if needed. It is not a pending register,
   so it applies as soon as the write takes effect.
#. The controller writes the pending registers 0x03 to 0x09 that differ from
   their reset values. Their order is free, because FRAME takes the whole set.
   Each write sets SETTINGS_PENDING (STATUS bit 8).
#. The host waits for the last of these writes. A write takes effect within
   5 core_clk cycles after edge 39 of its transaction, and a FRAME that takes
   the settings in the same core cycle as a write takes the value before that
   write.
#. With ``host_ready`` at 1, the host sends FRAME, then the APERTURE commands,
   then the bands and EOF. FRAME takes the pending set and clears
   SETTINGS_PENDING. The apertures follow FRAME because they are transformed
   by the active matrix, and they must precede every FLASH or DRAW that uses
   them, since the aperture table is undefined after reset.

Before it writes the settings of a later frame, the controller waits for
SETTINGS_PENDING to read 0. Writes made while a frame is running are held as
pending and do not change that frame. The SPI transaction format is given in
the Sitiawan-RIP Interface Specification, section 10.1.


7. Clock plan
=============

Every clock is propagated from its pad. The core_clk tree starts at the
south pad and passes the five unit gates at its root, the SRAM clock pins
hang on branches of their own scheduled ahead of their units' registers, and
the head_clk divider takes the falling edge on a branch of its own with the
delay after it sized at the slow corner. The insertion of each SRAM clock pin
is listed below, with its lead on the mean arrival at the registers of its
unit (positive is early). The figures come from scripts/check_clocks.tcl on
the final database of run 006 (commit 3113a02), with extracted parasitics,
capacitance 12% up at slow and 12% down at fast, in the functional mode.
Times are in ns.

====================================================  =========  ===============  ===============  ===============
SRAM clock pin                                        Clock      Slow (lead)      Typical (lead)   Fast (lead)
====================================================  =========  ===============  ===============  ===============
u_core/u_bucket_mgr/u_bkt_ram0/u_macro/A_CLK          core_clk   2.442 (+0.034)   1.582 (-0.006)   1.090 (-0.016)
u_core/u_bucket_mgr/u_bkt_ram1/u_macro/A_CLK          core_clk   2.411 (+0.065)   1.560 (+0.017)   1.072 (+0.002)
u_core/u_crossing_engine/u_aet_ram0/u_macro/A_CLK     core_clk   2.460 (+0.033)   1.604 (-0.005)   1.113 (-0.017)
u_core/u_crossing_engine/u_aet_ram1/u_macro/A_CLK     core_clk   2.249 (+0.245)   1.438 (+0.161)   0.980 (+0.116)
u_core/u_expander/u_aper_ram/u_macro/A_CLK            core_clk   2.181 (+0.293)   1.385 (+0.199)   0.935 (+0.146)
u_core/u_host_if/u_fifo_ram/u_macro/A_CLK             host_clk   1.106 (+0.247)   0.696 (+0.161)   0.447 (+0.113)
u_core/u_host_if/u_fifo_ram/u_macro/B_CLK             core_clk   2.259 (+0.283)   1.433 (+0.182)   0.985 (+0.130)
u_core/u_span_filler/u_band_ram0/u_macro/A_CLK        core_clk   2.368 (+0.244)   1.482 (+0.156)   0.998 (+0.110)
u_core/u_span_filler/u_band_ram1/u_macro/A_CLK        core_clk   2.398 (+0.214)   1.503 (+0.135)   1.015 (+0.093)
====================================================  =========  ===============  ===============  ===============

The insertion and skew over every flop and SRAM clock pin of core_clk are
given below for each corner and mode.

=========  ======  ==========  ==========  ==========  ========
Corner     Mode    Min         Max         Skew        Sinks
=========  ======  ==========  ==========  ==========  ========
slow       func    2.181       2.770       0.588       5912
slow       shift   2.138       2.770       0.632       6069
typical    func    1.385       1.794       0.409       5912
typical    shift   1.346       1.794       0.448       6069
fast       func    0.935       1.246       0.311       5912
fast       shift   0.904       1.246       0.342       6069
=========  ======  ==========  ==========  ==========  ========

The caps are 3.5 ns of insertion and 0.6 ns of skew at every corner, and each
SRAM clock pin is planned at most 0.3 ns ahead of the mean arrival at the
registers of its unit (Sitiawan-RIP Specification, section 5.3). The skew in
the shift mode at slow is 0.632 ns, a miss: the FIFO write-port pin (host_clk
in the functional mode, core_clk through the test multiplexer in shift)
arrives at 2.138 ns and ``u_core/u_head_out/line_sent`` at 2.770 ns. The
pins of ``u_bkt_ram0`` and ``u_aet_ram0`` arrive up to 17 ps after their
units' registers at typical and fast, where the plan has them early.


8. Power
========

The power figures are taken at the typical corner in the functional mode,
from the activity of the testbench's workload run on the final netlist with
extracted parasitics (scripts/power_windows.sh, run 006). Idle is defined in
the Sitiawan-RIP Specification, section 11: the host clock is stopped, no
line start arrives and no register is accessed. The activity comes from a
simulation without cell delays, so glitch power is left out. The SRAM
figures rest on the kit's SRAM Liberty and are estimates. The figures are
listed below.

=====================================  ================  ================  ==============================
Figure                                 Workload (mW)     Idle (mW)         Limit
=====================================  ================  ================  ==============================
Standard cells                         29.815            3.953             Idle at most 15% of workload
of which clock tree                    15.814            2.342
SRAM macros                            5.082             0.034
Pads                                   59.401            6.987
=====================================  ================  ================  ==============================

Idle standard-cell power is 13.26% of the workload figure. The static IR
drop is given in the README with the sign-off run that measured it.


9. Modes and case analysis
==========================

The chip is timed in two modes, selected by two static pads. The case
analysis and clocks of each mode are given below.

=======  =============  ===========  ==========  ==========  ============================  ====================
Mode     ``test_mode``  ``scan_en``  core_clk    head_clk    host_clk, spi_sck             Port delays
=======  =============  ===========  ==========  ==========  ============================  ====================
func     0              0            10 ns       20 ns       10 ns and 40 ns, own pads     Interface
                                                                                           Specification,
                                                                                           section 1
shift    1              1            40 ns       80 ns       Replaced by core_clk through  10 ns in and out,
                                                             the test multiplexers         every port
=======  =============  ===========  ==========  ==========  ============================  ====================

Each SDC sets the case analysis on ``test_mode`` and ``scan_en``, so the
clock multiplexers, the reset synchroniser bypass and the scan-out
multiplexers in front of ``head_data[3:0]`` are timed in one position per
mode. In the ``shift`` mode the four chains run from ``host_data[3:0]`` to
``head_data[3:0]`` and every clock gate is held open by ``scan_en``. The
chains hold 1,515, 1,515, 1,514 and 1,515 flops (run 006).

Every crossing between clocks is bounded by ``set_max_delay`` of at most
10 ns with its hold check removed, and ``host_ready`` and ``irq`` are
asynchronous levels. Every exception in the SDC carries its reason beside it.


10. View checks
===============

The views are read back in fresh OpenROAD and OpenSTA sessions by
``scripts/check_views.tcl`` (``make check-views``), one session for each view
and corner, and compared with the final database. The LEF must hold one block
of the die's size with every signal pin as one bond pad on TopMetal2. The two
netlists must carry the database's instances and ports, and each mode's SDC
must define the four clocks.

Each corner's Liberty model is placed in a wrapper with the chip's ports and
timed with the functional SDC. Its port paths are compared with flat timing
of the final database with that corner's SPEF, both without derates, and the
check fails where the worst slack of a port group and check differs by more
than 0.05 ns. Paths that are only bounded by ``set_max_delay`` are listed but
not judged, because the model refers them to the register's clock pin.

The models are written one corner a session, because with several corners
loaded the fast model took the slow corner's clock-to-output times. They are
written without the driving cell, which the model would otherwise count into
every input arc. The input edge that the board's driving cell gives at each
input port is measured at that corner and set in its place.

Results: the figures of the final ``make check-views`` run are to be entered
here.


11. Open items
==============

The chip is not signed off. Run 006 took it to a filled GDS and ran the
sign-off command in both modes at every corner. Setup and hold are met
(+0.1975 ns at slow, +0.0747 ns of hold at fast), and the open items are
listed below. Each also stands in ``signoff/pending``.

* Slew and capacitance: 59 pins over their slew limit at slow and 32 over
  their capacitance limit, mostly the FIFO read port and long expander nets,
  and the SRAM BIST inputs on shared tie cells at fast.
* Metal density in 800 um windows over the core (Metal2 to Metal5), since
  the kit's metal fill finds little room between the routes.
* Clock skew in the shift mode is 0.632 ns at slow, over the 0.6 ns cap, and
  two SRAM clock pins arrive up to 17 ps after their units' registers at
  typical and fast (section 7).
* Starting utilization is 54.1% against 52%. ``WINDOW_DEPTH`` is 16, set at
  the first synthesis (42,757 logic cells), and the floorplan keeps the
  1,910 um core.
* The kit's fast SRAM views are characterised at -55 C, while the standard
  cells and pads are timed at -40 C. The fast corner therefore takes the SRAM
  timing at a lower temperature than the rest of the chip.
* Only scan shift is timed. Capture with ``test_mode`` = 1 and ``scan_en`` = 0
  is not a timed mode, so capture cycles must be run slowly by the tester.
* The SRAMs' BIST ports are held inactive, and the chip has no memory test
  other than the scan chains around the macros.
* Electromigration, TopMetal2 spacing (TM2.bR), clock insertion and skew at
  every sink, hold-buffer area and idle power are measured by the project's
  own scripts, not by the sign-off command.
* The Liberty views model the ports only. They are not a replacement for
  timing the chip with its netlist and SPEF.
