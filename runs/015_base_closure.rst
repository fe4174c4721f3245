.. ---------------------------------------------------------------------------
.. 015_base_closure.rst : development run of release 2.0, spares and closure
.. ---------------------------------------------------------------------------

=====================================================================
Run 015: development run of release 2.0
=====================================================================

Run 015 is the development run of release 2.0 (Sitiawan-RIP Specification,
section 14) on 27 December 2026, in the build folder of the main checkout,
rerun from the stage that changed as the flow was changed. It took release
1.1's patched sources and the revision straps through synthesis, placement,
scan and the new spare stage, and then tried the three changes to the
closure that release 2.0 asks for: the setup lost between global and
detailed routing, the core_clk skew margin of the tree stage and the shared
procedures of the ECO and fix stages. It is not a release run. The figures
below name the commit of the stage that made them.

15.1 Sources and synthesis
--------------------------

Commit 91869f7 made release 1.1's patched RTL, testbench and model the
sources and added ``revision_straps``. Synthesis took 1 min 10 s. The
hierarchical netlist keeps the module ``revision_straps`` with its sixteen
tie cells, the low cell of each pair driving its bit and the high cell
open, and the floorplan stage marks all sixteen and their nets dont_touch
(``Revision strap cells kept: 16``). The testbench's ID read on the
synthesised netlist reads 0x51A70200 (``make netlist-id``, 13 s). The same
read fails on a copy of the netlist with bit 0 moved to its high cell
(0x51A70201) and on release 1.0's final netlist (0x51A70001).

The function sign-off on the new testbench (``signoff run --only
lock,design,bench,coverage,mutants``) passed: 12 of 12 runs, ``line_cycles``
485, ``active_edges`` 464, ``start_latency_cycles`` 4, coverage 99.78% of
lines and 99.60% of branches, mutants 28 of 30 and 15 of 20. The seven
survivors are the seven of runs 003 and 008, which change no port.

15.2 Spare cells
----------------

The first spare stage (commit 0a1135d) applied the plan's fill rule alone and
gave 68 modules and 1,496 cells. The largest distance from a logic cell to
its nearest module was 486.7 um, against the plan's 150 um, at the bucket
banks' pin row. Of the 587 cells beyond 150 um, 344 lay in two bins of the
channel between ``u_bkt_ram0`` and ``u_bkt_ram1`` (4.1% and 8.1% fill), 179
in the same channel on the east side, and the rest in four other sparse
bins. Commit bbd859c adds a module to each bin below the fill while one of
its logic cells is beyond 150 um, if the bin holds a unit with a core_clk
net for the flop. The stage's report then reads::

    Modules: 75 (plan 70), 68 by fill and 7 for reach
    Cells with ties: 1650 (plan 1600), spare flops 75
    Largest distance from a logic cell to its nearest module: 339.2 um (plan 150.0), at 430.8 512.2

The farthest cell is ``u_host_if`` logic in the core's south-west bin by the
west pads. Its bin holds only host_clk registers and registers on the ungated
core_clk net, and the plan's clock rule gives a spare flop the ungated net
only in the bins of ``u_spi_regs`` and ``u_clk_rst``, so the bin has no
module. The miss stands in ``signoff/pending`` as ``spare_reach``. The plan
also counts 18 cells in a module, while its list gives 17; the stage and the
check use the list.

The spare check (``make check-spares``) on the spares database of 86166aa
passes every rule but the reach (75 modules, 2,475 tied inputs, 3,332 supply
pins joined, 1,575 gates and ties dont_touch, 74 flops behind their unit's
gate and one on the ungated root in a bin of ``u_spi_regs``), and so does
the same check in its final-database form on the tree database of 433c9ad,
where it traces each spare flop's clock through the tree to its unit's gate. Each rule was seen to fail on a changed copy: a spare
input moved to a logic net, a flop's clock moved to the ungated net or to
another unit's leaf, dont_touch cleared on one gate, a bad line in the
table, a spare flop stitched into a chain, and the open supply pins below.

The first spares database had the supply pins of 1,575 spare gates and ties
and of the sixteen strap cells open, because ``global_connect`` skips
dont_touch cells. CI's placement check found the strap pins (``FAIL supply
pins connected 32``), the new supplies rule of the spare check read 3,182 of
3,332 pins open, and commit 86166aa sets dont_touch after the connection.
The stages from the floorplan on were rerun.

15.3 Global against detailed route
----------------------------------

Detailed routing lost setup against the global route's estimate in every
release run of 1.x, and the ECO stage of 18 steps won it back. The global
route estimate used the kit's layer capacitance, which for Metal5 is 0.086
fF/um, about a lone wire. The slow extraction of run 014's routed database
gives Metal5 0.185 fF/um on average over 14,652 nets and 0.23 to 0.26 fF/um
on the long nets that run side by side, 67 to 77% of it coupling. The global
router puts the 1 mm logic nets mostly on Metal5 and Metal4 and the detailed
router keeps their lengths within 1%, so their load roughly doubles after
detailed routing, from about 0.12 pF to 0.24 to 0.30 pF. The repair at global
route had sized against the light estimate and left weak drivers on them:
in run 014 the o21ai_1 on ``_10452_`` went from 0.127 to 0.279 pF and 1.05
ns slower, and took ``pair_top_x_q[17]`` from +0.502 to -1.305 ns. The loss
is local: over the design detailed routing gains setup (median +0.27 ns on
core_clk endpoints), and every endpoint that loses more than 0.5 ns lies
behind one of 22 nets whose capacitance grew by more than 50 fF and 40%.
No cell changed between the two databases.

Commit bbd859c gives the estimate a capacitance for each layer from the
slow extraction: Metal2 0.145, Metal3 0.169, Metal4 0.170 and Metal5 0.210
fF/um (the last a value that three long upper-layer nets in four stay
under). The resistance keeps its 0.73 scale. The table below gives the worst
setup slack at slow in the functional mode, at global route after its repair
and on the extracted detailed routes (the ECO's extract and judge steps).

=======================================  =================  ================  ==========
Database                                 Global route       Detailed route    Loss
=======================================  =================  ================  ==========
Run 014 (release 1.1), kit values        +0.099             -1.305 (3)        1.404
Release 2.0, tree of 0a1135d, kit        +0.063             -0.678 (9)        0.741
Run 014's tree, extracted values         +0.004             -0.250 (1)        0.254
Release 2.0, tree of bbd859c, extracted  +0.153             +0.225 (0)        gain 0.072
=======================================  =================  ================  ==========

The third row is a trial of the route stage alone on run 014's tree
database at 4 threads, under load (80 minutes). On release 2.0 the change
removes the loss, so detailed routing now gains setup as it does for the rest
of the design. A 0.3 ns setup margin at global route, tried on run 014's tree
at global route only, was not adopted, since release 2.0 met setup without
it. Hold after detailed routing is -0.076 ns at slow and -0.010 ns at fast,
at SRAM data inputs whose short nets the global estimate reads too heavy;
the ECO's repair step mends hold as before.

15.4 Skew at the tree stage
---------------------------

Release 1.x met the core_clk skew cap of 0.6 ns by 11 ps, and only after the
fix stage swapped clock cells. The tree stage was changed in four steps,
each judged by the clock check on the tree database (slow corner, placement
parasitics; the later stages time extracted wires).

==========  ============================================================  ======  =================
Commit      Tree stage                                                    Skew    Range (ns)
==========  ============================================================  ======  =================
0a1135d     release 1.1's tree stage, 68 spare modules                    0.663   2.655 to 3.318
35f5aa3     a split leaf's far registers on a copy of the leaf buffer     0.529   2.592 to 3.121
bbd859c     the same with 75 spare modules                                0.611   2.573 to 3.184
fe28541     spare flops hung at their tree's mean, early branches         0.635   2.622 to 3.258
            counted twice
433c9ad     late leaves hung one level up                                 0.476   2.622 to 3.099
==========  ============================================================  ======  =================

The tree stage split a leaf whose registers lay in two groups by putting a
buffer below the leaf for the far group, so those registers came one stage
late (0.13 to 0.19 ns at slow) and made the leaf a branch net whose other
registers took a stage too. A copy of the leaf buffer driven from the leaf's
parent net keeps both groups at the leaf level. The figure of 35f5aa3 is
from a probe of the same arrivals, on a trial of the stage. The spare flops
of 75 modules stand alone and the tree builder hung the ones in the sparse
bins 0.1 to 0.2 ns late on long wires (3.184 ns); they are now held off the
builder and hung back at their tree's mean like the SRAM pins, in batched
passes (2.829 to 3.049 ns). The tree builder's result moves with its sinks,
and in that tree the latest register was the ``head_line_start``
synchroniser, whose leaf stands beside its pad on a long input wire (3.258
ns). Hanging each leaf that is more than 0.05 ns behind the registers' 99th
percentile one level up took it to 3.072 ns on that database. In the rerun
of the tree stage at 433c9ad the step moved two leaves::

    Registers on core_clk 5983: 1st percentile 2.801, 99th 3.033, latest 3.219
    Late leaf clkbuf_leaf_14_core_clk_in_regs          3.219, hung on clknet_3_3_0_core_clk_in_regs: 3.053
    Late leaf clkbuf_5_31_0_u_core\/clk_output         3.103, hung on clknet_3_7_0_u_core\/clk_output: 2.931

The clock check on that tree database gives core_clk skew 0.476 ns at slow
(124 ps of margin), 0.371 ns at typical and 0.342 ns at fast, in both modes,
with insertion 3.099 ns at most and the 75 spare flops at 2.829 to 3.049 ns.
Two SRAM leads sit just outside the window there (``u_band_ram1`` 0.301 ns
at slow, ``u_bkt_ram1`` -0.008 ns at fast); the ECO's clock step retunes
such branches on the extracted wires.

15.5 Shared procedures of the ECO and fix stages
------------------------------------------------

``flow/fix.tcl`` repeated the timing summary, the stage opening with its
parasitics, the edit snapshot and the legalise and reroute sequence of
``flow/eco.tcl``. Commit 23c49b7 moves them into ``flow/eco_procs.tcl``,
which both stages source. The behaviour was checked against run 014's build:
the fix stage rerun from run 014's ECO outputs at 10 threads, with its
extract and judge steps, gave the fix database with run 014's MD5 sum
(f07908b9b65f455fd406f65e1c596fa8) and the same summary, judge, skew, fix,
DRC, antenna and path reports; the ECO's clock step on run 014's routed
database gave run 014's eco_clock database byte for byte
(0352220aa16fe5e666729548c6f206ed); the judge and lead steps on run 014's
ECO database gave its reports. The repair, shift, final and tidy steps were
not rerun on run 014's build.

15.6 The flow of 433c9ad
------------------------

After the supply fix the stages from the floorplan on were rerun at commit
433c9ad, in one make from the floorplan to the routed database, the first
13 minutes beside a local CI run. The stage times are given below.

==================================  ========  ========  ========
Stage                               Start     End       Minutes
==================================  ========  ========  ========
Floorplan, placement, scan, spares  10:33     10:40     7
Tree (three sessions)               10:40     10:54     14
Route (global, repair, detailed,    10:54     11:38     44
antennas)
ECO: extract, judge, leads          11:38     11:40     2
==================================  ========  ========  ========

The route stage's summary and the ECO's judgement of the extracted routes
read as below: setup at slow in the functional mode fell by 0.086 ns from
global to detailed route, against 1.404 ns in run 014, and every mode meets
setup before the ECO.

::

    global route             setup slow WNS  -0.523 TNS    -0.704  hold slow  -0.017  hold fast  -0.045 (TNS -0.343)
    global route repaired    setup slow WNS   0.104 TNS     0.000  hold slow   0.183  hold fast   0.051 (TNS 0.000)
    detailed route           router violations 0
    route    func_slow    setup   0.018 (0)  hold   0.109 (0)
    route    func_fast    setup   2.859 (0)  hold  -0.022 (10)
    route    shift_slow   setup   5.735 (0)  hold   0.109 (0)
    route    shift_fast   setup   8.533 (0)  hold  -0.022 (11)

The worst setup path ends at ``u_head_out/lane_data[6]`` (+0.02 ns), one of
the registers whose leaf the late-leaf step hung 0.17 ns earlier, so those
paths lost the late capture clock that they had. The hold misses are at
SRAM data inputs at fast, as in run 014 before its ECO.

The clock check on the routed database (its own extraction) gives core_clk
skew 0.658 ns at slow (2.364 to 3.022 ns), 0.490 ns at typical and 0.383 ns
at fast, in both modes, against 0.476, 0.371 and 0.342 ns on the tree
database. The registers moved little (latest 3.099 to 3.022 ns), but the SRAM
leads on their units' registers changed by up to 0.13 ns either way, from
0.240 to 0.102 ns (``u_aper_ram``) and from 0.156 to 0.283 ns
(``u_aet_ram1``) at slow, and ``u_band_ram1`` left the window at 0.360 ns.
The SRAM branches hang from upper tree nets up to 600 um away, and the
placement estimate of those clock wires (the kit's clock wire values, never
fitted to this design's extraction as the signal values were) misses their
delay. The tree stage's margin therefore does not yet survive extraction.
The ECO's clock step, which retunes SRAM branches from the extracted leads,
and the fix stage's skew step still act after routing, as in release 1.x.
The next step is a clock wire fit at placement, so that the tree stage
chooses the SRAM branches on latencies near the extracted ones.

The ECO stage of 433c9ad then ran its steps as below, until it was stopped
during its final step. Each line is from the step's summary.

::

    route, func                setup slow   0.018  hold slow   0.109 (0)  hold fast  -0.022 (10)
    leaf buffers moved 1, added 2; SRAM branches retuned 3; tree root stages 1; nets rerouted 13
    eco_clock, func            setup slow   0.109  hold slow  -0.108 (2)  hold fast  -0.096 (10)
    repaired, func             setup slow   0.109  hold slow   0.259 (0)  hold fast   0.100 (0)
    detailed route             router violations 0, nets rerouted 439
    eco_func, shift            setup slow   6.009  hold slow   0.159 (0)  hold fast  -0.004 (1)
    repaired, shift            setup slow   6.009  hold slow   0.229 (0)  hold fast   0.100 (0)
    detailed route             router violations 0, nets rerouted 28
    eco_shift, func            setup slow   0.099  hold slow   0.269 (0)  hold fast   0.080 (0)

The clock step's spread rounds took the extracted core_clk skew from 0.625
to 0.576 ns (``Spread round 1: 2.446 to 3.022``), and its three SRAM
retunes made hold at the SRAM inputs worse (-0.096 ns at fast), which the
repair step mended with 439 rerouted nets. The steps took 20 minutes
(clock), 25 (repair) and 10 (shift), so the ECO is on course for about the
79 minutes of run 014 although setup was met before it: every step that
changes a cell reroutes the design's first passes. Making a step run only
when its judgement shows a miss is the next lever on the flow's time.

15.7 A metal-only change, tried on the routed database
------------------------------------------------------

The smallest metal-only change flips one revision bit. ``flow/metal.tcl``
moves each bit named in ``METAL_BITS`` from the tie cell that drives it to
the other cell of its pair, lifting the dont_touch mark for the edit, frees
the bit's wires and routes it again incrementally. It was tried on a copy
of the routed database of 433c9ad with bit 0 at 4 threads (15.5 minutes,
most of it the detailed router's passes over the whole design)::

    Revision bit 0: u_core/u_spi_regs/metal_revision\[0\] moved from u_core/u_spi_regs/u_revision_straps/u_bit0_low to u_core/u_spi_regs/u_revision_straps/u_bit0_high
    Nets rerouted: 1

The router reported 0 violations and the antenna check no net. The
testbench's ID read on the written netlist reads ``ID 0x51a70201, metal
revision 0x01``, so the bench of release 2.0 fails it, as it must. The
committed script was then run once more in its final form (settings' 8
threads, default paths) on the same database: 10.6 minutes, 1 net rerouted,
0 router violations, no antenna net and the same ID read. No cell was added, moved or
resized by the script, but the ``frozen`` comparison with ``base_layers``,
fill and a GDS were not run: the stage is a draft for release 2.1 and not
part of release 2.0.

15.8 The rest of the ECO and the fix stage
------------------------------------------

The ECO's last seven steps were then run by hand on the same build with
the committed scripts of 433c9ad (its final step from its start), and the
fix stage after them. The final step (19 minutes) repaired nothing and cut
one antenna net; the tidy step (10 minutes) buffered two nets over a limit
and sized setup paths with twice the margin::

    final, func                setup slow   0.099  hold slow   0.269 (0)  hold fast   0.080 (0)
    antenna cuts                1
    detailed route             router violations 0, nets rerouted 14
    tidied, func               setup slow   0.255  hold slow   0.269 (0)  hold fast   0.079 (0)
    detailed route             router violations 0, nets rerouted 6
    eco      func_slow    setup   0.255 (0)  hold   0.269 (0)
    eco      func_fast    setup   2.985 (0)  hold   0.079 (0)
    eco      shift_slow   setup   6.001 (0)  hold   0.229 (0)
    eco      shift_fast   setup   8.605 (0)  hold  -0.004 (1)

Every SRAM lead on the ECO's database lies in its window (0.089 to
0.298 ns at slow, 0.020 to 0.156 ns at fast). Two faults showed:

* The judgement left one shift-mode hold miss at fast,
  ``u_spi_regs/address_q[0]/D`` from ``spi_mosi`` at -0.004 ns. The shift
  step had repaired it to +0.100 ns, and the final and tidy steps, which
  repair functional setup only, took it back. Nothing after the ECO timed
  the shift mode again.
* The fix stage stopped in its skew step (``STA-0511``, ``no valid objects
  specified for -to``): it named a leaf buffer's registers by their database
  names, whose escaped brackets (``side_q\[41\]``) the timer does not match.
  Release 1.x never reached that line, since no leaf of its was late.

Both are mended in ``flow/fix.tcl`` (commit f053a8c): the names lose their
escapes as ``pin_of`` writes them, and after its routed edits the stage
extracts its database and opens it in the shift mode in a session of its
own; where an endpoint is under the ECO's hold margin of 0.10 ns it
repairs hold as the ECO's shift step does. The first try of that step
showed why the repair alone is not enough: it reported the miss mended
(+0.100 ns) with six delay cells elsewhere, while no cell of the missing
path had changed, and the extraction after routing read -0.005 ns again.
The repair times the nets that it touched on its own estimate, which reads
longer than their extracted wires: on the ECO's database its estimate gave
that path +0.158 ns at fast with the same cells. An endpoint that missed
and whose worst path still runs through the same pins therefore takes a
delay cell (``sg13g2_dlygate4sd1_1``) at its pin. Tried on the database of
the first try, it put one delay cell at ``address_q[0]/D``::

    fix, shift                 setup slow   6.031  hold slow   0.229 (0)  hold fast  -0.005 (1)
    shift hold below 0.10 ns    4 endpoints
    delay cells at endpoints    1
    detailed route             router violations 0, nets rerouted 2
    fix      func_slow    setup   0.255 (0)  hold   0.269 (0)
    fix      func_fast    setup   2.985 (0)  hold   0.079 (0)
    fix      shift_slow   setup   6.031 (0)  hold   0.229 (0)
    fix      shift_fast   setup   8.614 (0)  hold   0.047 (0)

The fix stage's skew step found core_clk at 0.574 ns at slow on the ECO's
parasitics (2.448 to 3.022 ns), retuned the branch of ``u_band_ram0`` and
resized two leaf buffers (0.560 ns on its estimate). The clock check on the
finished database of the first try, whose clock tree the hold step does not
touch, gave core_clk skew 0.582 ns at slow (2.448 to 3.030), 0.450 ns at
typical and 0.346 ns at fast, in both modes, insertion 3.030 ns at most,
the 75 spare flops from 2.455 to 2.916 ns, and hold buffers 1.28% of the
cell area (690 cells) with the 150 spare delay cells apart.

15.9 Skew by stage
------------------

core_clk skew at slow / typical / fast, each from the clock check (the
tree stage's on placement parasitics, the others on the check's own
extraction), against release 1.x's:

====================================  =======================  =======================
Stage                                 Release 2.0 (run 015)    Release 1.x (run 012)
====================================  =======================  =======================
Tree stage                            0.476 / 0.371 / 0.342    not recorded
Routed database, before the ECO       0.658 / 0.490 / 0.383    not recorded
After the ECO and fix stages          0.582 / 0.450 / 0.346    0.589 / 0.405 / 0.303
====================================  =======================  =======================

The margin at slow grows from 11 to 18 ps. The tree stage builds 0.12 ns of
margin on its estimate, and routing loses it on the SRAM branches (section
15.6); the ECO's spread rounds and SRAM retunes and the fix stage's skew
step take it back to 0.582 ns.

15.10 Record of the figures
---------------------------

Release 2.0's spares and its fix stage move the main figures away from
release 1.0's rows in ``runs/signoff.csv`` (cell area 865,226 to
887,162 um2, 2.5%, against the record check's 2%), so the figures were
recorded from this build, finished and with its views written by commit
f053a8c's scripts, before the release run reads them::

    signoff run signoff/sitiawan_rip.toml --only bench,size,placement,routing,power,slack,sdc,constrained,exceptions,goals,record --record -j 4 --out OUT

It ran from 15:31 to 15:40 UTC (``SIGNOFF PARTIAL``, 10 passed, record
not compared, 20 figures written). The figures that moved:

=====================  ==========  ==========
Figure                 Run 012     Run 015
=====================  ==========  ==========
cell_area_um2          865,226     887,162
setup_slack_ns         0.120191    0.255308
hold_slack_ns          0.062821    0.073061
power_mw               76.3717     76.1242
wire_length_um         2,744,080   2,782,640
synth_cells            46,363      46,330
timed_endpoints        37,767      37,797
excepted_endpoints     766         770
bench_idle_start_ns    329,836     331,576
bench_idle_end_ns      369,836     371,576
=====================  ==========  ==========

The bench's idle window moves by 1,740 ns because the bench now drives
``spi_cs_n`` 22 ns ahead of the first SPI edge and 40 ns high between
transactions. The fix stage database of this build (MD5 b23835e7...) was
made in one pass of the committed fix stage, as the release run makes it.

15.11 Open and not run
----------------------

Finishing, views, sign-off and the own scripts of release 2.0 were not run
on this build; release 2.0's figures from them come from its release run
(run 016), which runs the whole flow of commit f053a8c's scripts. The
flow's time to the routed database was 65 minutes, and the ECO took about 92
minutes with all its 18 steps (section 15.6 and above), so the flow does
not keep to about 2 hours. The spare reach stays pending (section 15.2).
