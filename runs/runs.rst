Runs
====

One row for each run that decided something. WNS and TNS are at the slow corner in ps, hold is
the worst of SS and FF in ps, overflow is global-route overflow, and area is the standard-cell
area, which includes the tree and hold buffers from the clock tree on.

===  ==================================  ========  ===============  ======  ===  ====  ========  ========================  ==========
#    run                                 commit    stage reached    WNS     TNS  hold  overflow  DRC                       area (um2)
===  ==================================  ========  ===============  ======  ===  ====  ========  ========================  ==========
01   first synthesis, three lane counts  049b7e5   synthesis        n/a     n/a  n/a   n/a       n/a                       n/a
02   mutants on the Yosys reading        8f2bd9f   bench            n/a     n/a  n/a   n/a       n/a                       n/a
03   placement at full size              ddda19c   placement        +26.4   0    n/a   n/a       n/a                       6,996
04   clock tree                          6f7bc4b   clock tree       +16.4   0    +8.0  n/a       n/a                       8,486
05   global route and repair             6f7bc4b   global route     +7.2    0    +8.1  0         n/a                       8,488
06   logic checks on the placed design   a363f90   placement        n/a     n/a  n/a   n/a       n/a                       n/a
07   detailed route                      6f7bc4b   detailed route   n/a     n/a  n/a   0         1 after iteration 5       8,488
08   rebuild to detailed route           4c082dc   detailed route   +43.0   0    -0.9  0         0                         8,451
09   ECO on the routed database          5227d4f   ECO              +45.4   0    +4.1  0         0                         8,453
10   whole sign-off run                  5227d4f   sign-off         +45.4   0    +4.1  0         0; deck sample passes     8,453
===  ==================================  ========  ===============  ======  ===  ====  ========  ========================  ==========

The records are 01_first_synthesis.rst, 02_mutants_yosys_reading.rst, 03_placement.rst,
04_clock_tree.rst, 05_global_route.rst, 06_logic_checks_placed.rst, 07_detailed_route.rst,
08_rebuild_to_route.rst, 09_eco.rst and 10_signoff.rst. Rows 08 and 09 give the flow's own timing
(one extraction for both corners); row 10 gives the sign-off command's. runs/layout.png is the
routed block of run 10 (signal layers M2 to M7), and runs/signoff.csv holds the figures that run
10 recorded.
