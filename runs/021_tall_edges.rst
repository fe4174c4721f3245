.. ---------------------------------------------------------------------------
.. 021_tall_edges.rst : the lines run's tall frame on RTL and on netlists
.. rebuilt from release 2.0's sources
.. ---------------------------------------------------------------------------

==================================================================
Run 021: tall edges in the lines run, on RTL and rebuilt netlists
==================================================================

Commit 072eb13 adds a frame to the testbench's lines run: 34 bands (272
lines) with three bars whose edges stay active for 270, 265 and 257 lines
(``tall`` in ``model/gen_cases.py``). Their lines-less-one count in the
active table (Sitiawan-RIP Interface Specification, section 6.1) passes
256, where only its ninth bit is set; the 257-line bar is filed in band 1
with the count at 256. No frame before filed an edge of more than 24
lines (a count of 23), so a crossing engine that decided whether to write
a record back from bits [59:52] of the count instead of [60:52] passed
every test. The RTL, the flow and the constraints are those of release 2.0
(commit 134dc73); from 134dc73 to 072eb13 only documents, the pending
list's text and the bench changed.

Run 021 is a check run, not a release run: the flow was rebuilt to the
GDS to run the new frame on the netlists, and of the sign-off command only
the gatesim check ran on its netlists.

21.1 What was run
-----------------

All on 29 December 2026, times UTC.

* The bench with the mutated line (``emit_record_q[59:52]`` in
  ``rtl/crossing_engine.sv``, line 623) in a copy of the working tree:
  ``signoff run --only design,bench`` fails the lines run (``BENCH FAIL``,
  20 errors, the first ``model line 66 word 189 (pixels 3024..3039):
  expected f000, seen 0000``, line 10 of the tall frame, where the slanted
  bar's records have left the table). The other eleven runs pass on it.
* The same with the RTL as it is: bench 17 of 17 items; the lines run checks
  328 lines (56 before) in 1.3 s of Verilator time; all twelve runs together
  6.2 s of simulation (5.2 s before).
* ``signoff run --only lock,design,bench,coverage,mutants -j 4`` on the
  tree of 072eb13: PASS on all five; coverage 99.78% of lines (1,787 of
  1,791), 99.60% of branches (745 of 748); mutants 27 of 30 and 16 of 20
  caught, the same survivors as run 020.
* ``make gds`` in a fresh clone of 02a0e54 with ``build/`` an empty folder,
  01:05 to 03:37 (the function check above ran beside it at first, so its
  stage times are not flow-time figures).
* ``signoff run --only gatesim -j 4 -D final=...`` from a clone of 072eb13,
  with that build's synthesised netlist and final folder: PASS, 24 of 24
  items (each of the twelve runs on the synthesised and on the final
  netlist, from three random starts and from all ones), 425 s; the lines
  run checks 328 lines with 0 errors in each of its eight gate runs.

21.2 Stage databases
--------------------

``md5sum build/flow/*/sitiawan_rip.odb``, against run 020's (run 020
record, section 20.9):

==========  ================================  ==============
Stage       MD5                               Run 020's
==========  ================================  ==============
synth       ed7c1984596fd7523871b90d6d09e515  equal
floorplan   504a877082250b0f49e42c7a25e29023  equal
place       a257f605374ee0654e7bc12557c891b4  differs
scan        12f3e8c2e97678fc2d7dfa5d03057eef  differs
spares      5b23aae7110c4c835f23211436fd53bd  equal
cts         ef146fa41b890a5508f8717847ab64ec  equal
route       afc1227105c8cb2f937b62310d741663  equal
eco_clock   0e79c11dd696650c08a3e7764a9095f8  equal
eco_func    e911845f45eb127bda36a9d4cb847477  equal
eco_shift   be40afb620483ebef58543bdb7c5ee4a  equal
eco         b19beca673014da8c247296bc0aaad96  equal
fix         bddad93d17d64cce0ab32a5aba95f17e  equal
final       3feb2fdb020470c3a22cd7e03c744a6d  equal
==========  ================================  ==============

The final database equals run 020's, so the netlists that the gate runs
used are release 2.0's. The placement and scan databases differ in their
bytes from run 020's while the spares database built from them is equal;
what differs was not traced. The GDS's MD5 sum is
98bf94057a3b8516b57a2b4f424b27ca (run 020's 04d56316...); the two were not
compared beyond that.

21.3 Not run
------------

The layout checks of the sign-off command, the own scripts and the strict
antenna deck were not run on this build: the layout is run 020's (final
database equal), and run 020's figures stand for it.

21.4 Open
---------

* No frame of the bench files an edge longer than 512 lines, so the clamp
  of an edge's line count to 512 (Sitiawan-RIP Interface Specification,
  section 5) shows at no port: a fault in it would pass every test.
