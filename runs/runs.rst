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
that the stage does not give. The DRC column holds the router's own count,
and for a sign-off run the number of the deck's rules that fail.

===  =======  ==============  =======================  ========  =========  ========  =====  ==========  ========================
Run  Commit   Stage           WNS (ns)                 TNS (ns)  Hold (ns)  Overflow  DRC    Area (um2)  Record
===  =======  ==============  =======================  ========  =========  ========  =====  ==========  ========================
001  ccda482  trial count     -                        -         -          -         -      760,000     001_trial_count.rst
002  cb75376  synthesis       -                        -         -          -         -      736,227     002_first_synthesis.rst
002  a61e70a  synthesis       core_clk +1.45           0         -          -         -      613,835     002_first_synthesis.rst
003  967b879  placement       -4.13 (core_clk +0.062)  -67.5     -0.265     -         -      1,001,391   003_placement.rst
004  3e5f01f  clock tree      +0.63                    0         +0.08      -         -      831,670     004_clock_tree_route.rst
004  3e5f01f  global route    +0.095 after repair      0         +0.054     0         -      -           004_clock_tree_route.rst
004  3e5f01f  detailed route  stopped in pass 3        -         -          -         1,771  -           004_clock_tree_route.rst
005  78c6b5b  clock tree      +0.61                    0         +0.08      -         -      830,297     005_route_signoff_probe.rst
005  dc2b55e  global route    +0.113 after repair      0         +0.050     0         -      -           005_route_signoff_probe.rst
005  dc2b55e  detailed route  -                        -         -          -         0      831,685     005_route_signoff_probe.rst
005  dc2b55e  sign-off probe  -0.225                   -0.225    -0.048     -         8      839,340     005_route_signoff_probe.rst
006  3113a02  ECO             +0.198                   0         +0.073     -         0      834,323     006_eco_signoff.rst
006  3113a02  sign-off        +0.1975                  0         +0.0747    -         5      -           006_eco_signoff.rst
===  =======  ==============  =======================  ========  =========  ========  =====  ==========  ========================
