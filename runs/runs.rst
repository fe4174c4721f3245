.. ---------------------------------------------------------------------------
.. runs.rst : table of the flow's runs
.. ---------------------------------------------------------------------------

======================
Sitiawan-RIP run table
======================

Each run of the flow is listed below with the furthest stage it reached.
Timing is setup at the slow corner in the functional mode (WNS and TNS over
every clock, with core_clk also given alone) and hold at the fast corner.
Area is the placed or synthesised standard-cell area. A dash marks a figure
that the stage does not give.

===  =======  ===========  =====================  ========  ========  ========  =====  =============  ==========================
Run  Commit   Stage        WNS (ns)               TNS (ns)  Hold      Overflow  DRC    Area (um2)     Record
===  =======  ===========  =====================  ========  ========  ========  =====  =============  ==========================
001  ccda482  trial count  -                      -         -         -         -      760,000        001_trial_count.rst
002  cb75376  synthesis    -                      -         -         -         -      736,227        002_first_synthesis.rst
002  a61e70a  synthesis    core_clk +1.45         0         -         -         -      613,835        002_first_synthesis.rst
003  967b879  placement    -4.13 (core +0.062)    -67.5     -0.265    -         -      1,001,391      003_placement.rst
===  =======  ===========  =====================  ========  ========  ========  =====  =============  ==========================
