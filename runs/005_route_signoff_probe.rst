.. ---------------------------------------------------------------------------
.. 005_route_signoff_probe.rst : detailed routing and the first sign-off probe
.. ---------------------------------------------------------------------------

==================================================
Run 005: detailed routing and first sign-off probe
==================================================

The clock tree was rebuilt with flow/cts.tcl of commit 1105142 and routed
with flow/route.tcl of commit dc2b55e at ten threads. The finishing stage
then gave a first filled GDS, and ``signoff run`` was pointed at a copy of it
(every group but the function checks) to see every class of violation once.

5.1 Clock tree and routing
--------------------------

The rebuilt tree balanced the shift mode, which had missed in run 004. The
clock check read 0.61 ns of skew at slow in func and 0.69 ns in shift on the
placement estimate, both over the 0.6 ns cap by one pair of reset
synchroniser flops on a long leaf wire. Routing was started anyway, since
the estimate had read run 004's tree about 1 ns slower than its wires did.

Global routing found no overflow (Metal2 34.0%, Metal3 28.4%, Metal4 8.1%,
Metal5 3.8%). Repair at global route took setup from -0.056 ns to +0.113 ns
and hold from -0.173 ns (slow) and -0.119 ns (fast) to +0.097 and +0.050 ns
with 86 hold buffers. Detailed routing reached no violation in its seventh
pass; two rounds of antenna repair (139 diodes, then 1) each cost another
route. The stage took 45 minutes.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10465.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   detailed route           router violations 0

5.2 Sign-off probe
------------------

The probe (build/probe_pre.toml, the project's configuration with the final
views of this run) passed size, structure, placement, crossings, antenna,
equiv, grid, routing, constrained, exceptions, sdc, corners, parasitics,
gatesim, power, macros, ir, lvs and rtl. It failed these:

.. code-block:: text

   ERROR electrical   [[timing.macro_pin]] u_pad_host_ready/u_cell/PAD matches no macro or pad pin
   FAIL  slack        setup/func/slow_1p08V_125C: -0.2251 ns ... 1 of 12811 endpoints miss
                      hold/func/slow_1p08V_125C: -0.1255 ns ... u_aet_ram1/u_macro/A_DIN[45]; 13 of 12707 endpoints miss
                      hold/func/fast_1p32V_m40C: -0.048323 ns ... 18 of 12707 endpoints miss
   FAIL  clocks       slew/func/typ_1p20V_25C: 203.94 ps (at most 150), u_head_out/fetch_data_q[30]/CLK; 47 of 6060 pins over
   FAIL  drc          density: AFil.g, GFil.g, M2.j, M1Fil.h, M2Fil.h to M5Fil.h (800 um windows over the core)

The causes and fixes are below.

========================  ===============================================  ==========================================
Miss                      Cause                                            Fix
========================  ===============================================  ==========================================
macro_pin name            the kit's pad pin is ``pad``, in lower case      signoff/sitiawan_rip.toml (dc2b55e after)
Setup -0.225 ns, hold     the estimates that judged repair met both; the   flow/eco.tcl: extract, judge every mode,
-0.126 ns                 extracted wires with 12% more capacitance at     repair on the extracted SPEF (run 006)
                          slow did not
Clock-pin slew 204 ps     the last level of the clk_output tree sat 400    flow/eco.tcl clock step (run 006)
                          to 600 um from its registers
Activ and GatPoly         the kit's Activ fill was left out for its run    flow/fill.py (6e17506)
density                   time
Metal density, windows    the kit's metal fill keeps 1.5 to 2 um between   open, see signoff/pending
                          its squares, so little fits between routes
========================  ===============================================  ==========================================

Timing on OpenROAD's own extraction in the session read the clock nets
about 0.5 ns faster than the same extraction written to SPEF and read back
(clkbuf_0_core_clk_in 0.129 ns against 0.250 ns), and the latter agrees with
sign-off within 30 ps. The earlier clock check and the first hold probe used
the former. scripts/check_clocks.tcl and flow/eco.tcl now read a SPEF.

Figures of the probe were not recorded as results, since its layout was
changed by run 006 before the full run.
