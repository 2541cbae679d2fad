Runs
====

One row for each run that decided something. WNS and TNS are at the slow corner in ps, hold is
the worst of SS and FF in ps, overflow is global-route overflow, and area is the standard-cell
area, which includes the tree and hold buffers from the clock tree on.

==  ==================================  =======  ==============  =====  ===  =====  ========  ==========================  ==========
#   run                                 commit   stage reached   WNS    TNS  hold   overflow  DRC                         area (um2)
==  ==================================  =======  ==============  =====  ===  =====  ========  ==========================  ==========
01  first synthesis, three lane counts  049b7e5  synthesis       n/a    n/a  n/a    n/a       n/a                         n/a
02  mutants on the Yosys reading        8f2bd9f  bench           n/a    n/a  n/a    n/a       n/a                         n/a
03  placement at full size              ddda19c  placement       +26.4  0    n/a    n/a       n/a                         6,996
04  clock tree                          6f7bc4b  clock tree      +16.4  0    +8.0   n/a       n/a                         8,486
05  global route and repair             6f7bc4b  global route    +7.2   0    +8.1   0         n/a                         8,488
06  logic checks on the placed design   a363f90  placement       n/a    n/a  n/a    n/a       n/a                         n/a
07  detailed route                      6f7bc4b  detailed route  n/a    n/a  n/a    0         1 after iteration 5         8,488
08  rebuild to detailed route           4c082dc  detailed route  +43.0  0    -0.9   0         0                           8,451
09  ECO on the routed database          5227d4f  ECO             +45.4  0    +4.1   0         0                           8,453
10  whole sign-off run                  5227d4f  sign-off        +45.4  0    +4.1   0         0; deck sample passes       8,453
11  grid and enable-tree probes         79fdccb  n/a (run 10)    n/a    n/a  n/a    n/a       n/a                         n/a
12  rebuild to detailed route           d7cb546  detailed route  +38.5  0    -7.9   0         0                           8,656
13  ECO, whole-block route              8be6d12  ECO             +39.9  0    +11.6  0         0                           8,665
14  whole sign-off run                  9a8c3d0  sign-off        +39.9  0    +11.6  0         0; deck sample passes       8,665
15  DRC on three more window draws      9a8c3d0  sign-off        n/a    n/a  n/a    n/a       0 in 3 x 68 windows          n/a
16  two more mutant draws               eed6ba8  bench           n/a    n/a  n/a    n/a       n/a                         n/a
17  hand-off views and abstract check   0fa77c6  views (run 10)  n/a    n/a  n/a    n/a       n/a                         n/a
18  release run 1.0 from empty         ff9e78b  sign-off        +39.9  0    +11.6  0         0; deck sample passes       8,665
19  ECO route probes (run 12 database)  ff9e78b  ECO             +38.5  0    +14.0  n/a       0 (probe 3)                 8,665
20  sign-off, incremental ECO route    8d63fb8  sign-off        +38.5  0    +14.0  0         0; deck sample passes       8,665
21  clock-tree spacing after the ECO   c98bbc0  n/a (run 22)    n/a    n/a  n/a    n/a       2 places on M4 (own check)  n/a
22  closure with spare cells           c98bbc0  sign-off        +41.2  0    +14.0  0         0; deck sample passes       8,664
23  status copy mend, channel spares   036660b  sign-off        +46.1  0    +10.2  0         0; deck sample passes       8,651
24  frozen outline, whole run          1f963b0  sign-off        +35.4  0    +14.0  0         0; deck sample passes       8,640
==  ==================================  =======  ==============  =====  ===  =====  ========  ==========================  ==========

The records are 01_first_synthesis.rst to 24_frozen_outline_signoff.rst, one for each row. Rows 08,
09, 12, 13 and 19 give the flow's own timing (one extraction for every corner); rows 10, 14, 18 and
20 give the sign-off command's. Row 19's figures are those of its third probe, whose layout was not
adopted then; run 20's ECO, now the flow's default, drew the same wires, net for net. Row 20 ran
from an empty build folder on ae971fe, and its sign-off command on 8d63fb8, which adds only the
views. runs/layout.png is the final block of run 24 (signal layers M2 to M7), and runs/signoff.csv
holds the figures that run 24 recorded. Row 22 ended in SIGNOFF FAIL on the faults check and
its own spare-reach check (runs/22_spares_closure.rst), and its area leaves out the 542 spare cells
and tie-offs (67.7 µm²). Row 23 ended in SIGNOFF FAIL on the die-area goal, since its floorplan was
sized from its own netlist, and its area leaves out the 602 spare cells and tie-offs (75.1 µm²).
Row 21's check ran on run 22's final DEF. Row 24 ran from an empty build folder on 2feff49 and its
sign-off command on 1f963b0, which adds only the views and the empty pending list. Its area leaves
out the 622 spare cells and tie-offs (77.6 µm²).
