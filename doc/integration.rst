==============================
Sitiawan-RIP Integration Notes
==============================

1. Design
=========

Sitiawan-RIP is a complete chip in IHP SG13G2 with its own 72-pad ring and
seal ring, 2,620 um square. It is handed over as a placed and routed layout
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
ports only and carry no power tables.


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

Every output is designed for a board load of 8 pF. The head lanes and
``head_clk`` must be routed as a matched group on the board, because the
timing at the pads assumes equal board delay on all 18 lines.


4. Clock plan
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


5. Power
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


6. Modes and case analysis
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


7. Open items
=============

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
  typical and fast (section 4).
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
