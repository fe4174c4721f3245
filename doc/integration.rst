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

``make handoff`` builds every view from the routed database and writes it to
``build/handoff/``. The views are listed below.

=========  ==================================================  ==============================================
View       File                                                Content
=========  ==================================================  ==============================================
GDS        ``sitiawan_rip.gds``                                Full layout with pad ring, seal ring and fill
LEF        ``sitiawan_rip.lef``                                Abstract with the outline, pad pins and
                                                               obstructions
Liberty    ``sitiawan_rip_slow_1p08V_125C.lib``,               Timing model of the ports at each corner,
           ``sitiawan_rip_typ_1p20V_25C.lib``,                 extracted from the routed layout
           ``sitiawan_rip_fast_1p32V_m40C.lib``
Netlist    ``sitiawan_rip.v``                                  Final gate-level netlist with pads, scan chains
                                                               and the clock tree
SPEF       ``sitiawan_rip_slow_1p08V_125C.spef``,              Extracted parasitics, maximum RC at slow,
           ``sitiawan_rip_typ_1p20V_25C.spef``,                nominal at typical, minimum RC at fast
           ``sitiawan_rip_fast_1p32V_m40C.spef``
SDC        ``sitiawan_rip_func.sdc``,                          Constraints of each mode, as used at sign-off
           ``sitiawan_rip_shift.sdc``
=========  ==================================================  ==============================================

No view is committed to the repository. Each one is rebuilt from a clean
checkout with the installed tools and the kit.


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

The clock insertion of each macro and of the main groups of flops is listed
below, measured from the clock pad to the clock pin with extracted parasitics
and propagated clocks. The figures will be filled in from the clock tree run
and the sign-off timing run. None has been measured yet.

=================================================  ==========  ========  ================  ================  ================
Sink                                               Pin         Clock     Slow (ns)         Typical (ns)      Fast (ns)
=================================================  ==========  ========  ================  ================  ================
``u_core/u_host_if/u_fifo_ram/u_macro``            A_CLK       host_clk  not yet measured  not yet measured  not yet measured
``u_core/u_host_if/u_fifo_ram/u_macro``            B_CLK       core_clk  not yet measured  not yet measured  not yet measured
``u_core/u_expander/u_aper_ram/u_macro``           A_CLK       core_clk  not yet measured  not yet measured  not yet measured
``u_core/u_bucket_mgr/u_bkt_ram0/u_macro``         A_CLK       core_clk  not yet measured  not yet measured  not yet measured
``u_core/u_bucket_mgr/u_bkt_ram1/u_macro``         A_CLK       core_clk  not yet measured  not yet measured  not yet measured
``u_core/u_crossing_engine/u_aet_ram0/u_macro``    A_CLK       core_clk  not yet measured  not yet measured  not yet measured
``u_core/u_crossing_engine/u_aet_ram1/u_macro``    A_CLK       core_clk  not yet measured  not yet measured  not yet measured
``u_core/u_span_filler/u_band_ram0/u_macro``       A_CLK       core_clk  not yet measured  not yet measured  not yet measured
``u_core/u_span_filler/u_band_ram1/u_macro``       A_CLK       core_clk  not yet measured  not yet measured  not yet measured
head_clk divider (falling edge)                    CLK         core_clk  not yet measured  not yet measured  not yet measured
Head lane registers, earliest to latest            CLK         core_clk  not yet measured  not yet measured  not yet measured
All core_clk flops, earliest to latest             CLK         core_clk  not yet measured  not yet measured  not yet measured
Skew over every core_clk sink                                  core_clk  not yet measured  not yet measured  not yet measured
=================================================  ==========  ========  ================  ================  ================

The caps are 3.5 ns of insertion and 0.6 ns of skew at every corner, and each
SRAM clock pin is planned at most 0.3 ns ahead of the mean arrival at the
registers of its unit (Sitiawan-RIP Specification, section 5.3).


5. Power
========

The power figures are taken at the typical corner in the functional mode,
from the activity of the testbench's workload run on the final netlist with
extracted parasitics. Idle is defined in the Sitiawan-RIP Specification,
section 11. The figures are listed below. None has been measured yet.

=====================================  ================  ================  ==============================
Figure                                 Workload (mW)     Idle (mW)         Limit
=====================================  ================  ================  ==============================
Standard cells                         not yet measured  not yet measured  Idle at most 15% of workload
of which clock tree                    not yet measured  not yet measured
SRAM macros                            not yet measured  not yet measured
Pads                                   not yet measured  not yet measured
Total core supply                      not yet measured  not yet measured
Static IR drop, VDD                    not yet measured                    36 mV (3%)
Static IR drop, VSS                    not yet measured                    36 mV (3%)
=====================================  ================  ================  ==============================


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
lengths of the chains will be known after scan insertion.

Every crossing between clocks is bounded by ``set_max_delay`` of at most
10 ns with its hold check removed, and ``host_ready`` and ``irq`` are
asynchronous levels. Every exception in the SDC carries its reason beside it.


7. Open items
=============

No synthesis, layout or sign-off run has been made yet, so nothing is signed
off. The open items known now are listed below.

* Every figure of sections 4 and 5 is not yet measured.
* ``WINDOW_DEPTH`` is 16, set at the first synthesis (42,757 logic cells).
  The die outline is fixed at RTL freeze, and the floorplan keeps the
  1,910 um core until then.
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
