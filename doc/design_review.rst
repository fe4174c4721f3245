==========================
Sitiawan-RIP Design Review
==========================

1. Review of the plan
=====================

Before design work began, the plan was worked through concrete cases step by
step: area and pin counts against the floorplan, timing budgets across clock
boundaries and corners, the clock and power plans and the hazards of the
design itself. Only faults that could be shown with a failing case were kept.
Every fix below is part of the Sitiawan-RIP Specification and the
Sitiawan-RIP Interface Specification. A serious finding would have broken the
function, a target or the floorplan, and a minor one a corner case or a
margin.

The findings are given below, each with the test or run that covers it. A
run named in lowercase is a run of the top-level testbench, selected by its
``+test`` plusarg (workload, lines, order, transform, bank, abort, reset,
reset_cross, spi, head, scan).

+-----+------------------------------------+----------+----------------------------------------------+----------------------+
| ID  | Failing case                       | Severity | Fix                                          | Covered by           |
+=====+====================================+==========+==============================================+======================+
| R1  | A line of 2 edges stays in the     | Serious  | The window drains fully behind a sentinel at | runs lines and       |
|     | window, and an overlapped drain    |          | every line end, budgeted at ``WINDOW_DEPTH`` | workload             |
|     | costs 544 cycles a line            |          | cycles, so a line with 384 active edges      |                      |
|     |                                    |          | takes at most 80 new ones                    |                      |
+-----+------------------------------------+----------+----------------------------------------------+----------------------+
| R2  | The last line of a frame, or of a  | Serious  | The same full drain at every line end        | run lines            |
|     | band whose successor is loading,   |          |                                              |                      |
|     | never completes                    |          |                                              |                      |
+-----+------------------------------------+----------+----------------------------------------------+----------------------+
| R3  | A line-parity key bit sorts line 2 | Serious  | Lines no longer overlap in the window, so    | run lines            |
|     | ahead of the tail of line 1        |          | the key has no line bit                      |                      |
+-----+------------------------------------+----------+----------------------------------------------+----------------------+
| R4  | A pour edge at x = 7,900 filed     | Serious  | Each line has 8 bins of 1,024 pixels read in | run order            |
|     | ahead of 60 pad edges is displaced |          | x order, the host bound is stated per line   |                      |
|     | past the window                    |          | and bin, and a breach sets ORDER             |                      |
+-----+------------------------------------+----------+----------------------------------------------+----------------------+
| R5  | An offset of +3 lines moves a pad  | Serious  | The host decides membership on transformed   | run transform        |
|     | into the next band, where it is    |          | coordinates with the chip's bit-exact        |                      |
|     | lost                               |          | transform                                    |                      |
+-----+------------------------------------+----------+----------------------------------------------+----------------------+
| R6  | A 3,000-vertex pour re-sent in     | Serious  | Contours are sent as pieces whose edges      | run workload         |
|     | every band needs 6,000 of 4,096    |          | start in the band, and the host bus has a    |                      |
|     | words                              |          | row in the budget                            |                      |
+-----+------------------------------------+----------+----------------------------------------------+----------------------+
| R7  | 560 new edges in one band deadlock | Serious  | 480 filed edges a band. Extra records are    | run bank             |
|     | the full bank                      |          | dropped with BANK_FULL and irq, and filing   |                      |
|     |                                    |          | goes on to the next marker                   |                      |
+-----+------------------------------------+----------+----------------------------------------------+----------------------+
| R8  | An abort mid-command shifts the    | Serious  | Flush request and core reset state           | runs abort, reset    |
|     | next frame by 16 bits, and         |          | synchronised into ``host_clk``, flush        |                      |
|     | ``rst_n`` with ``core_clk``        |          | acknowledged, ``host_ready`` low until both  |                      |
|     | stopped lets words in              |          | sides confirm, restart with FRAME            |                      |
+-----+------------------------------------+----------+----------------------------------------------+----------------------+
| R9  | ``head_data[15]`` misses setup by  | Serious  | Each lane register beside its pad, the       | sign-off timing of   |
|     | 0.26 to 0.36 ns from a central     |          | divider beside ``head_clk``, all 18          | the head ports, slow |
|     | cluster                            |          | balanced, about 1 ns of delay after the      | and fast, placed and |
|     |                                    |          | divider                                      | routed               |
+-----+------------------------------------+----------+----------------------------------------------+----------------------+
| R10 | An SRAM clock 0.5 ns early gives   | Serious  | SRAM clocks at most 0.3 ns early, and one    | clock skew script,   |
|     | 0.65 to 0.75 ns of skew            |          | delay cell per driven input beside its       | hold-buffer area     |
|     |                                    |          | launching register (2 to 3% of cell area)    | script               |
+-----+------------------------------------+----------+----------------------------------------------+----------------------+
| R11 | The falling-edge divider arrives   | Serious  | The divider on its own shorter branch,       | clock skew script,   |
|     | 0.55 to 0.75 ns late               |          | ``core_clk`` input transition in the SDC,    | slow and fast        |
|     |                                    |          | divider included in the skew measurement     |                      |
+-----+------------------------------------+----------+----------------------------------------------+----------------------+
| R12 | Host input hold misses by 1.19 ns  | Serious  | ``host_clk`` latency held to about 1.05 ns,  | sign-off timing of   |
|     | at slow with a 2.2 ns ``host_clk`` |          | capture registers at the ``host_clk`` pad,   | the host ports, slow |
|     | tree                               |          | about 1.2 ns of delay cells on ``host_data`` | and fast             |
|     |                                    |          | and ``host_valid``                           |                      |
+-----+------------------------------------+----------+----------------------------------------------+----------------------+
| R13 | Cells take 0.61 mm2 with scan      | Serious  | Core 1,910 um and die 2,620 um, engine and   | first synthesis      |
|     | flops, not 0.55, and overfill a    |          | window in the 300 um channel of the active   | count, placed        |
|     | 306 um spine                       |          | tables, filler between the tables and the    | density map          |
|     |                                    |          | bitmaps                                      |                      |
+-----+------------------------------------+----------+----------------------------------------------+----------------------+
| R14 | A status field changing from 0x7   | Minor    | Request toggle at the last address bit,      | run spi              |
|     | to 0x8 reads as 0xF over SPI       |          | holding register in ``core_clk``, one dummy  |                      |
|     |                                    |          | byte before the data                         |                      |
+-----+------------------------------------+----------+----------------------------------------------+----------------------+
| R15 | An odd word count at frame end     | Minor    | Every command is a whole number of 32-bit    | run bank             |
|     | stays in the pack register         |          | entries, padded with NOP                     |                      |
+-----+------------------------------------+----------+----------------------------------------------+----------------------+
| R16 | FIFO and aperture table do not fit | Minor    | They face each other across a 200 um channel | floorplan check      |
|     | side by side in a 784.48 um column |          | that holds the expander                      |                      |
+-----+------------------------------------+----------+----------------------------------------------+----------------------+
| R17 | The east column's macros overlap   | Minor    | Coordinates for every macro                  | floorplan check      |
|     | by 6.6 um                          |          |                                              |                      |
+-----+------------------------------------+----------+----------------------------------------------+----------------------+
| R18 | 112 new edges a line over 8 lines  | Minor    | 480 filed edges a band (60 a line on         | runs workload and    |
|     | (896) overflow a 512-record bank   |          | average), at most 80 on one line at full     | bank                 |
|     |                                    |          | load                                         |                      |
+-----+------------------------------------+----------+----------------------------------------------+----------------------+

The runs of R9 to R13 are recorded in the run records: the head and host port
timing of the placed chip in run 003 and after the clock tree in run 004
(head lanes +1.07 ns setup at slow and +3.04 ns hold at fast; host ports met
after hold repair), the SRAM and divider scheduling in the clock tree stage
and the clock check of run 004, the first synthesis count in run 002 and the
placed density map in run 003.

The budgets of R1 and R18 were worked at a window depth of 32. The first
synthesis set the depth to 16 (Sitiawan-RIP Specification, section 2.3),
which leaves 96 new edges a line at 384 active edges and narrows the host's
order bound to 15 places.

2. Review of the revised plan
=============================

The plan was reviewed again after the fixes above, and six further cases were
found. They are given below with their resolutions, which are part of the
Sitiawan-RIP Interface Specification.

+-----+------------------------------------+----------------------------------------------------------+------------------+
| ID  | Failing case                       | Resolution                                               | Covered by       |
+=====+====================================+==========================================================+==================+
| C1  | Flashed and drawn shapes miss the  | APERTURE transforms the vertices by the matrix, without  | run transform    |
|     | panel's scale and skew             | the offset, when they are loaded. The host reloads the   |                  |
|     |                                    | apertures after every FRAME that changes the matrix      |                  |
+-----+------------------------------------+----------------------------------------------------------+------------------+
| C2  | Large flashes and draws            | FLASH and DRAW name a first edge and a count, so the     | run workload     |
|     | re-expanded in every band exceed   | host sends only the run of edges that start in the band  |                  |
|     | the expander's 4,096 steps a band  |                                                          |                  |
+-----+------------------------------------+----------------------------------------------------------+------------------+
| C3  | The order of equal keys in the     | Merge by key, with the active record first on equal keys | run order        |
|     | merge is undefined                 |                                                          |                  |
+-----+------------------------------------+----------------------------------------------------------+------------------+
| C4  | Words sent just after an abort     | ``host_ready`` is the AND of a host-side and a core-side | run abort        |
|     | land in the next frame             | register and falls within a core cycle of the abort. The |                  |
|     |                                    | host stops within 32 words and the flush discards words  |                  |
|     |                                    | for 32 ``host_clk`` cycles                               |                  |
+-----+------------------------------------+----------------------------------------------------------+------------------+
| C5  | SPI writes change the transform or | Settings are written to pending registers and taken when | run transform    |
|     | the polarity in mid-frame          | FRAME passes the transform. The polarity travels with    |                  |
|     |                                    | each band, and SETTINGS_PENDING shows a set not yet      |                  |
|     |                                    | taken                                                    |                  |
+-----+------------------------------------+----------------------------------------------------------+------------------+
| C6  | Word 0 of a line can fall on a     | Word 0 always goes out on a rising ``head_clk`` edge.    | run head         |
|     | falling ``head_clk`` edge          | The wait of up to one cycle is included in the 8-cycle   |                  |
|     |                                    | start latency                                            |                  |
+-----+------------------------------------+----------------------------------------------------------+------------------+


3. Findings of the closure work
===============================

The closure runs after the first sign-off run (run 006) found the faults
below, each shown by a report line of a run. Each changed the floorplan or
the flow, and none the RTL. A finding marked open still stands in the pending
list of the sign-off configuration.

+------+------------------------------------+----------+----------------------------------------------+--------------------------+
| ID   | Failing case                       | Severity | Fix                                          | Covered by               |
+======+====================================+==========+==============================================+==========================+
| L1   | Starting utilization 54.1% on the  | Serious  | Core 1,950 um square and die 2,660 um, macro | floorplan check, run 007 |
|      | 1,910 um core, against 52%         |          | places derived again                         |                          |
+------+------------------------------------+----------+----------------------------------------------+--------------------------+
| L2   | FIFO read data go round the macro  | Serious  | The FIFO faces south, toward the host        | sign-off electrical, run |
|      | to the parser (189.6 fF on B_DOUT, |          | capture and the parser                       | 007                      |
|      | limit 64 fF)                       |          |                                              |                          |
+------+------------------------------------+----------+----------------------------------------------+--------------------------+
| L3   | One tie cell holds 143 SRAM BIST   | Serious  | A tie cell beside every tied load, after     | sign-off electrical, run |
|      | inputs, 0.427 ns of slew at fast   |          | global placement                             | 007                      |
|      | (limit 0.38 ns)                    |          |                                              |                          |
+------+------------------------------------+----------+----------------------------------------------+--------------------------+
| L4   | No design repair after routing,    | Serious  | A buffer beside every SRAM output,           | sign-off electrical, run |
|      | and long expander nets reach 3.571 |          | repair_design at placement, at global route  | 007                      |
|      | ns of slew at slow                 |          | and on the extracted SPEF                    |                          |
+------+------------------------------------+----------+----------------------------------------------+--------------------------+
| L5   | The estimates read long nets up to | Minor    | Wire and layer RC set from                   | run record 007           |
|      | 67% light against the extraction   |          | scripts/wire_rc_compare.tcl                  |                          |
+------+------------------------------------+----------+----------------------------------------------+--------------------------+
| L6   | Metal2 to Metal5 under 25% in 800  | Serious  | Own fill in bars along the routing           | sign-off drc, run 007    |
|      | um windows with the kit's metal    |          | direction, on the 5 nm grid and clear of     |                          |
|      | fill                               |          | thin wires                                   |                          |
+------+------------------------------------+----------+----------------------------------------------+--------------------------+
| L7   | Leaf buffers of the output stage's | Serious  | Leaf buffers placed at their registers in    | sign-off clocks, run 007 |
|      | tree stand 400 to 800 um from      |          | the tree stage, and again in the ECO         |                          |
|      | their registers (204 ps of clock   |          |                                              |                          |
|      | slew)                              |          |                                              |                          |
+------+------------------------------------+----------+----------------------------------------------+--------------------------+
| L8   | SRAM clock pins 5 to 17 ps late on | Minor    | Lead aimed at 0.25 ns, measured again on the | clock check, run 012     |
|      | their registers at typical and     |          | extracted SPEF and retuned in the ECO        | (leads 0.011 to 0.209)   |
|      | fast                               |          |                                              |                          |
+------+------------------------------------+----------+----------------------------------------------+--------------------------+
| L9   | Shift-mode hold at fast misses by  | Serious  | A shift-mode hold repair in the ECO, then    | sign-off slack, run 007  |
|      | 0.223 ns after routing, since the  |          | functional setup once more                   |                          |
|      | repair sees only the functional    |          |                                              |                          |
|      | mode                               |          |                                              |                          |
+------+------------------------------------+----------+----------------------------------------------+--------------------------+
| L10  | The timing models take a sharp     | Minor    | The board's input edge is measured and set   | views check, run 007     |
|      | input edge, 0.155 ns optimistic on |          | in the model session                         |                          |
|      | input setup at slow                |          |                                              |                          |
+------+------------------------------------+----------+----------------------------------------------+--------------------------+
| L11  | A hold chain on the core's west    | Serious  | Nets still over the antenna limits after     | sign-off antenna, run    |
|      | edge keeps a Metal2 antenna ratio  |          | routing are cut by buffers                   | 007                      |
|      | of 689 against 200                 |          |                                              |                          |
+------+------------------------------------+----------+----------------------------------------------+--------------------------+
| L12  | Thirty registers hang straight on  | Serious  | Each such register gets a leaf buffer of its | sign-off clocks, run 008 |
|      | upper-level tree nets, one of them |          | own, in the tree stage and in the ECO clock  |                          |
|      | 650 um from its buffer (376.8 ps   |          | step                                         |                          |
|      | of clock slew at typical)          |          |                                              |                          |
+------+------------------------------------+----------+----------------------------------------------+--------------------------+
| L13  | Leaf splits of several registers   | Serious  | Pin names passed without the database's      | run record 008           |
|      | with bus-bit names inserted no     |          | escapes, and a pin count that stops the flow |                          |
|      | buffer (RSZ-3015 only), 5 of 11 in |          | on a mismatch                                |                          |
|      | the tree stage and 5 of 5 in the   |          |                                              |                          |
|      | ECO of run 007                     |          |                                              |                          |
+------+------------------------------------+----------+----------------------------------------------+--------------------------+
| L14  | Trees balanced on the placement    | Serious  | The ECO clock step spreads the six trees     | clock check, run 008     |
|      | estimate spread from 2.147 to      |          | again on the extracted SPEF by their         |                          |
|      | 3.017 ns at slow on the extracted  |          | earliest and latest pins                     |                          |
|      | wires (0.870 ns of skew)           |          |                                              |                          |
+------+------------------------------------+----------+----------------------------------------------+--------------------------+
| L15  | SRAM branch retune by a table of   | Minor    | Each candidate cell is timed in place, late  | clock check, run 008     |
|      | cell delays missed by up to 0.1 ns |          | arrival for slow and early for fast          |                          |
+------+------------------------------------+----------+----------------------------------------------+--------------------------+
| L16  | The scan-out select of head_data   | Minor    | Bench run scan: head_data[3:0] read 0 after  | sign-off mutants, run    |
|      | [1] stuck in the functional        |          | a flush of zeros while the lanes carry a     | 008                      |
|      | position survived the bench        |          | line                                         |                          |
+------+------------------------------------+----------+----------------------------------------------+--------------------------+
| L17  | repair_design in the ECO sessions  | Serious  | A tidy step buffers every net still over a   | sign-off electrical, run |
|      | buffers on wire-load models        |          | limit on the final SPEF, beside its driver,  | 008                      |
|      | (EST-0027) and left an expander    |          | then repairs setup once more                 |                          |
|      | net at 4.18 ns of slew on the SPEF |          |                                              |                          |
+------+------------------------------------+----------+----------------------------------------------+--------------------------+
| L18  | The antenna cut stopped on a net   | Minor    | Cuts run toward the centre of every gate,    | sign-off antenna, run    |
|      | with two gates, and lost its chain |          | and each buffer's name is read back from the | 008                      |
|      | inside a unit's hierarchy          |          | instance                                     |                          |
+------+------------------------------------+----------+----------------------------------------------+--------------------------+
| L19  | The timing models give each input  | Minor    | Each input pin of the models carries the     | views check, run 008     |
|      | pin the largest end of its pad's   |          | rise and fall capacitance ranges of the      | (record section 8.9)     |
|      | capacitance ranges, so the board's |          | cells on its net, and the early input        |                          |
|      | driver delays the early clock and  |          | edges are set beside the late ones           |                          |
|      | data: 0.054 to 0.072 ns optimistic |          |                                              |                          |
|      | on hold at slow                    |          |                                              |                          |
+------+------------------------------------+----------+----------------------------------------------+--------------------------+
| L20  | A nor2_2 left by the ECO's repair  | Serious  | A fix stage after the ECO gives each         | sign-off slack, run 009  |
|      | drives 0.200 pF at 1.294 ns of     |          | weak driver of a long wire on a setup path   |                          |
|      | slew on the read path of           |          | within 0.05 ns a buf_8 beside it, on the     |                          |
|      | u_band_ram0 into u_head_out: setup |          | ECO's extracted SPEF                         |                          |
|      | -0.237 ns at slow in the release   |          |                                              |                          |
|      | run, with no repair move left      |          |                                              |                          |
+------+------------------------------------+----------+----------------------------------------------+--------------------------+
| L21  | The tree stage hangs a held sink's | Serious  | The nets of the shift chains are left out of | clock check, run 010     |
|      | branch on the last net of the      |          | the nets that a held sink's branch may hang  |                          |
|      | shift chain ahead of the host_clk  |          | on                                           |                          |
|      | test multiplexer (0.22 pF on a     |          |                                              |                          |
|      | buf_2): core_clk skew 1.148 ns and |          |                                              |                          |
|      | insertion 3.611 ns in the shift    |          |                                              |                          |
|      | mode at slow in run 009            |          |                                              |                          |
+------+------------------------------------+----------+----------------------------------------------+--------------------------+
| L22  | core_clk skew over every flop and  | Minor    | The fix stage measures the skew on the ECO's | clock check, run 012     |
|      | SRAM pin is 0.619 ns at slow in    |          | SPEF and retunes toward 0.56 ns: early SRAM  | (0.589 ns; run 011 moved |
|      | run 010: the ECO keeps an SRAM pin |          | branches take a slower cell with leads,      | registers onto a leaf's  |
|      | that leads its own unit by 0.247   |          | setup and hold kept; a late leaf takes the   | input wire and broke     |
|      | ns however early it is on the      |          | size with the smallest spread, judged also   | clock-pin slew; that     |
|      | whole tree, and a split leaf 0.12  |          | by its registers' clock edge                 | move is withdrawn)       |
|      | ns of wire from its parent makes   |          |                                              |                          |
|      | its two registers the latest       |          |                                              |                          |
+------+------------------------------------+----------+----------------------------------------------+--------------------------+


4. Review of the change for release 1.1
=======================================

Release 1.1 adds the FRAME_DONE status bit by ECO on release 1.0's routed
database (Sitiawan-RIP Specification, section on the change after release
1.0). Its plan was worked through against the requirements and release 1.0
before any change was made. The findings are given below. The runs named in
lowercase are runs of the patched testbench.

+------+------------------------------------+----------+----------------------------------------------+--------------------------+
| ID   | Failing case                       | Severity | Fix                                          | Covered by               |
+======+====================================+==========+==============================================+==========================+
| E1   | New registers hooked to the        | Serious  | The new registers hook only to a leaf of the | run frame_done (clear    |
|      | nearest core_clk leaf land on a    |          | ungated branch that clocks u_spi_regs, found | with the output stage    |
|      | gated leaf (parser or output       |          | from the clock net of its status registers;  | idle); clock check and   |
|      | stage). After a frame the output   |          | the ECO stops if that branch is gated        | sign-off equivalence on  |
|      | gate closes, so a write of 1 to    |          |                                              | the ECO's database, run  |
|      | FRAME_DONE sees no clock edge and  |          |                                              | 013                      |
|      | ``irq`` stays high; the            |          |                                              |                          |
|      | equivalence check fails too        |          |                                              |                          |
+------+------------------------------------+----------+----------------------------------------------+--------------------------+
| E2   | The latest core_clk sinks (two     | Minor    | The leaf is chosen by arrival as well as     | clock check at every     |
|      | u_head_out registers, 3.051 to     |          | distance and room: only leaves 0.10 ns or    | corner and mode on the   |
|      | 3.057 ns at slow) hang on one      |          | more before the latest sink at slow may take | ECO's database, run 013  |
|      | buf_8 leaf; a 150 um hook there    |          | a new register                               |                          |
|      | adds about 30 fF and 19 ps, so the |          |                                              |                          |
|      | skew reaches about 0.607 ns        |          |                                              |                          |
|      | against 0.6 ns                     |          |                                              |                          |
+------+------------------------------------+----------+----------------------------------------------+--------------------------+
| E3   | "Set when BUSY falls" sets         | Minor    | Set only on a fall with no abort being       | run frame_done (abort in |
|      | FRAME_DONE on an abort in          |          | handled; frames back to back give one        | mid-frame, two frames    |
|      | mid-frame, and misses frame A when |          | FRAME_DONE when the chip drains; both cases  | back to back)            |
|      | frame B's commands keep BUSY high  |          | are rows of the table of concurrent requests |                          |
+------+------------------------------------+----------+----------------------------------------------+--------------------------+
| E4   | The claim that software written    | Minor    | The claim is dropped; both differences are   | Interface Specification, |
|      | for release 1.0 sees no change is  |          | listed in the interface specification and    | section 10.4             |
|      | false: STATUS[4] reads 1 after a   |          | the integration notes                        |                          |
|      | frame, and a driver that writes    |          |                                              |                          |
|      | ones to unused IRQ_ENABLE bits     |          |                                              |                          |
|      | enables the new interrupt and      |          |                                              |                          |
|      | never clears it                    |          |                                              |                          |
+------+------------------------------------+----------+----------------------------------------------+--------------------------+
| E5   | Editing the RTL in place breaks    | Minor    | The RTL, testbench and model changes are     | make signoff: release    |
|      | the rule for an ECO: make would    |          | patches in eco/ applied to a copy; the ECO   | 1.0's stages rebuilt     |
|      | build the change into every stage  |          | is a script stage on release 1.0's final     | unchanged, then the ECO  |
|      | and the frozen comparison would    |          | database, with its own sign-off              | and its frozen check     |
|      | prove nothing                      |          | configuration, frozen table and targets      |                          |
+------+------------------------------------+----------+----------------------------------------------+--------------------------+


5. Review of the base for release 2.0
=====================================

Release 2.0 implements release 1.1 afresh with spare cells and a
metal-programmable revision field (Sitiawan-RIP Specification, section 14).
Its plan was worked through against the requirements, the plan of release
1.1 and release 1.1's results before the flow was changed. The findings are
given below.

+------+------------------------------------+----------+----------------------------------------------+--------------------------+
| ID   | Failing case                       | Severity | Fix                                          | Covered by               |
+======+====================================+==========+==============================================+==========================+
| S1   | About 70 spare flops on the        | Serious  | Each spare flop hangs on the clock net of    | spare check (clock net   |
|      | ungated core_clk net, each on a    |          | the unit that fills its bin, behind the      | of every spare flop),    |
|      | leaf of its own, burn about        |          | unit's root gate; only the bins of           | clock check (spare flops |
|      | 8.5 uW each at slow, 0.60 mW in    |          | ``u_spi_regs`` and ``u_clk_rst`` use the     | among the core_clk       |
|      | all against 0.553 mW of room in    |          | ungated net                                  | sinks) and power check   |
|      | release 1.1's idle figure, so idle |          |                                              | (idle figure with the    |
|      | reaches about 15.2% of full load;  |          |                                              | spares) on release       |
|      | a spare flop on the ungated net    |          |                                              | 2.0's final database     |
|      | used as a register of a gated unit |          |                                              |                          |
|      | keeps loading while the unit's     |          |                                              |                          |
|      | gate is closed, which the          |          |                                              |                          |
|      | equivalence check fails            |          |                                              |                          |
+------+------------------------------------+----------+----------------------------------------------+--------------------------+
| S2   | A metal-only 2.1 takes release     | Minor    | Every 2.x release is one cumulative metal    | the release run's        |
|      | 2.0's flow (159 minutes in run     |          | change on release 2.0's final database; the  | timeline                 |
|      | 014, 79 of them the recovery ECO), |          | setup lost between global and detailed       |                          |
|      | its own route, fill, GDS, views,   |          | routing is fixed at its cause so that the    |                          |
|      | the sign-off and the own scripts,  |          | flow takes about 2 hours                     |                          |
|      | about 5 h 25 min, and a 2.2        |          |                                              |                          |
|      | stacked on 2.1 about 6 h           |          |                                              |                          |
+------+------------------------------------+----------+----------------------------------------------+--------------------------+
| S3   | A metal-only change can add no     | Minor    | Each module holds two ``dlygate4sd3_1`` and  | spare report and spare   |
|      | delay cell or diode: a bucket      |          | one ``antennanp``                            | check                    |
|      | bank's address bit through one     |          |                                              |                          |
|      | spare gate gets about 0.12 ns      |          |                                              |                          |
|      | against 0.5 to 0.7 ns of SRAM      |          |                                              |                          |
|      | input hold at slow, and antenna    |          |                                              |                          |
|      | repair of the base needed 167      |          |                                              |                          |
|      | diodes and jumpers                 |          |                                              |                          |
+------+------------------------------------+----------+----------------------------------------------+--------------------------+
| S4   | The new ID fields would read       | Minor    | The fields apply from 0x51A70200 on, the     | testbench ID read on the |
|      | release 1.1's 0x51A70002 as base   |          | earlier IDs are whole release numbers, and   | RTL and on the           |
|      | revision 0 and metal revision 2,   |          | FRAME_DONE is present at every ID from       | synthesised and final    |
|      | though 1.1 changed base layers,    |          | 0x51A70002 up                                | netlists; Interface      |
|      | and a driver that checks ID[7:0]   |          |                                              | Specification, ID        |
|      | for FRAME_DONE leaves it off on    |          |                                              | register                 |
|      | release 2.0                        |          |                                              |                          |
+------+------------------------------------+----------+----------------------------------------------+--------------------------+


Status after release 2.0's release run (run 020), which gave SIGNOFF PASS
and passed every project script but the spare check's reach (381.7 um
against the plan's 150 um), so that release 2.0 is not signed off (see the
run 020 record):

* S1: closed. Every spare flop is on its bin unit's clock net (the spare
  check), and idle standard-cell power in the head stall is 14.99% of full
  load at slow with the spares, which take 0.14% of the idle figure.
* S2: open in part. The flow took 1 h 21 min from synthesis to the views in
  run 019, within the plan's about 2 hours, but the setup lost between
  global and detailed routing is 0.300 ns in run 020 (0.086 ns in run 016),
  and the ECO wins it back.
* S3: closed. Each module holds two ``dlygate4sd3_1`` and one
  ``antennanp`` (the spare check's module contents).
* S4: closed. The interface specification gives the fields from
  0x51A70200 on, and the testbench reads 0x51A70200 on the RTL and on the
  synthesised and final netlists.
