ECO on the routed database
==========================

``flow/eco.tcl`` (``make eco``) on the routed database of run 08, with the route's extraction read
at SS and FF and ``scan_en`` free. It found no setup or hold endpoint below its margins, 183 slew
misses on nine scan-enable nets, and no clock buffer to move::

    eco: 0 setup, 0 hold and 183 slew misses to repair, 0 clock buffers to move

First attempt, with ``repair_design``. It saw the nets through wire-load estimates
(``EST-0027``), inserted one buffer and two hold buffers, and the router then stopped in its
third iteration on a flop far from any change::

    [ERROR DRT-1231] Pin g_group\[5\].u_group.g_lane\[12\].u_lane.shadow\[0\]_reg/SI does not have access point

Second attempt. ``repair_design`` gave way to a split of each slow net: the loads above 260 ps go
behind a BUFx8 at their centroid, one for each side of the driver (10 buffers on the nine nets).
The router stopped on the same pin at the same point, and again after that flop's nets had been
unrouted, so the run was stopped. The router had been assigning tracks to every net after the
incremental global route, and the access points came from the database of run 08.

Third attempt. After the incremental global route every signal wire is removed, the access points
are found again (``pin_access``), and the block is routed globally and in detail as in the
routing stage. It converged in 38 minutes at 8 threads::

    [INFO DRT-0199]   Number of violations = 11778.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 902.       (1)
    [INFO DRT-0199]   Number of violations = 384.       (2)
    [INFO DRT-0199]   Number of violations = 8.         (3)
    [INFO DRT-0199]   Number of violations = 0.         (4)

==================  ======================  ======================
item                routed (run 08)         after the ECO
==================  ======================  ======================
setup WNS at SS     +43.0 ps                +45.4 ps
hold at SS          +17.2 ps                +17.5 ps
hold at FF          +2.2 ps                 +4.1 ps
cells               53,395                  53,407
slew misses (SE)    60 SS, 71 TT, 183 FF    0 SS, 7 TT, 61 FF
==================  ======================  ======================

The timing figures are the flow's own reports, on one extraction for both corners. The slew counts
are the sign-off command's (``electrical``), on the routed database of run 08 and on the final
database of run 10.

The nine nets were mended, but the new route made other branches of the scan-enable tree slow
(``g_group[6]`` lanes 13 to 15, the snapshot write address), so misses remain at TT and FF::

    fail slew/func/FF: 61 pins over; worst g_group[6].u_group.g_lane[15].u_lane.shadow[17]_reg/SE 0.341 ns (at most 0.32)

The cause is in the tree, not in these nets. Its branches were sized at placement and global route
on estimates, and the routed M2 and M3 wires are slower. The next fix is to give the scan-enable
nets a slew margin in the repairs before detailed routing, or to split them in an ECO that keeps
the other wires in place and refreshes only the access points. Neither was tried in this run.
The miss stays open in signoff/pending.

A whole sign-off run on the routed database of run 08 (``-D stage=route``), started as a fallback
and stopped once this ECO had finished, had by then passed size, structure, design, placement,
LVS, equiv, crossings, grid, parasitics, slack, corners, power, exceptions, constrained, clocks,
sdc, routing, bench, coverage, macros and gatesim, and failed IR drop by a small margin::

    fail drop/VDD: 2.0083 % (at most 2), 14.1 mV at u_combiner.u_prev1.u_macro (242.72, 38.88)
